# =============================================================================
# Makefile : lzs_decomp build, checks and hand-off
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/lzs_decomp.toml

export TMPDIR := /tmp

.PHONY: all ci model cases cases-check model-test unit \
        signoff-function signoff help

all: ci

help:
	@echo "make ci          checks that CI runs on every landing"
	@echo "make model       protocol models (rumur), outside CI"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make unit        unit benches of the RTL"
	@echo "make place       flow through detailed placement"
	@echo "make signoff     every stage to GDS and the whole sign-off (hours)"

# -----------------------------------------------------------------------------
# CI: every step runs, and the run fails if any step failed
# -----------------------------------------------------------------------------

CI_STEPS ?= model unit eco function flow early floorplan

ci:
	bash scripts/ci.sh $(CI_STEPS)

# -----------------------------------------------------------------------------
# Reference model and test cases
# -----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# -----------------------------------------------------------------------------
# Sign-off command, function groups
# -----------------------------------------------------------------------------

signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

# Every stage to GDS, the hand-off views, the own checks and the whole
# sign-off in both modes. Hours; outside CI.
signoff:
	bash scripts/signoff.sh

include flow/flow.mk
include eco/eco.mk
-include model/protocol/protocol.mk
-include tests/unit/unit.mk
-include scripts/checks.mk
