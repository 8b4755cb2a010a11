# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points of dollarbird_vct
# ------------------------------------------------------------------

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF  = signoff run signoff/dollarbird_vct.toml -j $(THREADS)

.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help test ci-function ci-early signoff

help:
	@echo "make test      checks of every landing (function, flow to global placement, early signoff)"
	@echo "make bench     all testbench runs on the RTL"
	@echo "make model     Murphi models of the link and the tag pipeline"
	@echo "make place     synthesis, floorplan and placement"
	@echo "make signoff   the flow to GDS, the full sign-off run and the own checks"
	@echo "make views     the hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC, skew"
	@echo "make views-commit  the committed views, rebuilt and copied into views/"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

test: ci-function ci-place ci-place-case ci-early check-floorplan views-skew-fault

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-early: build/flow/3_1_place_gp.odb
	$(SIGNOFF) --early build/flow/3_1_place_gp.odb --out build/signoff/ci_early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The command and the project's own checks both run, and either fails it.
# SIGNOFF_ARGS passes options such as --record, which renews
# runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
signoff: final
	status=0; \
	$(SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
