# ------------------------------------------------------------------
# checks.mk
# Project checks of the targets that signoff does not measure
# ------------------------------------------------------------------

CHECKS_BUILD   ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_FLOW    ?= build/flow
CHECKS_PYTHON  ?= python3

# ------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------

# Each check takes the latest database that it applies to, as it stands,
# and builds none. The clock-tree, receive and transmit checks apply from
# 4_cts.odb on; given 3_place.odb they measure unbuffered clock nets.
CHECKS_TREE_DB     := $(lastword $(wildcard $(CHECKS_FLOW)/4_cts.odb $(CHECKS_FLOW)/5_route.odb $(CHECKS_FLOW)/6_final.odb))
CHECKS_PLACED_DB   := $(lastword $(wildcard $(CHECKS_FLOW)/3_place.odb) $(CHECKS_TREE_DB))
CHECK_TIMING_DB    ?= $(if $(CHECKS_TREE_DB),$(CHECKS_TREE_DB),$(CHECKS_FLOW)/3_place.odb)
CHECK_CELLS_DB     ?= $(if $(CHECKS_PLACED_DB),$(CHECKS_PLACED_DB),$(CHECKS_FLOW)/3_place.odb)
CHECK_SCAN_DB      ?= $(CHECK_CELLS_DB)
CHECKS_FLOORPLAN_DB ?= $(CHECKS_FLOW)/2_floorplan.odb
CHECK_SPEF         ?= $(wildcard $(CHECK_TIMING_DB:.odb=.spef))

CHECKS_OPENROAD = CHECK_BUILD=$(CHECKS_BUILD) FLOW_THREADS=$(CHECKS_THREADS) \
                  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS)

# The check's own lines, without the tool's messages
CHECKS_SHOW = grep -v '^\[\(INFO\|WARNING\)'

# Runs a timing check at both corners: script, report name, database.
define timing_check
	@test -f $(3) || { echo "FAIL $(2): no database $(3)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/reports
	@status=0; for corner in slow fast; do \
	  CHECK_DB=$(3) CHECK_CORNER=$$corner CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_REPORT=$(CHECKS_BUILD)/reports/$(2)_$$corner.txt \
	    $(CHECKS_OPENROAD) scripts/$(1).tcl > $(CHECKS_BUILD)/$(2)_$$corner.log 2>&1 || status=1; \
	  $(CHECKS_SHOW) $(CHECKS_BUILD)/$(2)_$$corner.log; \
	done; exit $$status
endef

# Runs a check that must fail: log, the lines it must print, the command.
define expect_failure
	@if $(3) > $(1) 2>&1; then \
	  $(CHECKS_SHOW) $(1); echo "FAIL $(notdir $(basename $(1))): the check passed a broken input"; exit 1; \
	fi
	@grep "^FAIL" $(1)
	@for pattern in $(2); do \
	  grep -q "$$pattern" $(1) || { echo "FAIL $(notdir $(basename $(1))): no line '$$pattern'"; exit 1; }; \
	done
	@echo "$(notdir $(basename $(1))): failed as expected"
endef

.PHONY: check-clock-tree check-rx-spread check-tx-window check-cells check-scan check-four-state check-spares
.PHONY: own-checks own-checks-faults

# ------------------------------------------------------------------
# Clock tree, receive spread and transmit window
# ------------------------------------------------------------------

check-clock-tree:
	$(call timing_check,check_clock_tree,clock_tree,$(CHECK_TIMING_DB))

# The two corner tables together are the per-group skew report of the
# hand-off.
check-rx-spread:
	$(call timing_check,check_rx_spread,rx_spread,$(CHECK_TIMING_DB))
	@{ cat $(CHECKS_BUILD)/reports/rx_spread_slow.txt; echo; cat $(CHECKS_BUILD)/reports/rx_spread_fast.txt; } \
	  > $(CHECKS_BUILD)/reports/rx_spread.txt

check-tx-window:
	$(call timing_check,check_tx_window,tx_window,$(CHECK_TIMING_DB))

# ------------------------------------------------------------------
# Cells, scan and four-state simulation
# ------------------------------------------------------------------

check-cells:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; CHECK_DB=$(CHECK_CELLS_DB) CHECK_FLOORPLAN_DB=$(CHECKS_FLOORPLAN_DB) \
	  $(CHECKS_OPENROAD) scripts/check_cells.tcl 2>&1 | tee $(CHECKS_BUILD)/cells.log | $(CHECKS_SHOW)

check-scan:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) scripts/scan_shift_sim.py --db $(CHECK_SCAN_DB) \
	  --build $(CHECKS_BUILD)/scan --threads $(CHECKS_THREADS) 2>&1 | tee $(CHECKS_BUILD)/scan.log

CHECK_SPARES_DB ?= $(CHECKS_FLOW)/6_final.odb

check-spares:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; CHECK_DB=$(CHECK_SPARES_DB) $(CHECKS_OPENROAD) scripts/check_spares.tcl 2>&1 \
	  | tee $(CHECKS_BUILD)/spares.log | $(CHECKS_SHOW)

check-four-state:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(CHECKS_PYTHON) scripts/four_state_sim.py --build $(CHECKS_BUILD)/four_state 2>&1 \
	  | tee $(CHECKS_BUILD)/four_state.log

# ------------------------------------------------------------------
# Checks of the current stage
# ------------------------------------------------------------------

OWN_CHECKS = check-cells check-scan check-four-state \
             $(if $(CHECKS_TREE_DB),check-clock-tree check-rx-spread check-tx-window) \
             $(if $(wildcard $(CHECK_SPARES_DB)),check-spares)

# Every check runs, and the verdict lists those that failed.
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(if $(CHECKS_TREE_DB),,echo "SKIP check-clock-tree check-rx-spread check-tx-window: no database after the clock tree in $(CHECKS_FLOW)";) \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS $(OWN_CHECKS)"

# ------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------

# Each check runs on a broken copy of its input from tests/cases and must
# fail, naming the fault put in. The timing cases run at the slow corner.
CHECKS_CASES = $(CHECKS_BUILD)/cases

.PHONY: check-clock-tree-fault check-rx-spread-fault check-tx-window-fault
.PHONY: check-cells-fault check-scan-fault check-four-state-fault check-spares-fault

check-clock-tree-fault:
	@mkdir -p $(CHECKS_CASES)
	CHECK_DB=$(CHECK_TIMING_DB) CASE_DB=$(CHECKS_CASES)/bad_clock_tree.odb \
	  $(CHECKS_OPENROAD) tests/cases/bad_clock_tree.tcl > $(CHECKS_CASES)/bad_clock_tree_case.log 2>&1
	$(call expect_failure,$(CHECKS_CASES)/bad_clock_tree.log,'^FAIL skew cfg_clk: .*to u_cfg.control' \
	  '^FAIL unclocked_sinks: 1 register clock pins .*u_cfg.count_clear' '^NOTE [1-9][0-9]* register clock pins are tied off .*', \
	  CHECK_DB=$(CHECKS_CASES)/bad_clock_tree.odb CHECK_CORNER=slow $(CHECKS_OPENROAD) scripts/check_clock_tree.tcl)

check-rx-spread-fault:
	@mkdir -p $(CHECKS_CASES)
	CHECK_DB=$(CHECK_TIMING_DB) CASE_DB=$(CHECKS_CASES)/bad_rx_spread.odb \
	  $(CHECKS_OPENROAD) tests/cases/bad_rx_spread.tcl > $(CHECKS_CASES)/bad_rx_spread_case.log 2>&1
	$(call expect_failure,$(CHECKS_CASES)/bad_rx_spread.log,'^FAIL spread group 1: .*u_link_rx1.rise_valid', \
	  CHECK_DB=$(CHECKS_CASES)/bad_rx_spread.odb CHECK_CORNER=slow \
	  CHECK_REPORT=$(CHECKS_CASES)/rx_spread_slow.txt $(CHECKS_OPENROAD) scripts/check_rx_spread.tcl)

check-tx-window-fault:
	@mkdir -p $(CHECKS_CASES)
	CHECK_DB=$(CHECK_TIMING_DB) CASE_DB=$(CHECKS_CASES)/bad_tx_window.odb \
	  $(CHECKS_OPENROAD) tests/cases/bad_tx_window.tcl > $(CHECKS_CASES)/bad_tx_window_case.log 2>&1
	$(call expect_failure,$(CHECKS_CASES)/bad_tx_window.log,'^FAIL window group 2: tx_data2\[5\] .*above', \
	  CHECK_DB=$(CHECKS_CASES)/bad_tx_window.odb CHECK_CORNER=slow $(CHECKS_OPENROAD) scripts/check_tx_window.tcl)

check-cells-fault:
	@mkdir -p $(CHECKS_CASES)
	CHECK_DB=$(CHECK_CELLS_DB) CHECK_FLOORPLAN_DB=$(CHECKS_FLOORPLAN_DB) \
	CASE_DB=$(CHECKS_CASES)/bad_cells.odb CASE_FLOORPLAN_DB=$(CHECKS_CASES)/bad_floorplan_area.odb \
	  $(CHECKS_OPENROAD) tests/cases/bad_cells.tcl > $(CHECKS_CASES)/bad_cells_case.log 2>&1
	$(call expect_failure,$(CHECKS_CASES)/bad_cells.log,'^FAIL slvt_share' '^FAIL utilization', \
	  CHECK_DB=$(CHECKS_CASES)/bad_cells.odb CHECK_FLOORPLAN_DB=$(CHECKS_CASES)/bad_floorplan_area.odb \
	  $(CHECKS_OPENROAD) scripts/check_cells.tcl)

check-scan-fault:
	@mkdir -p $(CHECKS_CASES)
	CHECK_DB=$(CHECK_SCAN_DB) CASE_DB=$(CHECKS_CASES)/bad_scan.odb \
	  $(CHECKS_OPENROAD) tests/cases/bad_scan.tcl > $(CHECKS_CASES)/bad_scan_case.log 2>&1
	$(call expect_failure,$(CHECKS_CASES)/bad_scan.log,'^FAIL chain [0-9]*: .*no intact pattern', \
	  $(CHECKS_PYTHON) scripts/scan_shift_sim.py --db $(CHECKS_CASES)/bad_scan.odb \
	    --build $(CHECKS_CASES)/scan --threads $(CHECKS_THREADS))

check-four-state-fault:
	@mkdir -p $(CHECKS_CASES)
	$(call expect_failure,$(CHECKS_CASES)/bad_four_state.log,'^FAIL core:' '^FAIL core_cfg:' '^FAIL all:', \
	  $(CHECKS_PYTHON) scripts/four_state_sim.py --build $(CHECKS_CASES)/four_state \
	    --replace tests/cases/stuck_reset_sync.sv)

check-spares-fault:
	@mkdir -p $(CHECKS_CASES)
	CHECK_DB=$(CHECK_SPARES_DB) CASE_DB=$(CHECKS_CASES)/bad_spares.odb \
	  $(CHECKS_OPENROAD) tests/cases/bad_spares.tcl > $(CHECKS_CASES)/bad_spares_case.log 2>&1
	$(call expect_failure,$(CHECKS_CASES)/bad_spares.log,'^FAIL count NAND2x1_ASAP7_75t_L: 90 of 92' \
	  '^FAIL spare_cells: 2 faults .*spare_g02_nor2_0 is not dont_touch' '^FAIL spare_cells: .*spare_g02_dffhqn_0/CLK is open', \
	  CHECK_DB=$(CHECKS_CASES)/bad_spares.odb $(CHECKS_OPENROAD) scripts/check_spares.tcl)

OWN_CHECK_FAULTS = check-spares-fault check-cells-fault check-scan-fault check-four-state-fault \
                   check-clock-tree-fault check-rx-spread-fault check-tx-window-fault

own-checks-faults:
	@failed=""; for check in $(OWN_CHECK_FAULTS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-faults: FAIL$$failed"; exit 1; fi; \
	echo "own-checks-faults: every check failed its broken input"
