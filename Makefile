# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points of dollarbird_vct
# ------------------------------------------------------------------

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF  = signoff run signoff/dollarbird_vct.toml -j $(THREADS)

.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help test ci-function ci-early ci-eco1 signoff

help:
	@echo "make test      checks of every landing (function, unit benches and power-ups, four-state, flow to global placement, early signoff)"
	@echo "make bench     all testbench runs on the RTL"
	@echo "make model     Murphi models of the link and the tag pipeline"
	@echo "make place     synthesis, floorplan and placement"
	@echo "make signoff   the flow to GDS with spares, metal-only ECO 1, and the sign-off runs and own checks of both"
	@echo "make spares    the spare cell stage after the setup and hold pass"
	@echo "make eco1      the patched copy, its synthesis and the metal-only ECO 1 on the final database"
	@echo "make views     the hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC, skew"
	@echo "make views-commit  the committed views, rebuilt and copied into views/"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

test: ci-function ci-eco1 rtl-link-ci check-four-state check-four-state-fault ci-place ci-place-case ci-early \
      check-floorplan views-skew-fault

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# The patched copy of ECO 1 with its own bench
ci-eco1: eco1-copy
	signoff run signoff/dollarbird_vct_eco1.toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci_eco1

ci-early: build/flow/3_1_place_gp.odb
	$(SIGNOFF) --early build/flow/3_1_place_gp.odb --out build/signoff/ci_early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Both configurations are signed off, the base with spares and the
# metal-only ECO 1 on it, each with the project's own checks; any failure
# fails the target. SIGNOFF_ARGS passes options such as --record, which
# renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
signoff: final eco1-views
	status=0; \
	$(SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	exit $$status
