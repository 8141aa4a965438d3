# demod: model, RTL checks, flow through placement and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build
CONFIG := signoff/demod.toml

.PHONY: all tables cases cases-check model-test unit bench early check-floorplan ci clean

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
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/bench

include flow/flow.mk
include tests/checks/checks.mk
include tests/checks/scan.mk

# the README's test command
ci: model-test cases-check unit bench check-loop check-latency check-reset4
	$(MAKE) place check-floorplan check-scan early

clean:
	rm -rf $(BUILD)/demod $(BUILD)/signoff
