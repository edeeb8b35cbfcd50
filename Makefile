# =============================================================================
# Makefile : lzs_decomp build, checks and hand-off
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/lzs_decomp.toml

export TMPDIR := /tmp

# A new checkout dates every file anew. Files whose content the build folder
# has seen get that date back, so a stage is redone only when the content of
# one of its inputs changed.
ifeq ($(MAKELEVEL),0)
CONTENT_DATES := $(shell $(PYTHON) scripts/content_dates.py build/content_dates.json 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error $(CONTENT_DATES))
endif
endif

.PHONY: all ci model cases cases-check model-test unit \
        signoff-function signoff help

all: ci

help:
	@echo "make ci          checks that CI runs on every landing"
	@echo "make model       protocol models (rumur), outside CI"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make unit        unit benches of the RTL"
	@echo "make bench-long  the top-level bench's million-byte match"
	@echo "make place       flow through detailed placement"
	@echo "make signoff     every stage to GDS and the whole sign-off (hours)"
	@echo "make proof-mutant18  proof that mutant 18 is output-equivalent (25 min)"
	@echo "make proof-mutant20  proof that mutant 20 of the stateless revision is output-equivalent (6 min)"

# -----------------------------------------------------------------------------
# CI: every step runs, and the run fails if any step failed
# -----------------------------------------------------------------------------

CI_STEPS ?= model unit bench-long eco function eco-function flow early floorplan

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

# Both revisions to GDS, their hand-off views and own checks, and the whole
# sign-off of each in both modes. Hours; outside CI. SIGNOFF_ARGS adds
# options to both sign-off runs (--record, --release).
signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff.sh

# -----------------------------------------------------------------------------
# Proof of a surviving mutant
# -----------------------------------------------------------------------------

# About 25 minutes on one thread, so it stays out of CI.
PROOF_BUILD ?= build/proofs

.PHONY: proof-mutant18 proof-mutant20

proof-mutant18:
	bash tests/proofs/mutant18/prove.sh $(PROOF_BUILD)/mutant18

# Mutant 20 of the stateless revision, on the patched RTL
proof-mutant20: eco-rtl
	bash tests/proofs/mutant20/prove.sh $(PROOF_BUILD)/mutant20 $(ECO_RTL)

include flow/flow.mk
include eco/eco.mk
include tb/bench.mk
-include model/protocol/protocol.mk
-include tests/unit/unit.mk
-include scripts/checks.mk
