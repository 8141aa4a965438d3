# demod: model, RTL checks, flow through placement and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build
CONFIG := signoff/demod.toml

.PHONY: all tables cases cases-check model-test unit bench early check-floorplan check-final ci signoff clean

all: place

# model and generated files
tables:
	$(PYTHON) model/gen_rtl_tables.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) model/test_model.py

# unit benches
unit:
	tests/unit/run_core.sh
	tests/unit/run_io.sh

# sign-off groups that need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

include flow/flow.mk
include tests/checks/checks.mk
include tests/checks/scan.mk

# the README's test command
ci: model-test cases-check unit bench check-loop check-latency check-reset4 check-reset-domains
	$(MAKE) place check-floorplan check-scan early

# Full sign-off
# Builds the level to GDS and its hand-off views, then runs the sign-off
# command and every own check. A failing check does not stop the others, and
# the target fails at the end if any failed.
OWN_CHECKS := check-scan check-reset4 check-loop check-latency check-reset-domains check-final
signoff:
	$(MAKE) gds handoff
	failed=""; \
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/demod || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check SCAN_ODB=$(DEMOD_BUILD)/6_final.odb || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "all sign-off checks passed"

clean:
	rm -rf $(BUILD)/demod $(BUILD)/signoff
