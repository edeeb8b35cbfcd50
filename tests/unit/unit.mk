# =============================================================================
# unit.mk : unit benches of the RTL units
# =============================================================================

UNIT_BUILD := build/unit
UNIT_VLT   := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style
UNIT_SIM   := sim/fakeregfile_128x64.v sim/fakeram7_256x256.v sim/ICGx1_ASAP7_75t_R.v
UNIT_MEM   := rtl/history_bank.v rtl/context_bank.v rtl/clock_gate.v

# Bench name, its files, and the runs: "plusargs|plusargs|..."
UNIT_bit_parser_FILES      := rtl/bit_parser.v
UNIT_bit_parser_RUNS       := +seed=1|+seed=2|+seed=3
UNIT_copy_engine_FILES     := rtl/copy_engine.v $(UNIT_MEM) $(UNIT_SIM)
UNIT_copy_engine_RUNS      := +seed=1|+seed=2 +stall=50 +gap=50|+seed=3 +stall=80 +gap=25
UNIT_lzs_engine_FILES      := rtl/lzs_engine.v rtl/bit_parser.v rtl/copy_engine.v $(UNIT_MEM) $(UNIT_SIM)
UNIT_lzs_engine_RUNS       := +seed=1|+seed=2|+cases=corrupt|+cases=wrap|+cases=hazards
UNIT_swap_sequencer_FILES  := rtl/swap_sequencer.v $(UNIT_MEM) $(UNIT_SIM)
UNIT_swap_sequencer_RUNS   := +seed=1|+seed=2
UNIT_memory_models_FILES   := $(UNIT_MEM) $(UNIT_SIM)
UNIT_memory_models_RUNS    := +seed=1
UNIT_ingress_dispatch_FILES := rtl/ingress_dispatch.v
UNIT_ingress_dispatch_RUNS  := +test=latency|+test=framing|+test=commands|+test=drop|+test=random +seed=1|+test=random +seed=11 +contexts=5|+test=random +seed=21 +contexts=3
UNIT_egress_merge_FILES    := rtl/egress_merge.v
UNIT_egress_merge_RUNS     := +seed=1|+seed=2
UNIT_apb_regs_FILES        := rtl/apb_regs.v rtl/core_regs.v rtl/bit_sync.v rtl/reset_sync.v
UNIT_apb_regs_RUNS         := +verilator+rand+reset+2 +verilator+seed+1|+verilator+rand+reset+2 +verilator+seed+2

UNIT_BENCHES := bit_parser copy_engine lzs_engine swap_sequencer memory_models ingress_dispatch egress_merge apb_regs

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))

# Build one bench and run each of its runs; a run passes on BENCH PASS
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_BUILD)/$*
	@$(UNIT_VLT) --top-module $*_tb -Mdir $(UNIT_BUILD)/$*/obj \
	  tests/unit/$*_tb.sv $(UNIT_$*_FILES) > $(UNIT_BUILD)/$*/build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/$*/build.log; exit 1; }
	@printf '%s\n' '$(UNIT_$*_RUNS)' | tr '|' '\n' | while read -r args; do \
	  $(UNIT_BUILD)/$*/obj/V$*_tb $$args > $(UNIT_BUILD)/$*/run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(UNIT_BUILD)/$*/run.log && ! grep -q 'BENCH FAIL' $(UNIT_BUILD)/$*/run.log; then \
	    echo "unit: pass  $* $$args"; \
	  else \
	    echo "unit: FAIL  $* $$args"; tail -5 $(UNIT_BUILD)/$*/run.log; exit 1; \
	  fi; \
	done
