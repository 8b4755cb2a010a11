# ------------------------------------------------------------------
# flow.mk
# Physical flow targets from synthesis to GDS
# ------------------------------------------------------------------

FLOW_THREADS   ?= $(if $(THREADS),$(THREADS),8)
FLOW_BUILD     ?= build/flow
FLOW_RTL       ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC       ?= constraints/func.sdc
FLOW_GPL_TIMING ?= 1

# The platform sets its own DONT_USE_CELLS, so this list goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin, and the
# asynchronous set-reset flop has none either.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/dollarbird_vct/base
ORFS_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
               NUM_CORES=$(FLOW_THREADS) \
               VERILOG_FILES="$(abspath $(FLOW_RTL))" \
               SDC_FILE=$(abspath $(FLOW_SDC)) \
               DONT_USE_CELLS="$(FLOW_DONT_USE)"

OPENROAD_RUN = env FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) \
                   FLOW_GPL_TIMING=$(FLOW_GPL_TIMING) \
               openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

# Placement and earlier stages depend on their own scripts only, listed
# here, so that a later stage's script does not send the floorplan round
# again.
FLOW_LATE_TCL = $(addprefix flow/scripts/,4_cts.tcl 4_cts_hold.tcl 4_cts_hold_shift.tcl 4_cts_report.tcl clock_tree.tcl 5_1_grt.tcl 5_2_eco.tcl 5_3_hold.tcl 5_4_spares.tcl 5_5_trim.tcl spares.tcl eco_wires.tcl metal_eco.tcl routed_sites.py eco_common.tcl 5_route.tcl 6_final.tcl 6_picture.tcl reports.tcl views.tcl \
                                          handoff_sdc.tcl handoff_sdc_check.tcl shift_sdc.tcl skew_report.tcl)
FLOW_EARLY_TCL = channel_mouths.tcl ci_checks.tcl constraints.tcl floorplan.tcl global_place.tcl ir_estimate.tcl \
                 macros.tcl pdn.tcl picture.tcl pins.tcl place.tcl regions.tcl scan_stitch.tcl scan_swap.tcl setup.tcl
FLOW_TCL      = $(sort $(addprefix flow/scripts/,$(FLOW_EARLY_TCL)))
FLOW_BASE_TCL = flow/scripts/setup.tcl flow/scripts/constraints.tcl flow/scripts/reports.tcl

SHELL := /bin/bash

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage reruns when the digest of its inputs changes, not their dates.
# The stamp is rewritten only when its content differs.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: flow-force
flow-force:

$(FLOW_BUILD)/stamps/synth.md5: $(FLOW_RTL) flow/config.mk flow/synth.tcl $(FLOW_SDC) flow-force
	$(call content_stamp,$(FLOW_RTL) flow/config.mk flow/synth.tcl $(FLOW_SDC),$(FLOW_DONT_USE))

$(FLOW_BUILD)/stamps/floorplan.md5: $(FLOW_BUILD)/1_synth.v $(FLOW_TCL) $(FLOW_SDC) flow-force
	$(call content_stamp,$(FLOW_BUILD)/1_synth.v $(FLOW_TCL) $(FLOW_SDC),)

$(FLOW_BUILD)/stamps/global_place.md5: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_TCL) $(FLOW_SDC) flow-force
	$(call content_stamp,$(FLOW_BUILD)/2_floorplan.odb $(FLOW_TCL) $(FLOW_SDC),timing $(FLOW_GPL_TIMING))

$(FLOW_BUILD)/stamps/place.md5: $(FLOW_BUILD)/3_1_place_gp.odb $(FLOW_TCL) $(FLOW_SDC) flow-force
	$(call content_stamp,$(FLOW_BUILD)/3_1_place_gp.odb $(FLOW_TCL) $(FLOW_SDC),)

FLOW_CTS_TCL = $(addprefix flow/scripts/,4_cts.tcl clock_tree.tcl 4_cts_hold.tcl 4_cts_hold_shift.tcl 4_cts_report.tcl eco_common.tcl)

$(FLOW_BUILD)/stamps/cts.md5: $(FLOW_BUILD)/3_place.odb $(FLOW_CTS_TCL) $(FLOW_BASE_TCL) $(FLOW_SDC) constraints/shift.sdc flow-force
	$(call content_stamp,$(FLOW_BUILD)/3_place.odb $(FLOW_CTS_TCL) $(FLOW_BASE_TCL) $(FLOW_SDC) constraints/shift.sdc,)

$(FLOW_BUILD)/stamps/grt.md5: $(FLOW_BUILD)/4_cts.odb flow/scripts/5_1_grt.tcl $(FLOW_BASE_TCL) $(FLOW_SDC) flow-force
	$(call content_stamp,$(FLOW_BUILD)/4_cts.odb flow/scripts/5_1_grt.tcl $(FLOW_BASE_TCL) $(FLOW_SDC),)

$(FLOW_BUILD)/stamps/route.md5: $(FLOW_BUILD)/5_1_grt.odb flow/scripts/5_route.tcl $(FLOW_BASE_TCL) $(FLOW_SDC) flow-force
	$(call content_stamp,$(FLOW_BUILD)/5_1_grt.odb flow/scripts/5_route.tcl $(FLOW_BASE_TCL) $(FLOW_SDC),)

FLOW_ECO_TCL = $(addprefix flow/scripts/,eco_common.tcl clock_tree.tcl shift_sdc.tcl)

$(FLOW_BUILD)/stamps/eco.md5: $(FLOW_BUILD)/5_route.odb flow/scripts/5_2_eco.tcl $(FLOW_ECO_TCL) $(FLOW_BASE_TCL) $(FLOW_SDC) constraints/shift.sdc flow-force
	$(call content_stamp,$(FLOW_BUILD)/5_route.odb flow/scripts/5_2_eco.tcl $(FLOW_ECO_TCL) $(FLOW_BASE_TCL) $(FLOW_SDC) constraints/shift.sdc,)

$(FLOW_BUILD)/stamps/hold.md5: $(FLOW_BUILD)/5_2_eco.odb flow/scripts/5_3_hold.tcl $(FLOW_ECO_TCL) $(FLOW_BASE_TCL) $(FLOW_SDC) constraints/shift.sdc flow-force
	$(call content_stamp,$(FLOW_BUILD)/5_2_eco.odb $(FLOW_BUILD)/5_2_eco.spef flow/scripts/5_3_hold.tcl $(FLOW_ECO_TCL) $(FLOW_BASE_TCL) $(FLOW_SDC) constraints/shift.sdc,)

FLOW_SPARES_TCL = $(addprefix flow/scripts/,5_4_spares.tcl spares.tcl eco_common.tcl eco_wires.tcl routed_sites.py)

$(FLOW_BUILD)/stamps/spares.md5: $(FLOW_BUILD)/5_3_hold.odb $(FLOW_SPARES_TCL) scripts/check_spares.tcl $(FLOW_BASE_TCL) $(FLOW_SDC) flow-force
	$(call content_stamp,$(FLOW_BUILD)/5_3_hold.odb $(FLOW_SPARES_TCL) scripts/check_spares.tcl $(FLOW_BASE_TCL) $(FLOW_SDC),)

FLOW_TRIM_TCL = $(addprefix flow/scripts/,5_5_trim.tcl eco_common.tcl eco_wires.tcl clock_tree.tcl shift_sdc.tcl) constraints/shift.sdc

$(FLOW_BUILD)/stamps/trim.md5: $(FLOW_BUILD)/5_4_spares.odb $(FLOW_TRIM_TCL) $(FLOW_BASE_TCL) $(FLOW_SDC) flow-force
	$(call content_stamp,$(FLOW_BUILD)/5_4_spares.odb $(FLOW_BUILD)/5_4_spares.spef $(FLOW_TRIM_TCL) $(FLOW_BASE_TCL) $(FLOW_SDC),)

$(FLOW_BUILD)/stamps/final.md5: $(FLOW_BUILD)/5_5_trim.odb flow/scripts/6_final.tcl flow/scripts/6_gds.py $(FLOW_BASE_TCL) flow-force
	$(call content_stamp,$(FLOW_BUILD)/5_5_trim.odb flow/scripts/6_final.tcl flow/scripts/6_gds.py $(FLOW_BASE_TCL),)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

.PHONY: synth
synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/stamps/synth.md5
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	rm -rf $(FLOW_BUILD)/orfs
	$(FLOW_TIME) -o $(FLOW_BUILD)/logs/1_synth.time $(ORFS_MAKE) do-yosys-canonicalize
	$(FLOW_TIME) -a -o $(FLOW_BUILD)/logs/1_synth.time $(ORFS_MAKE) do-yosys
	cp $(FLOW_BUILD)/orfs/logs/asap7/dollarbird_vct/base/1_*.log $(FLOW_BUILD)/logs/
	cp $(FLOW_BUILD)/orfs/reports/asap7/dollarbird_vct/base/synth_stat.txt $(FLOW_BUILD)/reports/
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# ------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------

FLOW_TIME = /usr/bin/time -f 'elapsed %e s, peak %M kB'

# Runs one openroad stage with its log and time in the build folder.
define openroad_stage
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; $(FLOW_TIME) -o $(FLOW_BUILD)/logs/$(2).time \
	  $(OPENROAD_RUN) $(1) 2>&1 | tee $(FLOW_BUILD)/logs/$(2).log
endef

.PHONY: floorplan global-place place
floorplan: $(FLOW_BUILD)/2_floorplan.odb
global-place: $(FLOW_BUILD)/3_1_place_gp.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan.md5
	$(call openroad_stage,flow/scripts/floorplan.tcl,2_floorplan)

$(FLOW_BUILD)/3_1_place_gp.odb: $(FLOW_BUILD)/stamps/global_place.md5
	$(call openroad_stage,flow/scripts/global_place.tcl,3_1_place_gp)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/stamps/place.md5
	$(call openroad_stage,flow/scripts/place.tcl,3_place)
	$(call openroad_stage,flow/scripts/ir_estimate.tcl,3_place_ir)
	FLOW_BUILD=$(FLOW_BUILD) xvfb-run -a openroad -exit -no_init -no_splash \
	  -threads $(FLOW_THREADS) flow/scripts/picture.tcl > $(FLOW_BUILD)/logs/3_place_picture.log 2>&1

# ------------------------------------------------------------------
# Clock tree, routing and final views
# ------------------------------------------------------------------

.PHONY: cts global-route route eco hold spares trim final
cts: $(FLOW_BUILD)/4_cts.odb
global-route: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_2_eco.odb
hold: $(FLOW_BUILD)/5_3_hold.odb
spares: $(FLOW_BUILD)/5_4_spares.odb
trim: $(FLOW_BUILD)/5_5_trim.odb
final: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/stamps/cts.md5
	$(call openroad_stage,flow/scripts/4_cts.tcl,4_cts)
	$(call openroad_stage,flow/scripts/4_cts_hold.tcl,4_cts_hold)
	$(call openroad_stage,flow/scripts/4_cts_hold_shift.tcl,4_cts_hold_shift)
	$(call openroad_stage,flow/scripts/4_cts_report.tcl,4_cts_report)

# Detailed routing waits for the global route's overflow and timing to
# be read, so global-route stops after its own repair.
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/stamps/grt.md5
	$(call openroad_stage,flow/scripts/5_1_grt.tcl,5_1_grt)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/stamps/route.md5
	$(call openroad_stage,flow/scripts/5_route.tcl,5_route)

# The timing ECO repairs what the routed, extracted layout still misses,
# one session a mode, and routes the whole design again from the guides.
$(FLOW_BUILD)/5_2_eco.odb: $(FLOW_BUILD)/stamps/eco.md5
	$(call openroad_stage,flow/scripts/5_2_eco.tcl,5_2_eco)

# The hold pass puts delays in front of the register inputs that the
# ECO's full route left short of hold, and routes only their nets.
$(FLOW_BUILD)/5_3_hold.odb: $(FLOW_BUILD)/stamps/hold.md5
	$(call openroad_stage,flow/scripts/5_3_hold.tcl,5_3_hold)

# Spare clusters go on free sites of the closed layout, and the count of
# each spare type is checked on the database that the stage writes.
$(FLOW_BUILD)/5_4_spares.odb: $(FLOW_BUILD)/stamps/spares.md5
	$(call openroad_stage,flow/scripts/5_4_spares.tcl,5_4_spares)
	CHECK_DB=$@ $(CHECK_RUN) scripts/check_spares.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_4_spares_count.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

# The trim sets cfg_clk's latency, repairs the slew that the last full
# route left and gives early transmit lanes LVT cells, on the routed
# database; only its new cells are placed and their nets routed.
$(FLOW_BUILD)/5_5_trim.odb: $(FLOW_BUILD)/stamps/trim.md5
	$(call openroad_stage,flow/scripts/5_5_trim.tcl,5_5_trim)

# The trim's check must fail on the spare stage's database, which R26
# left with three pins over the slew limit at SS.
.PHONY: trim-check-fault
trim-check-fault:
	@test -f $(FLOW_BUILD)/5_4_spares.odb || { echo "FAIL no database $(FLOW_BUILD)/5_4_spares.odb"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/cases
	if env TRIM_STEP=check TRIM_CORNER=slow TRIM_CHECK_INPUT=5_4_spares $(OPENROAD_RUN) flow/scripts/5_5_trim.tcl \
	    > $(FLOW_BUILD)/cases/trim_check_fault.log 2>&1; then \
	  echo "FAIL the trim's check passed the untrimmed database"; exit 1; \
	fi
	grep "FLW-0863" $(FLOW_BUILD)/cases/trim_check_fault.log
	@echo "trim-check-fault: the check failed the untrimmed database as expected"

# A metal-only ECO writes its own final database in another build
# folder and passes FLOW_FINAL_GIVEN, so that its views are made from
# that database without the stages before it.
ifndef FLOW_FINAL_GIVEN
# The final stage writes the database, DEF and netlist, and KLayout
# streams the GDS from the DEF with the kit's cell layouts.
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/stamps/final.md5
	$(call openroad_stage,flow/scripts/6_final.tcl,6_final)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	set -o pipefail; $(FLOW_TIME) -o $(FLOW_BUILD)/logs/6_gds.time \
	  env FLOW_BUILD=$(FLOW_BUILD) $(PYTHON_EXE) flow/scripts/6_gds.py 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log
	FLOW_BUILD=$(FLOW_BUILD) xvfb-run -a openroad -exit -no_init -no_splash \
	  -threads $(FLOW_THREADS) flow/scripts/6_picture.tcl > $(FLOW_BUILD)/logs/6_picture.log 2>&1
endif

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Synthesis, floorplan and global placement, then the checks that fail
# the landing: unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supply pins. Timing-driven placement
# takes 9 to 14 minutes at this size, so CI places by wire length and
# density alone, which none of these checks depends on.
.PHONY: ci-place
ci-place: FLOW_GPL_TIMING = 0
ci-place: $(FLOW_BUILD)/3_1_place_gp.odb
	$(call openroad_stage,flow/scripts/ci_checks.tcl,ci_checks)

# ------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------

CHECK_FLOORPLAN_DB ?= $(FLOW_BUILD)/3_1_place_gp.odb
CHECK_RUN = FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(FLOW_SDC) \
            openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

# The check runs on the placed design, and it must fail on the copy that
# tests/cases breaks, naming each of the four faults put into it.
.PHONY: check-floorplan check-floorplan-design check-floorplan-case
check-floorplan: check-floorplan-design check-floorplan-case

# The check takes the database as it stands and builds none, so that it
# never places again in another mode than the one that made it.
check-floorplan-design:
	@test -f $(CHECK_FLOORPLAN_DB) || { echo "FAIL no database $(CHECK_FLOORPLAN_DB)"; exit 1; }
	CHECK_DB=$(CHECK_FLOORPLAN_DB) $(CHECK_RUN) scripts/check_floorplan.tcl

check-floorplan-case:
	@test -f $(CHECK_FLOORPLAN_DB) || { echo "FAIL no database $(CHECK_FLOORPLAN_DB)"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/cases
	CHECK_DB=$(CHECK_FLOORPLAN_DB) CASE_DB=$(FLOW_BUILD)/cases/bad_floorplan.odb \
	  $(CHECK_RUN) tests/cases/bad_floorplan.tcl
	if CHECK_DB=$(FLOW_BUILD)/cases/bad_floorplan.odb $(CHECK_RUN) scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/cases/bad_floorplan.log 2>&1; then \
	  echo "FAIL check_floorplan passed a broken floorplan"; exit 1; \
	fi
	grep "^FAIL" $(FLOW_BUILD)/cases/bad_floorplan.log
	grep -q "^FAIL orientation" $(FLOW_BUILD)/cases/bad_floorplan.log
	grep -q "^FAIL pin_sides" $(FLOW_BUILD)/cases/bad_floorplan.log
	grep -q "^FAIL scan_coverage" $(FLOW_BUILD)/cases/bad_floorplan.log
	grep -q "^FAIL scan_edge_order" $(FLOW_BUILD)/cases/bad_floorplan.log
	@echo "check_floorplan failed the broken floorplan as expected"

# ------------------------------------------------------------------
# CI checks against a broken SDC
# ------------------------------------------------------------------

# The landing checks must fail on outputs without a budget and on a
# constraint that names nothing.
.PHONY: ci-place-case
ci-place-case:
	@test -f $(FLOW_BUILD)/3_1_place_gp.odb || { echo "FAIL no database $(FLOW_BUILD)/3_1_place_gp.odb"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/cases
	tests/cases/bad_constraints.sh $(FLOW_SDC) $(FLOW_BUILD)/cases/bad_constraints.sdc
	if env FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_BUILD)/cases/bad_constraints.sdc FLOW_THREADS=$(FLOW_THREADS) \
	    openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/scripts/ci_checks.tcl \
	    > $(FLOW_BUILD)/cases/bad_constraints.log 2>&1; then \
	  echo "FAIL ci_checks accepted the broken SDC"; exit 1; \
	fi
	grep -q "FAIL unconstrained endpoint db_" $(FLOW_BUILD)/cases/bad_constraints.log
	grep -q "FAIL constraint:" $(FLOW_BUILD)/cases/bad_constraints.log
	@echo "ci-place-case: the broken SDC was rejected"
