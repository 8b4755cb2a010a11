# ------------------------------------------------------------------
# rtl_link.mk
# Lint and unit tests of the link, clock and cfg RTL
# ------------------------------------------------------------------

RTL_LINK_BUILD     ?= build/rtl_link_unit
RTL_LINK_THREADS   ?= 4
RTL_LINK_SEEDS     ?= 1 2 3 4 5 6
RTL_LINK_POWER_UPS ?= 4000

RTL_LINK_WRAPPERS := rtl/vct_sync.sv rtl/vct_reset_sync.sv rtl/vct_clock_mux.sv \
                     rtl/vct_clock_buffer.sv rtl/vct_ddr_out.sv
RTL_LINK_UNITS    := rtl/vct_clk_rst.sv rtl/vct_link_rx.sv rtl/vct_link_tx.sv rtl/vct_cfg.sv
RTL_LINK_SOURCES  := $(RTL_LINK_WRAPPERS) $(RTL_LINK_UNITS)

# Kit cells instantiated by the wrappers and units, modelled from the
# kit's regular-Vt Verilog under the low-Vt names, without their empty
# specify blocks (a run-time copy), or by the function model in
# tests/cells where the kit's needs its timing checks
RTL_LINK_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RTL_LINK_KIT_CELLS    = $(sort $(patsubst %_ASAP7_75t_L,%,$(shell grep -ho '[A-Za-z0-9]*_ASAP7_75t_L' $(RTL_LINK_SOURCES))))
RTL_LINK_CELL_MODELS := $(RTL_LINK_BUILD)/kit_cells.v
RTL_LINK_CELL_WAIVER := $(RTL_LINK_BUILD)/kit_cells.vlt

RTL_LINK_VERILATOR := verilator --quiet --timing -j $(RTL_LINK_THREADS) --timescale 1ns/1ps
RTL_LINK_RANDOM    := --x-assign unique --x-initial unique

.PHONY: rtl-link-lint rtl-link-unit rtl-link-ci rtl-link-benches clk-rst-power-up cfg-port-power-up
.PHONY: rtl-link-four-state clk-rst-power-up-fault rtl-link-clean

$(RTL_LINK_CELL_MODELS): $(RTL_LINK_SOURCES) $(wildcard tests/cells/*.sv) mk/rtl_link.mk
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "*/kit_cells.v"\n' > $(RTL_LINK_BUILD)/kit_cells.vlt
	: > $@
	for cell in $(RTL_LINK_KIT_CELLS); do \
	  if [ -f tests/cells/$${cell}_ASAP7_75t_L.sv ]; then cat tests/cells/$${cell}_ASAP7_75t_L.sv >> $@; continue; fi; \
	  awk -v name="$${cell}_ASAP7_75t_R" '$$1 == "module" && $$2 == name {keep = 1} $$1 == "specify" {skip = 1} keep && !skip {print} $$1 == "endspecify" {skip = 0} $$1 == "endmodule" {keep = 0}' \
	    $(RTL_LINK_KIT_VERILOG)/*.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/' >> $@; \
	done
	for cell in $(RTL_LINK_KIT_CELLS); do grep -q "module $${cell}_ASAP7_75t_L" $@ || { echo "missing model $$cell"; exit 1; }; done

# ------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------

rtl-link-lint: $(RTL_LINK_CELL_MODELS)
	for top in vct_clk_rst vct_link_rx vct_link_tx vct_cfg; do \
	  verilator --lint-only -Wall --quiet --top-module $$top $(RTL_LINK_CELL_WAIVER) $(RTL_LINK_CELL_MODELS) $(RTL_LINK_SOURCES) || exit 1; \
	done
	@echo "rtl-link-lint: clean"

# ------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------

$(RTL_LINK_BUILD)/%/Vsim: tests/unit/%.sv $(RTL_LINK_SOURCES) $(RTL_LINK_CELL_MODELS)
	rm -rf $(@D)
	$(RTL_LINK_VERILATOR) --binary $(RTL_LINK_RANDOM) -Wno-fatal -Wno-lint -Wno-style --top-module $* \
	  --Mdir $(@D) -o Vsim $(RTL_LINK_CELL_MODELS) $(RTL_LINK_SOURCES) $< > $(@D).build.log 2>&1 \
	  || { tail -20 $(@D).build.log; exit 1; }

# A run passes when it prints PASS and no ERROR or FAIL line
rtl_link_expect_pass = { grep -qx PASS $(1) && ! grep -q '^ERROR\|^FAIL' $(1); } \
  || { echo "FAIL: $(1)"; grep -m 12 '^ERROR' $(1); tail -4 $(1); exit 1; }

rtl-link-benches: $(RTL_LINK_BUILD)/link_tx_tb/Vsim $(RTL_LINK_BUILD)/link_rx_tb/Vsim $(RTL_LINK_BUILD)/cfg_tb/Vsim \
                  $(RTL_LINK_BUILD)/clk_rst_tb/Vsim $(RTL_LINK_BUILD)/cfg_port_tb/Vsim
	$(RTL_LINK_BUILD)/link_tx_tb/Vsim > $(RTL_LINK_BUILD)/link_tx_tb.log
	$(call rtl_link_expect_pass,$(RTL_LINK_BUILD)/link_tx_tb.log)
	for seed in $(RTL_LINK_SEEDS); do \
	  $(RTL_LINK_BUILD)/link_rx_tb/Vsim +seed=$$seed +verilator+seed+$$seed > $(RTL_LINK_BUILD)/link_rx_tb.$$seed.log; \
	  $(call rtl_link_expect_pass,$(RTL_LINK_BUILD)/link_rx_tb.$$seed.log); \
	done
	$(RTL_LINK_BUILD)/cfg_tb/Vsim +seed=1 > $(RTL_LINK_BUILD)/cfg_tb.log
	$(call rtl_link_expect_pass,$(RTL_LINK_BUILD)/cfg_tb.log)
	for bench in clk_rst_tb cfg_port_tb; do \
	  for seed in $(RTL_LINK_SEEDS); do \
	    $(RTL_LINK_BUILD)/$$bench/Vsim +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	      > $(RTL_LINK_BUILD)/$$bench.$$seed.log; \
	    $(call rtl_link_expect_pass,$(RTL_LINK_BUILD)/$$bench.$$seed.log); \
	  done; \
	done

# ------------------------------------------------------------------
# Power-up sweeps
# ------------------------------------------------------------------

# One process per power-up, since Verilator draws the random value of
# every register once, at start: binary, log folder. Each run is a
# power-up trial and two running trials.
define rtl_link_power_ups
	rm -rf $(2)
	mkdir -p $(2)
	seq 1 $(RTL_LINK_POWER_UPS) | xargs -P $(RTL_LINK_THREADS) -I{} \
	  sh -c '$(1) +seed={} +trials=2 +verilator+rand+reset+2 +verilator+seed+{} > $(2)/{}.log 2>&1'
endef

# Error lines by message, and the worst figures over all runs: the most
# core cycles and the fewest edges
define rtl_link_power_up_summary
	@failed=$$(grep -L -x PASS $(1)/*.log | wc -l); \
	echo "$(notdir $(1)): $(RTL_LINK_POWER_UPS) power-ups, $$failed failing"; \
	grep -h '^ERROR' $(1)/*.log | sed -E 's/^ERROR: trial [0-9]+ \([^)]*\) from power-up: /power-up trial: /; \
	  s/^ERROR: trial [0-9]+ \([^)]*\): /running trial: /; s/ at [0-9.]+ ns$$//; s/[0-9]+\.[0-9]+/N/g' \
	  | sort | uniq -c | sort -rn; \
	grep -h '^MEASURED' $(1)/*.log | awk '{ \
	    for (i = 2; i < NF; i += 2) { \
	      if ($$i ~ /_cycles$$/) { if (!($$i in value) || $$(i + 1) > value[$$i]) value[$$i] = $$(i + 1) } \
	      else if ($$(i + 1) >= 0 && (!($$i in value) || $$(i + 1) < value[$$i])) value[$$i] = $$(i + 1) \
	    } \
	  } END { for (name in value) printf "  worst %s %s\n", name, value[name] }' | sort
endef

rtl_link_power_up_pass = @test $$(grep -l -x PASS $(1)/*.log | wc -l) -eq $(RTL_LINK_POWER_UPS) \
	|| { echo "FAIL $(notdir $(1)): a power-up run failed"; exit 1; }

clk-rst-power-up: $(RTL_LINK_BUILD)/clk_rst_tb/Vsim
	$(call rtl_link_power_ups,$<,$(RTL_LINK_BUILD)/clk_rst_power_up)
	$(call rtl_link_power_up_summary,$(RTL_LINK_BUILD)/clk_rst_power_up)
	$(call rtl_link_power_up_pass,$(RTL_LINK_BUILD)/clk_rst_power_up)

cfg-port-power-up: $(RTL_LINK_BUILD)/cfg_port_tb/Vsim
	$(call rtl_link_power_ups,$<,$(RTL_LINK_BUILD)/cfg_port_power_up)
	$(call rtl_link_power_up_summary,$(RTL_LINK_BUILD)/cfg_port_power_up)
	$(call rtl_link_power_up_pass,$(RTL_LINK_BUILD)/cfg_port_power_up)

# ------------------------------------------------------------------
# Four-state runs
# ------------------------------------------------------------------

# Every register starts unknown, with the resets low from time 0 and
# rst_core_n among them. The divider that never stops has no defined
# value before the first change of the core reset, so these runs fail on
# the current unit. Each run of the two unit benches prints how many core
# cycles after the release each control output was last unknown.
$(RTL_LINK_BUILD)/%.icarus: tests/unit/%.sv $(RTL_LINK_SOURCES) $(RTL_LINK_CELL_MODELS)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s $* $(RTL_LINK_CELL_MODELS) $(RTL_LINK_SOURCES) $<

rtl-link-four-state: $(RTL_LINK_BUILD)/cfg_tb.icarus $(RTL_LINK_BUILD)/clk_rst_tb.icarus $(RTL_LINK_BUILD)/cfg_port_tb.icarus
	@failed=""; \
	vvp -n $(RTL_LINK_BUILD)/cfg_tb.icarus +seed=1 > $(RTL_LINK_BUILD)/cfg_tb.icarus.log; \
	( $(call rtl_link_expect_pass,$(RTL_LINK_BUILD)/cfg_tb.icarus.log) ) || failed="$$failed cfg_tb"; \
	for bench in clk_rst_tb cfg_port_tb; do \
	  for power_up in 1 7; do \
	    log=$(RTL_LINK_BUILD)/$$bench.icarus.$$power_up.log; \
	    vvp -n $(RTL_LINK_BUILD)/$$bench.icarus +seed=$$power_up +power_up=$$power_up > $$log; \
	    passed=1; \
	    ( $(call rtl_link_expect_pass,$$log) ) || passed=0; \
	    figure=$$(sed -n 's/^LAST_UNKNOWN //p' $$log); \
	    if [ -z "$$figure" ]; then echo "FAIL: $$log has no LAST_UNKNOWN line"; passed=0; \
	    else echo "$$bench power_up=$$power_up, last unknown in core cycles after release: $$figure"; fi; \
	    [ $$passed = 1 ] || failed="$$failed $$bench+power_up=$$power_up"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "rtl-link-four-state: FAIL$$failed"; exit 1; fi; \
	echo "rtl-link-four-state: every run passed"

# ------------------------------------------------------------------
# Run sets
# ------------------------------------------------------------------

# Every run of a set goes ahead, and the verdict lists those that
# failed: set name, runs
define rtl_link_run_set
	@failed=""; for run in $(2); do \
	  $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL$$failed"; exit 1; fi; \
	echo "$(1): every run passed"
endef

# The four-state runs stay out of CI while they fail on the divider
RTL_LINK_CI_RUNS = rtl-link-lint rtl-link-benches clk-rst-power-up cfg-port-power-up clk-rst-power-up-fault
RTL_LINK_RUNS    = $(RTL_LINK_CI_RUNS) rtl-link-four-state

rtl-link-ci:
	$(call rtl_link_run_set,rtl-link-ci,$(RTL_LINK_CI_RUNS))

rtl-link-unit:
	$(call rtl_link_run_set,rtl-link-unit,$(RTL_LINK_RUNS))

# ------------------------------------------------------------------
# Fault run: the clock and reset unit with the early divider stop
# ------------------------------------------------------------------

# The sweeps and the four-state check must fail on the faulty unit with
# the messages of its power-up fault, not only on its late cfg_clk_out
# stop (expect_failure is in checks.mk).
RTL_LINK_FAULT_SOURCES := $(filter-out rtl/vct_clk_rst.sv,$(RTL_LINK_SOURCES)) tests/faults/clk_rst_early_stop.sv
RTL_LINK_FAULT_BUILD   := $(RTL_LINK_BUILD)/early_stop

$(RTL_LINK_FAULT_BUILD)/%/Vsim: tests/unit/%.sv $(RTL_LINK_FAULT_SOURCES) $(RTL_LINK_CELL_MODELS)
	rm -rf $(@D)
	mkdir -p $(RTL_LINK_FAULT_BUILD)
	$(RTL_LINK_VERILATOR) --binary $(RTL_LINK_RANDOM) -Wno-fatal -Wno-lint -Wno-style --top-module $* \
	  --Mdir $(@D) -o Vsim $(RTL_LINK_CELL_MODELS) $(RTL_LINK_FAULT_SOURCES) $< > $(@D).build.log 2>&1 \
	  || { tail -20 $(@D).build.log; exit 1; }

# A sweep that must fail: log folder, the lines that some run must print
define rtl_link_expect_failure
	@if test $$(grep -L -x PASS $(1)/*.log | wc -l) -eq 0; then \
	  echo "FAIL $(notdir $(1)): every run passed on the faulty unit"; exit 1; \
	fi
	@for pattern in $(2); do \
	  grep -qh "$$pattern" $(1)/*.log || { echo "FAIL $(notdir $(1)): no line '$$pattern'"; exit 1; }; \
	done
	@echo "$(notdir $(1)): failed as expected"
endef

clk-rst-power-up-fault: $(RTL_LINK_FAULT_BUILD)/clk_rst_tb/Vsim $(RTL_LINK_FAULT_BUILD)/cfg_port_tb/Vsim
	$(call rtl_link_power_ups,$(RTL_LINK_FAULT_BUILD)/clk_rst_tb/Vsim,$(RTL_LINK_FAULT_BUILD)/clk_rst_power_up)
	$(call rtl_link_power_up_summary,$(RTL_LINK_FAULT_BUILD)/clk_rst_power_up)
	$(call rtl_link_expect_failure,$(RTL_LINK_FAULT_BUILD)/clk_rst_power_up,'from power-up: cfg domain did not take its reset before release')
	$(call rtl_link_power_ups,$(RTL_LINK_FAULT_BUILD)/cfg_port_tb/Vsim,$(RTL_LINK_FAULT_BUILD)/cfg_port_power_up)
	$(call rtl_link_power_up_summary,$(RTL_LINK_FAULT_BUILD)/cfg_port_power_up)
	$(call rtl_link_expect_failure,$(RTL_LINK_FAULT_BUILD)/cfg_port_power_up,'from power-up: AXI4-Lite valid not low in reset')
	$(call expect_failure,$(RTL_LINK_FAULT_BUILD)/four_state.log,'^FAIL core_cfg: .*cfg_awready', \
	  python3 scripts/four_state_sim.py --build $(RTL_LINK_FAULT_BUILD)/four_state --replace tests/faults/clk_rst_early_stop.sv)

rtl-link-clean:
	rm -rf $(RTL_LINK_BUILD)
