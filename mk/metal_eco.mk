# ------------------------------------------------------------------
# metal_eco.mk
# Patched copy, synthesis and metal-only ECO 1
# ------------------------------------------------------------------

ECO_BUILD   = build/eco
ECO_SOURCE  = $(ECO_BUILD)/src
ECO_FLOW    = $(ECO_BUILD)/flow
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_BASE    = build/flow
ECO_SIGNOFF = signoff run signoff/dollarbird_vct_eco1.toml -j $(THREADS)

# The sinks that ECO 1 may change: the next state of cfg_bresp[1]
ECO_EXPECT  = u_cfg.cfg_bresp[[]1[]]/D[[]0[]]

# Spare types that a patch may use
ECO_SPARES  = INVx1_ASAP7_75t_L,BUFx2_ASAP7_75t_L,NAND2x1_ASAP7_75t_L,NOR2x1_ASAP7_75t_L,AOI22x1_ASAP7_75t_L,OAI22x1_ASAP7_75t_L,AO22x1_ASAP7_75t_L,XOR2x1_ASAP7_75t_L,XNOR2x1_ASAP7_75t_L

.PHONY: eco1-copy eco1-synth eco1 eco1-views eco1-views-commit eco1-signoff eco1-own-checks eco1-cone-fault

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

# The locked RTL and bench are copied and patched in the build folder,
# and the design description is rewritten to point at the copy.
eco1-copy: $(ECO_BUILD)/design.json

$(ECO_BUILD)/stamps/copy.md5: $(ECO_PATCHES) design.json flow-force
	$(call content_stamp,$(ECO_PATCHES) design.json $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)),)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/copy.md5
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  text = open("design.json").read(); \
	  text = text.replace("\"rtl/", "\"$(ECO_SOURCE)/rtl/").replace("\"tb/", "\"$(ECO_SOURCE)/tb/"); \
	  json.loads(text); open(sys.argv[1], "w").write(text)' $@

# The views and the synthesis of the copy run in a make of their own on
# the ECO's build folder, which must not see the rules below.
ifndef FLOW_FINAL_GIVEN
# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

# The base's synthesis target runs on the copy with every setting kept.
eco1-synth: $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) FLOW_FINAL_GIVEN=1 \
	  FLOW_RTL="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')" $(ECO_FLOW)/1_synth.v

# ------------------------------------------------------------------
# Patch and metal-only route
# ------------------------------------------------------------------

$(ECO_FLOW)/stamps/patch.md5: eco1-synth $(ECO_BASE)/1_synth.v flow/scripts/eco_cone.py flow-force
	$(call content_stamp,$(ECO_BASE)/1_synth.v $(ECO_FLOW)/1_synth.v flow/scripts/eco_cone.py,$(ECO_EXPECT) $(ECO_SPARES))

$(ECO_FLOW)/eco_patch.tcl: $(ECO_FLOW)/stamps/patch.md5
	@mkdir -p $(ECO_FLOW)/logs
	set -o pipefail; python3 flow/scripts/eco_cone.py --base $(ECO_BASE)/1_synth.v --new $(ECO_FLOW)/1_synth.v \
	  --expect '$(ECO_EXPECT)' --spares $(ECO_SPARES) --work $(ECO_FLOW)/cone --out $@.new \
	  2>&1 | tee $(ECO_FLOW)/logs/eco_cone.log
	mv $@.new $@

# The cone script must refuse a change that reaches a sink outside the
# expected ones: here cfg_bresp[0] is named in place of cfg_bresp[1].
eco1-cone-fault: $(ECO_FLOW)/eco_patch.tcl
	@mkdir -p $(ECO_FLOW)/cases
	if python3 flow/scripts/eco_cone.py --base $(ECO_BASE)/1_synth.v --new $(ECO_FLOW)/1_synth.v \
	    --expect 'u_cfg.cfg_bresp[[]0[]]/D[[]0[]]' --spares $(ECO_SPARES) --work $(ECO_FLOW)/cases/cone \
	    --out $(ECO_FLOW)/cases/eco_patch.tcl > $(ECO_FLOW)/cases/cone_fault.log 2>&1; then \
	  echo "FAIL eco_cone accepted a change outside the expected sinks"; exit 1; \
	fi
	grep "^FAIL eco_cone: 1 sinks differ outside" $(ECO_FLOW)/cases/cone_fault.log
	test ! -e $(ECO_FLOW)/cases/eco_patch.tcl
	@echo "eco1-cone-fault: the cone script refused the change"

ECO_ROUTE_TCL = $(addprefix flow/scripts/,metal_eco.tcl eco_common.tcl eco_wires.tcl spares.tcl)

$(ECO_FLOW)/stamps/eco_route.md5: $(ECO_FLOW)/eco_patch.tcl $(ECO_BASE)/6_final.odb $(ECO_ROUTE_TCL) $(FLOW_BASE_TCL) $(FLOW_SDC) flow-force
	$(call content_stamp,$(ECO_FLOW)/eco_patch.tcl $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(ECO_ROUTE_TCL) $(FLOW_BASE_TCL) $(FLOW_SDC),)

$(ECO_FLOW)/5_5_metal_eco.odb: $(ECO_FLOW)/stamps/eco_route.md5
	@mkdir -p $(ECO_FLOW)/logs
	set -o pipefail; $(FLOW_TIME) -o $(ECO_FLOW)/logs/5_5_metal_eco.time \
	  env FLOW_BUILD=$(ECO_FLOW) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) \
	  ECO_BASE_DB=$(ECO_BASE)/6_final.odb ECO_PATCH=$(ECO_FLOW)/eco_patch.tcl \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/scripts/metal_eco.tcl 2>&1 \
	  | tee $(ECO_FLOW)/logs/5_5_metal_eco.log

# The base's final stage writes the ECO's database, netlist and GDS, and
# the spare check counts the spares that are left.
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/5_5_metal_eco.odb flow/scripts/6_final.tcl flow/scripts/6_gds.py scripts/check_spares.tcl
	set -o pipefail; env FLOW_BUILD=$(ECO_FLOW) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) FLOW_FINAL_INPUT=5_5_metal_eco \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/scripts/6_final.tcl 2>&1 | tee $(ECO_FLOW)/logs/6_final.log
	set -o pipefail; env FLOW_BUILD=$(ECO_FLOW) $(PYTHON_EXE) flow/scripts/6_gds.py 2>&1 | tee $(ECO_FLOW)/logs/6_gds.log
	FLOW_BUILD=$(ECO_FLOW) xvfb-run -a openroad -exit -no_init -no_splash \
	  -threads $(FLOW_THREADS) flow/scripts/6_picture.tcl > $(ECO_FLOW)/logs/6_picture.log 2>&1
	CHECK_DB=$(ECO_FLOW)/6_final.odb $(CHECK_RUN) scripts/check_spares.tcl 2>&1 | tee $(ECO_FLOW)/logs/6_spares_count.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

eco1: $(ECO_FLOW)/6_final.gds
endif

# ------------------------------------------------------------------
# Views, sign-off and own checks
# ------------------------------------------------------------------

ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) FLOW_FINAL_GIVEN=1

eco1-views: eco1
	$(ECO_MAKE) views

eco1-views-commit: eco1
	$(ECO_MAKE) VIEWS_COMMITTED=views/eco1 views-commit

eco1-own-checks:
	status=0; \
	$(MAKE) --no-print-directory CHECKS_FLOW=$(ECO_FLOW) CHECKS_BUILD=build/checks_eco1 \
	  CHECKS_FLOORPLAN_DB=$(ECO_BASE)/2_floorplan.odb own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-cone-fault || status=1; \
	exit $$status

eco1-signoff: eco1-views
	status=0; \
	$(ECO_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status
