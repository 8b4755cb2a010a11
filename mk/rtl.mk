# ------------------------------------------------------------------
# rtl.mk
# Lint, synthesis check and unit bench of the core RTL
# ------------------------------------------------------------------

RTL_BUILD   ?= build/rtl_unit
RTL_THREADS ?= 4

RTL_SOURCES := rtl/vct_pkg.sv $(filter-out rtl/vct_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_MODELS  := $(sort $(wildcard rtl/models/*.sv))
RTL_MACROS  := fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64

# units under the core bench, without the link, clock and cfg units
RTL_CORE := rtl/vct_pkg.sv rtl/vct_rx_align.sv rtl/vct_req_queue.sv rtl/vct_victim_buffer.sv \
            rtl/vct_tag_pipe.sv rtl/vct_plru.sv rtl/vct_pmt.sv rtl/vct_db_port.sv rtl/vct_resp.sv \
            rtl/vct_sram_tag.sv rtl/vct_sram_vb.sv rtl/vct_rf_plru.sv rtl/vct_rf_pmt.sv

# Kit cells instantiated by the clock and lane wrappers, modelled from the
# kit's regular-Vt Verilog under the low-Vt names (a run-time copy), or
# by the function model in tests/cells where the kit's needs its timing
# checks
RTL_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RTL_CELL_MODELS := $(RTL_BUILD)/kit_cells.v
RTL_CELL_WAIVER := $(RTL_BUILD)/kit_cells.vlt
RTL_KIT_CELLS    = $(sort $(shell grep -ho '[A-Za-z0-9]*_ASAP7_75t_L' rtl/*.sv))

.PHONY: rtl-lint rtl-synth-check rtl-unit rtl-clean

$(RTL_CELL_MODELS): $(RTL_SOURCES) $(wildcard tests/cells/*.sv) mk/rtl.mk
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "*/kit_cells.v"\n' > $(RTL_CELL_WAIVER)
	: > $@
	for cell in $(RTL_KIT_CELLS); do \
	  base=$${cell%_ASAP7_75t_L}; \
	  if [ -f tests/cells/$$cell.sv ]; then cat tests/cells/$$cell.sv >> $@; continue; fi; \
	  awk -v name="$${base}_ASAP7_75t_R" '$$1 == "module" && $$2 == name {keep = 1} $$1 == "specify" {skip = 1} keep && !skip {print} $$1 == "endspecify" {skip = 0} $$1 == "endmodule" {keep = 0}' \
	    $(RTL_KIT_VERILOG)/*.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/' >> $@; \
	  grep -q "module $$cell" $@ || { echo "missing model $$cell"; exit 1; }; \
	done

# ------------------------------------------------------------------
# Lint, Verilator and Icarus
# ------------------------------------------------------------------

rtl-lint: $(RTL_CELL_MODELS)
	verilator --lint-only -Wall --quiet --top-module dollarbird_vct \
	  $(RTL_CELL_WAIVER) $(RTL_CELL_MODELS) $(RTL_MODELS) $(RTL_SOURCES)
	iverilog -g2012 -o $(RTL_BUILD)/lint.vvp -s dollarbird_vct \
	  $(RTL_CELL_MODELS) $(RTL_MODELS) $(RTL_SOURCES) > $(RTL_BUILD)/iverilog.log 2>&1 \
	  || { cat $(RTL_BUILD)/iverilog.log; exit 1; }
	@echo "rtl-lint: clean"

# ------------------------------------------------------------------
# Generic synthesis, macros and kit cells as black boxes
# ------------------------------------------------------------------

rtl-synth-check: $(RTL_CELL_MODELS)
	yosys -q -l $(RTL_BUILD)/synth_check.log -p \
	  "read_slang $(foreach m,$(RTL_MACROS) $(RTL_KIT_CELLS),--blackboxed-module $(m)) \
	   $(RTL_CELL_MODELS) $(RTL_MODELS) $(RTL_SOURCES); \
	   hierarchy -top dollarbird_vct; synth -flatten; tee -o $(RTL_BUILD)/synth_check.stat stat"
	@grep -m1 -E '^ +[0-9]+ cells' $(RTL_BUILD)/synth_check.stat

# ------------------------------------------------------------------
# Core unit bench
# ------------------------------------------------------------------

# runs as comma-separated plusargs
RTL_UNIT_RUNS := test=basic test=same_set test=evict test=errors test=rx_reset test=stream,latency=16,fixed \
                 test=inserts,latency=16 test=mix,latency=8,fixed test=pmt_full,ready=5 \
                 test=random,seed=1,latency=40,ready=50 \
                 test=slow,seed=2,latency=200,ready=20

$(RTL_BUILD)/core_tb/Vsim: tests/unit/core_tb.sv $(RTL_CORE) $(RTL_MODELS)
	rm -rf $(@D)
	verilator --binary --timing -j $(RTL_THREADS) --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module core_tb --Mdir $(@D) -o Vsim \
	  $(RTL_CORE) $(RTL_MODELS) $< > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

rtl-unit: $(RTL_BUILD)/core_tb/Vsim
	@for run in $(RTL_UNIT_RUNS); do \
	  log=$(RTL_BUILD)/core_tb.$$run.log; \
	  $< +$$(echo $$run | sed 's/,/ +/g') +verilator+rand+reset+2 +verilator+seed+7 > $$log 2>&1; \
	  { grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR\|^BENCH FAIL' $$log; } \
	    || { echo "FAIL: $$run"; tail -20 $$log; exit 1; }; \
	  echo "pass: $$run"; \
	done

rtl-clean:
	rm -rf $(RTL_BUILD)
