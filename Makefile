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
SIGNOFF_CORES ?= 8
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

include flow/flow.mk
include tests/checks/checks.mk
include tests/checks/scan.mk

# CI, the README's test command
# Two lanes run side by side. The flow lane places the design on 8 threads,
# then checks the placed database in three parts at once on 8 threads in all.
# The bench lane runs its parts one after another on at most 4 cores, which
# keeps CI within 12 cores. Every part writes build/ci/PART.log. At the end
# the log of each failed part is printed, and a part that never ran fails.
CI_LOGS := $(BUILD)/ci
CI_FLOW_THREADS := 8
CI_PLACED := check-floorplan check-scan early
CI_BENCH_LANE := model-test cases-check unit check-loop check-latency check-reset4 check-reset-domains bench
CI_PARTS := place $(CI_PLACED) $(CI_BENCH_LANE)

.PHONY: ci-bench-lane $(CI_PARTS:%=ci-%)

# At most four parts run at once: three checks of the placed database and
# one part of the bench lane.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@start=$$SECONDS; \
	status=0; \
	$(MAKE) --no-print-directory -k -j 4 ci-bench-lane $(CI_PLACED:%=ci-%) || status=1; \
	failed=""; \
	for part in $(CI_PARTS); do \
	  [ -e $(CI_LOGS)/$$part.passed ] && continue; \
	  failed="$$failed $$part"; \
	  if [ -e $(CI_LOGS)/$$part.log ]; then \
	    echo "---- $$part, $(CI_LOGS)/$$part.log"; \
	    cat $(CI_LOGS)/$$part.log; \
	  fi; \
	done; \
	if [ -n "$$failed" ] || [ "$$status" -ne 0 ]; then \
	  echo "CI FAIL after $$((SECONDS - start)) s:$${failed:- make failed}"; \
	  exit 1; \
	fi; \
	echo "CI PASS in $$((SECONDS - start)) s"

ci-bench-lane: $(CI_BENCH_LANE:%=ci-%)
.NOTPARALLEL: ci-bench-lane
$(CI_PLACED:%=ci-%): ci-place

# Part commands and their threads
# Each part runs in a make of its own with -j1, because ORFS has rules with
# two targets that would run twice side by side under a job server. The
# scan check pins its own tools to 2 threads. The early run is started here
# rather than through make early, so that it gets a core count.
CI_COMMAND = $(MAKE) -j1 $*
ci-place: CI_COMMAND = $(MAKE) -j1 place FLOW_THREADS=$(CI_FLOW_THREADS)
ci-check-floorplan: CI_COMMAND = $(MAKE) -j1 check-floorplan FLOW_THREADS=2
ci-early: CI_COMMAND = $(SIGNOFF) run $(CONFIG) -j 4 --early $(DEMOD_BUILD)/3_place.odb --out $(DEMOD_BUILD)/early
ci-bench: CI_COMMAND = $(MAKE) -j1 bench SIGNOFF_CORES=4

$(CI_PARTS:%=ci-%): ci-%:
	@mkdir -p $(CI_LOGS)
	@start=$$SECONDS; \
	if $(CI_COMMAND) > $(CI_LOGS)/$*.log 2>&1; then \
	  touch $(CI_LOGS)/$*.passed; \
	  echo "ci: $* passed in $$((SECONDS - start)) s"; \
	else \
	  echo "ci: $* FAILED after $$((SECONDS - start)) s"; \
	  exit 1; \
	fi

# Full sign-off
# Builds the level to GDS and its hand-off views, then runs the sign-off
# command and every own check. A failing check does not stop the others, and
# the target fails at the end if any failed.
OWN_CHECKS := check-scan check-reset4 check-loop check-latency check-reset-domains check-final
signoff:
	$(MAKE) gds handoff
	failed=""; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/demod || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check SCAN_ODB=$(DEMOD_BUILD)/6_final.odb || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "all sign-off checks passed"

clean:
	rm -rf $(BUILD)/demod $(BUILD)/signoff
