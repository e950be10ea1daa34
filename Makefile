# ----------------------------------------------------------------------
# Makefile
# Build, test and flow targets of Datolite-DSCD
# ----------------------------------------------------------------------
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
THREADS ?= 6

export THREADS

.PHONY: all cases check-cases test-model unit-rate-buffer ci ci-signoff ci-early-top clean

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
# Unit benches
# ----------------------------------------------------------------------
unit-rate-buffer:
	bash tests/unit/rate_buffer/run.sh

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

ci: test-model check-cases unit-rate-buffer
	$(MAKE) --no-print-directory --output-sync=target -j 3 THREADS=$(CI_THREADS) FLOW_THREADS=$(CI_THREADS) \
	  TOP_THREADS=2 FLOW_TIMING_DRIVEN=0 FLOW_REPAIR_TIMING=0 ci-signoff ci-flow ci-early ci-early-top

# ----------------------------------------------------------------------
# Hand-off views and sign-off (hours, outside CI)
# ----------------------------------------------------------------------
# Every check runs even when an earlier one fails, so that one run lists
# all the misses. Revision B's slice is built by its own make run
# (DSCD_REVISION=B), as one run builds one revision of the slice.
.PHONY: views views-b signoff
# The slice views take the final database only if it exists when make
# starts, so each revision's views follow its slice in a make run of
# their own.
views:
	$(MAKE) --no-print-directory final-slice
	$(MAKE) --no-print-directory views-slice final-top views-top views-top-modes
	$(MAKE) --no-print-directory views-b

views-b:
	$(MAKE) --no-print-directory DSCD_REVISION=B final-slice
	$(MAKE) --no-print-directory views-slice-b views-top-b

# flow/signoff_all.sh builds both revisions side by side and ends with
# one verdict line for each level and revision, one for the project's
# checks of each revision and one for the pin comparison.
signoff:
	MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" bash flow/signoff_all.sh

clean:
	rm -rf build/*

include flow/flow.mk
include flow/top.mk
include flow/top_b.mk
include flow/checks_phys.mk
include flow/checks_sim.mk
