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
	@echo "make signoff   the full sign-off run"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

test: ci-function ci-place ci-place-case ci-early check-floorplan

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-early: build/flow/3_1_place_gp.odb
	$(SIGNOFF) --early build/flow/3_1_place_gp.odb --out build/signoff/ci_early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The command and the project's own checks both run, and either fails it.
signoff: final
	status=0; \
	$(SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
