# ----------------------------------------------------------------------
# Makefile
# Build, test and flow targets of Datolite-DSCD
# ----------------------------------------------------------------------
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
THREADS ?= 6

export THREADS

.PHONY: all cases check-cases test-model ci ci-signoff ci-early-top clean

all: ci

# ----------------------------------------------------------------------
# Reference model and generated cases
# ----------------------------------------------------------------------
cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

check-cases:
	rm -rf build/cases_check
	$(PYTHON) tests/gen_cases.py --out build/cases_check
	diff -r tests/cases build/cases_check

test-model:
	$(PYTHON) tests/test_model.py

# ----------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------
ci-signoff:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/dscd_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_slice
	$(SIGNOFF) run signoff/dscd_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_top

# ----------------------------------------------------------------------
# Flow checks run in CI (ci-flow and ci-early come from flow/flow.mk)
# ----------------------------------------------------------------------
ci-early-top: synth-top
	$(SIGNOFF) run signoff/dscd_top.toml -j $(THREADS) --early build/dscd_top/1_synth.v --out build/signoff/early_top

# The sign-off groups and the flow path share no file, so they run side
# by side with six threads each. The flow's switches are set on the
# command line, since ci-early would otherwise place the slice with the
# defaults when it reaches place.odb first.
CI_THREADS ?= 6

ci: test-model check-cases
	$(MAKE) --no-print-directory --output-sync=target -j 3 THREADS=$(CI_THREADS) FLOW_THREADS=$(CI_THREADS) \
	  TOP_THREADS=2 FLOW_TIMING_DRIVEN=0 FLOW_REPAIR_TIMING=0 ci-signoff ci-flow ci-early ci-early-top

# ----------------------------------------------------------------------
# Hand-off views and sign-off (hours, outside CI)
# ----------------------------------------------------------------------
# Every check runs even when an earlier one fails, so that one run lists
# all the misses. signoff exits 0 when every failure is in signoff/pending.
# Revision B's slice is built by its own make run (DSCD_REVISION=B), as
# one run builds one revision of the slice.
.PHONY: views views-b signoff
views: final-slice views-slice final-top views-top views-top-modes views-b

views-b:
	$(MAKE) --no-print-directory DSCD_REVISION=B final-slice
	$(MAKE) --no-print-directory views-slice-b views-top-b

# The last lines give one verdict for each level and revision, and one
# for the project's checks of each revision.
SIGNOFF_RUNS := dscd_slice:A dscd_top:A dscd_slice_b:B dscd_top_b:B
verdict = $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])'

signoff: views
	status=0; lines=""; \
	for run in $(SIGNOFF_RUNS); do \
	  level=$${run%:*}; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --record --out build/signoff/$$level || status=1; \
	  verdict=$$($(verdict) build/signoff/$$level/report.json 2>/dev/null || echo "no report"); \
	  lines="$$lines$${run#*:} $${level%_b} SIGNOFF $$verdict\n"; \
	done; \
	for revision in A B; do \
	  if $(MAKE) -k REVISION=$$revision check-phys check-scan check-xprop-final flat-timing FLAT_SPEF=signoff; then \
	    lines="$$lines$$revision checks PASS\n"; else status=1; lines="$$lines$$revision checks FAIL\n"; fi; \
	done; \
	if $(MAKE) -k check-pin-revisions check-pin-revisions-faults; then \
	  lines="$${lines}A-B pin comparison PASS\n"; else status=1; lines="$${lines}A-B pin comparison FAIL\n"; fi; \
	printf "$$lines"; \
	exit $$status

clean:
	rm -rf build/*

include flow/flow.mk
include flow/top.mk
include flow/top_b.mk
include flow/checks_phys.mk
include flow/checks_sim.mk
