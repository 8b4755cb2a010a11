# ------------------------------------------------------------------
# rtl_link.mk
# Lint and unit tests of the link, clock and cfg RTL
# ------------------------------------------------------------------

RTL_LINK_BUILD   ?= build/rtl_link_unit
RTL_LINK_THREADS ?= 2
RTL_LINK_SEEDS   ?= 1 2 3 4 5 6

RTL_LINK_WRAPPERS := rtl/vct_sync.sv rtl/vct_reset_sync.sv rtl/vct_clock_mux.sv \
                     rtl/vct_clock_buffer.sv rtl/vct_ddr_out.sv
RTL_LINK_UNITS    := rtl/vct_clk_rst.sv rtl/vct_link_rx.sv rtl/vct_link_tx.sv rtl/vct_cfg.sv
RTL_LINK_SOURCES  := $(RTL_LINK_WRAPPERS) $(RTL_LINK_UNITS)

# Kit cells instantiated by the wrappers, modelled from the kit's
# regular-Vt Verilog under the low-Vt names, without their empty
# specify blocks (a run-time copy)
RTL_LINK_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RTL_LINK_KIT_CELLS   := INVx2 AO22x2 BUFx4
RTL_LINK_CELL_MODELS := $(RTL_LINK_BUILD)/kit_cells.v
RTL_LINK_CELL_WAIVER := $(RTL_LINK_BUILD)/kit_cells.vlt

RTL_LINK_VERILATOR := verilator --quiet --timing -j $(RTL_LINK_THREADS) --timescale 1ns/1ps
RTL_LINK_RANDOM    := --x-assign unique --x-initial unique

.PHONY: rtl-link-lint rtl-link-unit rtl-link-clean

$(RTL_LINK_CELL_MODELS): mk/rtl_link.mk
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "*/kit_cells.v"\n' > $(RTL_LINK_BUILD)/kit_cells.vlt
	: > $@
	for cell in $(RTL_LINK_KIT_CELLS); do \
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
rtl_link_expect_pass = { grep -qx PASS $(1) && ! grep -q '^ERROR\|^FAIL' $(1); } || { echo "FAIL: $(1)"; tail -20 $(1); exit 1; }

# Four-state runs: every control output known once the resets end
$(RTL_LINK_BUILD)/%.icarus: tests/unit/%.sv $(RTL_LINK_SOURCES) $(RTL_LINK_CELL_MODELS)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s $* $(RTL_LINK_CELL_MODELS) $(RTL_LINK_SOURCES) $<

rtl-link-unit: $(RTL_LINK_BUILD)/link_tx_tb/Vsim $(RTL_LINK_BUILD)/link_rx_tb/Vsim \
               $(RTL_LINK_BUILD)/cfg_tb/Vsim $(RTL_LINK_BUILD)/clk_rst_tb/Vsim \
               $(RTL_LINK_BUILD)/clk_rst_tb.icarus $(RTL_LINK_BUILD)/cfg_tb.icarus
	$(RTL_LINK_BUILD)/link_tx_tb/Vsim > $(RTL_LINK_BUILD)/link_tx_tb.log
	$(call rtl_link_expect_pass,$(RTL_LINK_BUILD)/link_tx_tb.log)
	for seed in $(RTL_LINK_SEEDS); do \
	  $(RTL_LINK_BUILD)/link_rx_tb/Vsim +seed=$$seed +verilator+seed+$$seed > $(RTL_LINK_BUILD)/link_rx_tb.$$seed.log; \
	  $(call rtl_link_expect_pass,$(RTL_LINK_BUILD)/link_rx_tb.$$seed.log); \
	done
	$(RTL_LINK_BUILD)/cfg_tb/Vsim +seed=1 > $(RTL_LINK_BUILD)/cfg_tb.log
	$(call rtl_link_expect_pass,$(RTL_LINK_BUILD)/cfg_tb.log)
	for seed in $(RTL_LINK_SEEDS); do \
	  $(RTL_LINK_BUILD)/clk_rst_tb/Vsim +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $(RTL_LINK_BUILD)/clk_rst_tb.$$seed.log; \
	  $(call rtl_link_expect_pass,$(RTL_LINK_BUILD)/clk_rst_tb.$$seed.log); \
	done
	for bench in clk_rst_tb cfg_tb; do \
	  vvp -n $(RTL_LINK_BUILD)/$$bench.icarus +seed=1 > $(RTL_LINK_BUILD)/$$bench.icarus.log; \
	  $(call rtl_link_expect_pass,$(RTL_LINK_BUILD)/$$bench.icarus.log); \
	done
	@echo "rtl-link-unit: every run passed"

rtl-link-clean:
	rm -rf $(RTL_LINK_BUILD)
