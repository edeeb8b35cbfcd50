# =============================================================================
# bench.mk : top-level bench runs outside the sign-off
# =============================================================================

# The sign-off's runs must stay short, so the million-byte match runs here,
# on the same bench, built as the sign-off builds it.
BENCH_LONG_BUILD ?= build/tb_long
BENCH_LONG_RTL   ?= rtl
BENCH_LONG_FILES  = $(addprefix $(BENCH_LONG_RTL)/,clock_gate.v bit_sync.v reset_sync.v history_bank.v \
                      context_bank.v bit_parser.v copy_engine.v lzs_engine.v ingress_dispatch.v \
                      swap_sequencer.v egress_merge.v core_regs.v apb_regs.v lzs_decomp.v)
BENCH_LONG_SIM   := sim/fakeregfile_128x64.v sim/fakeram7_256x256.v sim/ICGx1_ASAP7_75t_R.v
BENCH_LONG_VLT   := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
                    --x-initial unique --x-assign unique --top-module lzs_decomp_tb -o bench
BENCH_LONG_RUN   := +test=long_match +period_ns=1.111

.PHONY: bench-long

bench-long:
	@rm -rf $(BENCH_LONG_BUILD)
	@mkdir -p $(BENCH_LONG_BUILD)
	@$(BENCH_LONG_VLT) -Mdir $(BENCH_LONG_BUILD)/obj -Itb $(BENCH_LONG_SIM) $(BENCH_LONG_FILES) \
	  tb/lzs_tb_pkg.sv tb/lzs_decomp_tb.sv > $(BENCH_LONG_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BENCH_LONG_BUILD)/build.log; echo "bench-long: FAIL build"; exit 1; }
	@timeout 300 $(BENCH_LONG_BUILD)/obj/bench $(BENCH_LONG_RUN) < /dev/null > $(BENCH_LONG_BUILD)/run.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LONG_BUILD)/run.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $(BENCH_LONG_BUILD)/run.log; then \
	    echo "bench-long: pass  $(BENCH_LONG_RUN)"; \
	  else \
	    echo "bench-long: FAIL  $(BENCH_LONG_RUN) (exit $$code), $(BENCH_LONG_BUILD)/run.log:"; \
	    grep -E 'BENCH FAIL|%Error|Assertion' $(BENCH_LONG_BUILD)/run.log | head -n 8 | sed 's/^/    /'; \
	    exit 1; \
	  fi
