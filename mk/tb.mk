# ------------------------------------------------------------------
# tb.mk
# Top-level testbench runs and reference-model trace check
# ------------------------------------------------------------------

TB_BUILD   ?= build/tb
TB_THREADS ?= 4
TB_PERIOD  ?= 1.176
PYTHON     ?= python3

TB_SOURCES := tb/vct_tb_pkg.sv tb/vct_tb_test_pkg.sv tb/vct_rx_group.sv tb/vct_tx_group.sv \
              tb/vct_die_model.sv tb/vct_bank_model.sv tb/vct_axi_master.sv tb/vct_tb.sv
TB_RTL     := rtl/vct_pkg.sv $(filter-out rtl/vct_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
              $(sort $(wildcard rtl/models/*.sv))
TB_BINARY  := $(TB_BUILD)/obj/vct_tb

# Runs of the bench, one plusargs entry each. +period_ns is added last, as
# the sign-off bench check does. Plusargs read by the bench:
#   +test=NAME     basic workload same_set pmt_full insert_gap reset_rx
#                  reset_core reset_cfg reset_all axi latency random
#   +seed=N        seed of the random choices (default 1)
#   +period_ns=P   core_clk period in ns (default 1.176)
#   +trace         one TRACE line per request, response and reset
TB_RUNS := +test=basic +test=workload +test=same_set +test=pmt_full +test=insert_gap \
           +test=reset_rx +test=reset_core +test=reset_cfg +test=reset_all +test=axi \
           +test=latency "+test=random +seed=7"
TB_NAMES := basic workload same_set pmt_full insert_gap reset_rx reset_core reset_cfg \
            reset_all axi latency random

# kit cells of the clock and lane wrappers, a run-time copy from the kit,
# or the function model in tests/cells where the kit's needs its timing checks
TB_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_KIT_CELLS    = $(sort $(shell grep -ho '[A-Za-z0-9]*_ASAP7_75t_L' rtl/*.sv))

.PHONY: bench tb-build tb-run tb-model tb-model-bad tb-clean

$(TB_BUILD)/kit_cells.v: $(TB_RTL) $(wildcard tests/cells/*.sv)
	mkdir -p $(@D)
	: > $@
	for cell in $(TB_KIT_CELLS); do \
	  base=$${cell%_ASAP7_75t_L}; \
	  if [ -f tests/cells/$$cell.sv ]; then cat tests/cells/$$cell.sv >> $@; continue; fi; \
	  awk -v name="$${base}_ASAP7_75t_R" '$$1 == "module" && $$2 == name {keep = 1} $$1 == "specify" {skip = 1} keep && !skip {print} $$1 == "endspecify" {skip = 0} $$1 == "endmodule" {keep = 0}' \
	    $(TB_KIT_VERILOG)/*.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/' >> $@; \
	  grep -q "module $$cell" $@ || { echo "missing model of $$cell"; exit 1; }; \
	done

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

$(TB_BINARY): $(TB_SOURCES) $(TB_RTL) $(TB_BUILD)/kit_cells.v
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module vct_tb -Mdir $(TB_BUILD)/obj -o vct_tb \
	  $(TB_BUILD)/kit_cells.v $(TB_RTL) $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/build.log; exit 1; }

tb-build: $(TB_BINARY)

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# every run, then a table of verdicts and wall times; the verdict is the
# last line before the simulator's own report
bench: $(TB_BINARY)
	mkdir -p $(TB_BUILD)/runs
	@status=0; \
	for name in $(TB_NAMES); do \
	  args="+test=$$name"; \
	  [ $$name = random ] && args="+test=random +seed=7"; \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) $$args +period_ns=$(TB_PERIOD) > $(TB_BUILD)/runs/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(TB_BUILD)/runs/$$name.log | tail -n 1 | grep -q '^BENCH PASS$$' && echo PASS || echo FAIL); \
	  [ $$verdict = PASS ] || status=1; \
	  printf '%-12s %s %6.1f s\n' $$name $$verdict $$(echo "$$end - $$start" | bc); \
	done; \
	grep -h '^FIGURE' $(TB_BUILD)/runs/*.log; \
	exit $$status

# one run by name: make tb-run RUN=reset_rx (SEED=N for another seed)
RUN  ?= basic
SEED ?= 7
tb-run: $(TB_BINARY)
	mkdir -p $(TB_BUILD)/runs
	$(TB_BINARY) +test=$(RUN) +seed=$(SEED) +period_ns=$(TB_PERIOD) | tee $(TB_BUILD)/runs/$(RUN).log | tail -n 30
	grep -v '^- ' $(TB_BUILD)/runs/$(RUN).log | tail -n 1 | grep -q '^BENCH PASS$$'

# ------------------------------------------------------------------
# Python reference model against traced runs
# ------------------------------------------------------------------

tb-model: $(TB_BINARY)
	mkdir -p $(TB_BUILD)/traces
	@status=0; \
	for name in basic same_set pmt_full reset_rx reset_core random; do \
	  $(TB_BINARY) +test=$$name +seed=7 +trace +period_ns=$(TB_PERIOD) > $(TB_BUILD)/traces/$$name.txt 2>&1; \
	  $(PYTHON) model/check_trace.py $(TB_BUILD)/traces/$$name.txt > $(TB_BUILD)/traces/$$name.check || status=1; \
	  head -n 1 $(TB_BUILD)/traces/$$name.check; tail -n 1 $(TB_BUILD)/traces/$$name.check; \
	done; \
	exit $$status

# The checker must reject a trace whose LINE at line 123 carries one
# flipped data bit, and for that reason alone.
tb-model-bad:
	mkdir -p $(TB_BUILD)
	if $(PYTHON) model/check_trace.py tests/cases/bad_trace.txt > $(TB_BUILD)/bad_trace.out; then \
	  cat $(TB_BUILD)/bad_trace.out; echo "check_trace accepted the corrupted trace"; exit 1; \
	fi
	cat $(TB_BUILD)/bad_trace.out
	grep -q '^check_trace: line 123: .*with other data$$' $(TB_BUILD)/bad_trace.out
	grep -q '^check_trace: FAIL, 1 faults$$' $(TB_BUILD)/bad_trace.out

tb-clean:
	rm -rf $(TB_BUILD)
