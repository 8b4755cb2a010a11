# ------------------------------------------------------------------
# tx_probe.mk
# Transmit stage probe of record R21
# ------------------------------------------------------------------

TX_PROBE_BUILD ?= build/tx_probe
TX_PROBE_JOBS  ?= 4

TX_PROBE_SCRIPTS := $(wildcard scripts/tx_probe/*)
TX_PROBE_X4      := --rise-register SDFHx4 --fall-register SDFLx4
TX_PROBE_AND3    := AND3x1@C/A=1/B=1,BUFx4f,BUFx4f,BUFx4f,BUFx4f
TX_PROBE_STAGE   := $(TX_PROBE_X4) --block-columns 4 --scan-links --lane-cell XNOR2x2

# Each variant: routed (1) or placed only (0), then the generator's
# arguments. The chain gets one BUFx4f more where a port buffer
# lengthens the lanes.
TX_PROBE_baseline     := 0
TX_PROBE_x4_line      := 0 $(TX_PROBE_X4) --lane-cell XNOR2x2 --port-buffer=
TX_PROBE_x4_block     := 0 $(TX_PROBE_X4) --lane-cell XNOR2x2 --port-buffer= --block-columns 4
TX_PROBE_and3_chain   := 1 $(TX_PROBE_X4) --lane-cell XNOR2x2 --port-buffer= --block-columns 4 \
                           --clock-chain $(TX_PROBE_AND3),BUFx6f
TX_PROBE_no_buffer    := 1 $(TX_PROBE_STAGE) --port-buffer= --clock-chain $(TX_PROBE_AND3),BUFx6f
TX_PROBE_buffer_x2    := 1 $(TX_PROBE_STAGE) --port-buffer BUFx2 --clock-chain $(TX_PROBE_AND3),BUFx4f,BUFx6f
TX_PROBE_buffer_x3    := 1 $(TX_PROBE_STAGE) --port-buffer BUFx3 --clock-chain $(TX_PROBE_AND3),BUFx4f,BUFx6f
TX_PROBE_buffer_x4f   := 1 $(TX_PROBE_STAGE) --port-buffer BUFx4f --clock-chain $(TX_PROBE_AND3),BUFx4f,BUFx6f
TX_PROBE_buffer_x6f   := 0 $(TX_PROBE_STAGE) --port-buffer BUFx6f --clock-chain $(TX_PROBE_AND3),BUFx4f,BUFx6f
TX_PROBE_buffer_x12f  := 0 $(TX_PROBE_STAGE) --port-buffer BUFx12f --clock-chain $(TX_PROBE_AND3),BUFx4f,BUFx6f
TX_PROBE_swapped_pins := 0 $(TX_PROBE_STAGE) --port-buffer BUFx2 --swap-pins --clock-chain $(TX_PROBE_AND3),BUFx4f,BUFx6f
TX_PROBE_xor_lane     := 0 $(TX_PROBE_X4) --block-columns 4 --scan-links --lane-cell XOR2x2 --port-buffer BUFx2 \
                           --clock-chain $(TX_PROBE_AND3),BUFx4f,BUFx6f
TX_PROBE_rise_inverter := 0 $(TX_PROBE_STAGE) --port-buffer BUFx2 --rise-inverter INVx2 \
                            --clock-chain $(TX_PROBE_AND3),BUFx4f,BUFx6f
TX_PROBE_fall_inverter := 0 $(TX_PROBE_STAGE) --port-buffer BUFx2 --fall-inverter INVx2 \
                            --clock-chain $(TX_PROBE_AND3),BUFx4f,BUFx6f

TX_PROBE_VARIANTS := baseline x4_line x4_block and3_chain no_buffer buffer_x2 buffer_x3 buffer_x4f buffer_x6f \
                     buffer_x12f swapped_pins xor_lane rise_inverter fall_inverter

.PHONY: tx-probe

$(TX_PROBE_BUILD)/%/edges.txt: $(TX_PROBE_SCRIPTS) mk/tx_probe.mk
	rm -rf $(@D)
	scripts/tx_probe/run.sh $(@D) $(TX_PROBE_$*) > /dev/null

# Worst slacks in ps over the 33 lanes of group 3, per variant, edge,
# corner and parasitics
tx-probe:
	$(MAKE) --no-print-directory -j $(TX_PROBE_JOBS) $(foreach variant,$(TX_PROBE_VARIANTS),$(TX_PROBE_BUILD)/$(variant)/edges.txt)
	for variant in $(TX_PROBE_VARIANTS); do \
	  sed "s/^EDGE/$$variant/" $(TX_PROBE_BUILD)/$$variant/edges.txt; \
	done | column -t > $(TX_PROBE_BUILD)/summary.txt
	cat $(TX_PROBE_BUILD)/summary.txt
