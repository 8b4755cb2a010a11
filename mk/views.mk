# ------------------------------------------------------------------
# views.mk
# Hand-off views of the routed block
# ------------------------------------------------------------------

VIEWS_BUILD     = $(FLOW_BUILD)/views
VIEWS_WORK      = $(FLOW_BUILD)/views_work
VIEWS_COMMITTED = views

# The committed views are compared with fresh ones. On more than one
# thread the timing model's cross-edge arcs of the forwarded clocks
# differ from run to run, so every view is written on one thread.
VIEWS_THREADS = 1
VIEWS_RUN     = env FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(VIEWS_THREADS) \
                openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)

VIEWS_MODES   = func shift
VIEWS_CORNERS = slow fast
VIEWS_KEPT    = dollarbird_vct.lef \
                $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),dollarbird_vct_$(mode)_$(corner).lib)) \
                $(foreach mode,$(VIEWS_MODES),dollarbird_vct_$(mode).sdc) \
                $(foreach corner,$(VIEWS_CORNERS),dollarbird_vct_skew_$(corner).txt)
VIEWS_LARGE   = dollarbird_vct.gds dollarbird_vct.v dollarbird_vct.spef

.PHONY: views views-commit views-sdc-fault views-skew-fault

views: $(addprefix $(VIEWS_BUILD)/,$(VIEWS_KEPT) $(VIEWS_LARGE))
	ls -l $(VIEWS_BUILD)

# The LEF, the timing models, the SDCs and the skew reports are
# committed, and signoff's rebuilt check compares them with the ones that
# make signoff builds.
views-commit: views
	mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_BUILD)/,$(VIEWS_KEPT)) $(VIEWS_COMMITTED)/

signoff: views

# ------------------------------------------------------------------
# Layout, netlist and parasitics
# ------------------------------------------------------------------

# These come from the final stage and are not committed.
$(VIEWS_BUILD)/dollarbird_vct.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BUILD)/dollarbird_vct.v: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/6_final.v $@

$(VIEWS_BUILD)/dollarbird_vct.spef: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/6_final.spef $@

# ------------------------------------------------------------------
# LEF abstract and timing models
# ------------------------------------------------------------------

$(VIEWS_BUILD)/dollarbird_vct.lef: $(FLOW_BUILD)/6_final.odb flow/scripts/views.tcl flow/scripts/setup.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; env VIEW_MODE=func VIEW_CORNER=abstract \
	  $(VIEWS_RUN) flow/scripts/views.tcl 2>&1 | tee $(FLOW_BUILD)/logs/views_abstract.log

$(VIEWS_BUILD)/dollarbird_vct_%.lib: $(FLOW_BUILD)/6_final.odb flow/scripts/views.tcl flow/scripts/setup.tcl flow/scripts/shift_sdc.tcl \
                                     constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; env VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(VIEWS_RUN) flow/scripts/views.tcl 2>&1 | tee $(FLOW_BUILD)/logs/views_$*.log

# ------------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------------

# The SDC is written and then read on the final netlist in a session of
# its own, and is kept only if it reads cleanly and times every port as
# the project constraints do.
$(VIEWS_BUILD)/dollarbird_vct_%.sdc: $(FLOW_BUILD)/6_final.odb constraints/%.sdc flow/scripts/setup.tcl \
                                     flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl flow/scripts/shift_sdc.tcl
	@mkdir -p $(FLOW_BUILD)/logs $(VIEWS_WORK) $(@D)
	set -o pipefail; env VIEW_MODE=$* VIEW_SDC=$(VIEWS_WORK)/$(@F) VIEW_PORTS=$(VIEWS_WORK)/$*_ports.txt \
	  $(VIEWS_RUN) flow/scripts/handoff_sdc.tcl 2>&1 | tee $(FLOW_BUILD)/logs/views_sdc_$*.log
	set -o pipefail; env VIEW_MODE=$* VIEW_SDC=$(VIEWS_WORK)/$(@F) VIEW_PORTS=$(VIEWS_WORK)/$*_ports.txt \
	  $(VIEWS_RUN) flow/scripts/handoff_sdc_check.tcl 2>&1 | tee $(FLOW_BUILD)/logs/views_sdc_check_$*.log \
	  | grep -v '^\[\(INFO\|WARNING STA-1010\)'
	cp $(VIEWS_WORK)/$(@F) $@

# The check must fail on a copy of the func SDC with a port that does
# not exist and a data-bank input delay of 100 ps.
views-sdc-fault: $(VIEWS_BUILD)/dollarbird_vct_func.sdc
	sed -e 's/{cfg_a\* cfg_w\*/{cfg_x* cfg_w*/' \
	    -e 's/^\(set_input_delay  *-clock core_clk -max \)[0-9.]*/\1100.00/' \
	    $< > $(VIEWS_WORK)/bad_func.sdc
	if env VIEW_MODE=func VIEW_SDC=$(VIEWS_WORK)/bad_func.sdc VIEW_PORTS=$(VIEWS_WORK)/func_ports.txt \
	    $(VIEWS_RUN) flow/scripts/handoff_sdc_check.tcl > $(VIEWS_WORK)/bad_func.log 2>&1; then \
	  echo "FAIL handoff_sdc_check passed a broken SDC"; exit 1; \
	fi
	grep "^FAIL" $(VIEWS_WORK)/bad_func.log | head -5
	grep -q "^FAIL sdc: .*cfg_x" $(VIEWS_WORK)/bad_func.log
	grep -q "^FAIL slack db_" $(VIEWS_WORK)/bad_func.log
	@echo "views-sdc-fault: the broken SDC was rejected"

# ------------------------------------------------------------------
# Skew reports
# ------------------------------------------------------------------

# The project's receive spread and transmit window checks measure the
# groups, and the table is formed from their reports. A check that
# misses its target exits with 1 and still counts, since the report
# shows the miss. One that stops early leaves no verdict, and the table
# script then fails.
VIEWS_CHECK = env CHECK_DB=$(FLOW_BUILD)/6_final.odb CHECK_SPEF=$(FLOW_BUILD)/6_final.spef \
                  CHECK_BUILD=$(VIEWS_WORK)/checks FLOW_THREADS=$(VIEWS_THREADS) \
              openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)

$(VIEWS_BUILD)/dollarbird_vct_skew_%.txt: $(FLOW_BUILD)/6_final.odb constraints/func.sdc flow/scripts/setup.tcl \
                                          scripts/check_rx_spread.tcl scripts/check_tx_window.tcl scripts/arrivals.tcl \
                                          flow/scripts/skew_report.tcl
	@mkdir -p $(VIEWS_WORK) $(@D)
	rm -f $(VIEWS_WORK)/rx_spread_$*.txt
	CHECK_CORNER=$* CHECK_REPORT=$(VIEWS_WORK)/rx_spread_$*.txt \
	  $(VIEWS_CHECK) scripts/check_rx_spread.tcl > $(VIEWS_WORK)/rx_spread_$*.log 2>&1 || true
	CHECK_CORNER=$* $(VIEWS_CHECK) scripts/check_tx_window.tcl > $(VIEWS_WORK)/tx_window_$*.log 2>&1 || true
	tclsh flow/scripts/skew_report.tcl $* $(VIEWS_WORK)/rx_spread_$*.txt $(VIEWS_WORK)/rx_spread_$*.log \
	  $(VIEWS_WORK)/tx_window_$*.log $@

# The table must show FAIL in a transmit row whose offsets lie in the
# window but whose derated hold slack is negative, and must refuse a
# transmit log that lacks a slack row or holds a row it cannot read. The
# case is a check log written for the test, so no database is needed.
VIEWS_SKEW_CASE  = tests/cases/bad_tx_slacks
VIEWS_SKEW_WORK  = $(VIEWS_WORK)/bad_tx_slacks
VIEWS_SKEW_TABLE = tclsh flow/scripts/skew_report.tcl slow \
                   $(VIEWS_SKEW_CASE)/rx_spread_slow.txt $(VIEWS_SKEW_CASE)/rx_spread_slow.log

views-skew-fault:
	@mkdir -p $(VIEWS_SKEW_WORK)
	rm -f $(VIEWS_SKEW_WORK)/*
	$(VIEWS_SKEW_TABLE) $(VIEWS_SKEW_CASE)/tx_window_slow.log $(VIEWS_SKEW_WORK)/negative_hold.txt \
	  > $(VIEWS_SKEW_WORK)/negative_hold.log 2>&1
	grep '^tx_fclk2  *fall .* -0\.4  FAIL$$' $(VIEWS_SKEW_WORK)/negative_hold.txt
	test $$(grep -c '^tx_fclk[0-3] .*  PASS$$' $(VIEWS_SKEW_WORK)/negative_hold.txt) -eq 7
	sed -e '/^1  *rise  *SS  *-*[0-9.]*  *-*[0-9.]*  *core_clk to /d' \
	  $(VIEWS_SKEW_CASE)/tx_window_slow.log > $(VIEWS_SKEW_WORK)/no_slack.log
	if $(VIEWS_SKEW_TABLE) $(VIEWS_SKEW_WORK)/no_slack.log $(VIEWS_SKEW_WORK)/no_slack.txt \
	    > $(VIEWS_SKEW_WORK)/no_slack.out 2>&1; then \
	  echo "FAIL skew_report wrote a table from a log without a slack row"; exit 1; \
	fi
	grep "^FAIL skew_report: .*no derated slacks for group 1 rise" $(VIEWS_SKEW_WORK)/no_slack.out
	test ! -e $(VIEWS_SKEW_WORK)/no_slack.txt
	sed -e 's/^\(3  *rise  *SS  *\)2\.6 /\1 n\/a/' \
	  $(VIEWS_SKEW_CASE)/tx_window_slow.log > $(VIEWS_SKEW_WORK)/unparsed.log
	if $(VIEWS_SKEW_TABLE) $(VIEWS_SKEW_WORK)/unparsed.log $(VIEWS_SKEW_WORK)/unparsed.txt \
	    > $(VIEWS_SKEW_WORK)/unparsed.out 2>&1; then \
	  echo "FAIL skew_report wrote a table from a log with an unreadable slack row"; exit 1; \
	fi
	grep "^FAIL skew_report: .*unparsed row: 3 " $(VIEWS_SKEW_WORK)/unparsed.out
	test ! -e $(VIEWS_SKEW_WORK)/unparsed.txt
	@echo "views-skew-fault: the negative slack failed its row and both broken logs were refused"
