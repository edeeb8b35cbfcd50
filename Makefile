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
	@echo "make place       flow through detailed placement"
	@echo "make signoff     every stage to GDS and the whole sign-off (hours)"
	@echo "make proof-mutant18  proof that mutant 18 is output-equivalent (25 min)"
	@echo "make proof-mutant20  proof that mutant 20 of the stateless revision is output-equivalent (6 min)"
	@echo "make bench-misses    bench runs that fail on the frozen RTL (listed misses)"

# -----------------------------------------------------------------------------
# CI: every step runs, and the run fails if any step failed
# -----------------------------------------------------------------------------

CI_STEPS ?= model unit eco function eco-function flow early floorplan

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

# -----------------------------------------------------------------------------
# Bench runs that fail on the frozen RTL
# -----------------------------------------------------------------------------

# Listed in signoff/pending. The target fails while the miss stands.
MISS_BUILD := build/bench_misses
MISS_RUNS  := +test=decode_count
MISS_SIM   := sim/fakeregfile_128x64.v sim/fakeram7_256x256.v sim/ICGx1_ASAP7_75t_R.v

.PHONY: bench-misses

$(MISS_BUILD)/obj/bench: $(wildcard rtl/*.v tb/*.sv tb/*.svh) $(MISS_SIM)
	rm -rf $(MISS_BUILD)
	mkdir -p $(MISS_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module lzs_decomp_tb -o bench -Mdir $(MISS_BUILD)/obj -Itb $(MISS_SIM) $(sort $(wildcard rtl/*.v)) \
	  tb/lzs_tb_pkg.sv tb/lzs_decomp_tb.sv > $(MISS_BUILD)/build.log 2>&1 || { tail -20 $(MISS_BUILD)/build.log; exit 1; }

bench-misses: $(MISS_BUILD)/obj/bench
	printf '%s\n' '$(MISS_RUNS)' | tr '|' '\n' | sed 's|^ *|$< |' > $(MISS_BUILD)/runs.txt
	bash eco/bench_runs.sh $(MISS_BUILD)/runs.txt

include flow/flow.mk
include eco/eco.mk
-include model/protocol/protocol.mk
-include tests/unit/unit.mk
-include scripts/checks.mk
