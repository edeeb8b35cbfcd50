# =============================================================================
# eco.mk : patched RTL of the stateless revision
# =============================================================================

ECO_BUILD   ?= build/eco
ECO_PATCH   ?= eco/stateless.patch
ECO_RTL     := $(ECO_BUILD)/rtl
ECO_VERILOG := $(addprefix $(ECO_RTL)/,$(notdir $(sort $(wildcard rtl/*.v))))

.PHONY: eco-rtl

eco-rtl: $(ECO_BUILD)/rtl.stamp

# The patch is tried on a fresh copy first and taken only if every hunk
# lands where it was written. A hunk that needs an offset or fuzz means
# that the frozen RTL has moved, so it fails as well.
$(ECO_BUILD)/rtl.stamp: $(wildcard rtl/*.v) $(ECO_PATCH)
	rm -rf $(ECO_RTL) $@
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	patch -p1 -d $(ECO_BUILD) --dry-run --batch --fuzz=0 < $(ECO_PATCH) > $(ECO_BUILD)/patch.txt \
	  || { cat $(ECO_BUILD)/patch.txt; rm -rf $(ECO_RTL); echo "eco: $(ECO_PATCH) does not apply to rtl/"; exit 1; }
	if grep -q '^Hunk' $(ECO_BUILD)/patch.txt; then \
	  cat $(ECO_BUILD)/patch.txt; rm -rf $(ECO_RTL); echo "eco: $(ECO_PATCH) applies only with offset or fuzz"; exit 1; \
	fi
	patch -p1 -d $(ECO_BUILD) --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# =============================================================================
# Bench of the stateless revision
# =============================================================================

# The base bench runs unchanged on the patched RTL for every run that leaves
# in_stateless low. The patched copy of the bench runs the rest, with the
# stateless revision's outcomes. ECO_BENCH_RTL=rtl with another ECO_BUILD
# builds both on the base RTL instead, where the stateless runs must fail.
ECO_TB          := $(ECO_BUILD)/tb
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_BENCH_TESTS := eco/lzs_decomp_eco_tests.svh
ECO_BENCH_RTL   ?= $(ECO_RTL)
ECO_BENCH_FILES  = $(addprefix $(ECO_BENCH_RTL)/,$(notdir $(wildcard rtl/*.v)))
ECO_BENCH_SIM   := sim/fakeregfile_128x64.v sim/fakeram7_256x256.v sim/ICGx1_ASAP7_75t_R.v
ECO_BENCH_VLT   := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique --top-module lzs_decomp_tb -o bench

ECO_BASE_RUNS  := +test=workload|+test=latency|+test=hazards|+test=random +seed=1|+test=random +seed=2| \
                  +test=reset_core|+test=reset_apb|+test=reset_both|+test=decode_count
ECO_BENCH_RUNS := +test=workload|+test=workload +stateless|+test=latency|+test=hazards| \
                  +test=random +seed=1|+test=random +seed=2|+test=framing|+test=apb| \
                  +test=reset_core|+test=reset_apb|+test=reset_both|+test=protocol| \
                  +test=stateless_offsets|+test=stateless_history|+test=stateless_commands| \
                  +test=stateless_random +seed=1|+test=stateless_random +seed=2|+test=decode_count

.PHONY: eco-tb eco-cases eco-cases-check eco-bench

eco-tb: $(ECO_BUILD)/tb.stamp

# Applied as the RTL patch is, with no offset or fuzz
$(ECO_BUILD)/tb.stamp: $(wildcard tb/*.sv tb/*.svh) $(ECO_BENCH_PATCH) $(ECO_BENCH_TESTS)
	rm -rf $(ECO_TB) $@
	mkdir -p $(ECO_BUILD)
	cp -r tb $(ECO_TB)
	patch -p1 -d $(ECO_BUILD) --dry-run --batch --fuzz=0 < $(ECO_BENCH_PATCH) > $(ECO_BUILD)/bench_patch.txt \
	  || { cat $(ECO_BUILD)/bench_patch.txt; rm -rf $(ECO_TB); echo "eco: $(ECO_BENCH_PATCH) does not apply to tb/"; exit 1; }
	if grep -q '^Hunk' $(ECO_BUILD)/bench_patch.txt; then \
	  cat $(ECO_BUILD)/bench_patch.txt; rm -rf $(ECO_TB); echo "eco: $(ECO_BENCH_PATCH) applies only with offset or fuzz"; exit 1; \
	fi
	patch -p1 -d $(ECO_BUILD) --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	cp $(ECO_BENCH_TESTS) $(ECO_TB)/
	touch $@

eco-cases:
	$(PYTHON) eco/gen_eco_cases.py

eco-cases-check:
	$(PYTHON) eco/gen_eco_cases.py --check

$(ECO_BUILD)/bench_base/obj/bench: $(ECO_BUILD)/rtl.stamp $(wildcard tb/*.sv tb/*.svh) $(ECO_BENCH_SIM)
	@rm -rf $(ECO_BUILD)/bench_base
	@mkdir -p $(ECO_BUILD)/bench_base
	@echo "eco-bench: building the base bench on $(ECO_BENCH_RTL)"
	@$(ECO_BENCH_VLT) -Mdir $(ECO_BUILD)/bench_base/obj -Itb $(ECO_BENCH_SIM) $(ECO_BENCH_FILES) \
	  tb/lzs_tb_pkg.sv tb/lzs_decomp_tb.sv > $(ECO_BUILD)/bench_base/build.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/bench_base/build.log; echo "eco-bench: FAIL build of the base bench"; exit 1; }

$(ECO_BUILD)/bench_eco/obj/bench: $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/tb.stamp $(ECO_BENCH_SIM)
	@rm -rf $(ECO_BUILD)/bench_eco
	@mkdir -p $(ECO_BUILD)/bench_eco
	@echo "eco-bench: building the stateless revision's bench on $(ECO_BENCH_RTL)"
	@$(ECO_BENCH_VLT) -Mdir $(ECO_BUILD)/bench_eco/obj -I$(ECO_TB) $(ECO_BENCH_SIM) $(ECO_BENCH_FILES) \
	  $(ECO_TB)/lzs_tb_pkg.sv $(ECO_TB)/lzs_decomp_tb.sv > $(ECO_BUILD)/bench_eco/build.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/bench_eco/build.log; echo "eco-bench: FAIL build of the stateless revision's bench"; exit 1; }

eco-bench: eco-cases-check $(ECO_BUILD)/bench_base/obj/bench $(ECO_BUILD)/bench_eco/obj/bench
	@printf '%s\n' '$(ECO_BASE_RUNS)' | tr '|' '\n' | sed 's|^ *|$(ECO_BUILD)/bench_base/obj/bench |' > $(ECO_BUILD)/runs.txt
	@printf '%s\n' '$(ECO_BENCH_RUNS)' | tr '|' '\n' | sed 's|^ *|$(ECO_BUILD)/bench_eco/obj/bench |' >> $(ECO_BUILD)/runs.txt
	@bash eco/bench_runs.sh $(ECO_BUILD)/runs.txt

# =============================================================================
# Design description of the stateless revision
# =============================================================================

# signoff/lzs_decomp_eco.toml reads build/eco/design.json, so the sign-off of
# the stateless revision needs the default ECO_BUILD.
.PHONY: eco-design

eco-design: $(ECO_BUILD)/design.json

$(ECO_BUILD)/design.json: design.json eco/design_json.py $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/tb.stamp
	$(PYTHON) eco/design_json.py --build $(ECO_BUILD) --out $@

# =============================================================================
# Layout of the stateless revision on the routed base
# =============================================================================

# eco-synth synthesizes the patched RTL by the flow's own rule, in a folder
# of its own. The layout edit starts from the base's routed database and its
# synthesized netlist, which name the same cells.
ECO_LAYOUT_BUILD   ?= build/eco_layout
ECO_LAYOUT_START   ?= $(FLOW_BUILD)/6_final.odb
ECO_LAYOUT_NETLIST ?= $(FLOW_BUILD)/1_synth.v
ECO_LAYOUT_SPEF    ?= $(wildcard $(FLOW_BUILD)/eco.spef)
ECO_LAYOUT_THREADS ?= 4
# The detailed route holds about 24 GB and runs alone, as the base's does
ECO_ROUTE_THREADS  ?= 12
ECO_LAYOUT_REPAIR  ?= 1
ECO_LAYOUT_SYNTH   := $(ECO_LAYOUT_BUILD)/synth
ECO_LAYOUT_TOOL    := FLOW_BUILD=$(ECO_LAYOUT_BUILD) \
                      openroad -exit -no_init -no_splash -threads $(ECO_LAYOUT_THREADS)

.PHONY: eco-synth eco-edits eco-layout

eco-synth: $(ECO_LAYOUT_BUILD)/1_synth.v

$(ECO_LAYOUT_BUILD)/1_synth.v: $(ECO_BUILD)/rtl.stamp flow/config.mk flow/synth.tcl constraints/func.sdc
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_LAYOUT_SYNTH) \
	  FLOW_THREADS=$(ECO_LAYOUT_THREADS) FLOW_VERILOG="$(ECO_VERILOG)"
	cp $(ECO_LAYOUT_SYNTH)/1_synth.v $@

# eco/rectify.py finds the base nets that the change needs, maps the patch
# logic onto them and proves the edited modules equal to the patched RTL,
# register by register. It fails on any point it cannot prove.
eco-edits: $(ECO_LAYOUT_BUILD)/edits.tcl

$(ECO_LAYOUT_BUILD)/edits.tcl: $(ECO_BUILD)/rtl.stamp $(ECO_LAYOUT_NETLIST) eco/rectify.py
	mkdir -p $(ECO_LAYOUT_BUILD)/reports
	$(PYTHON) eco/rectify.py --base $(ECO_LAYOUT_NETLIST) --rtl $(ECO_RTL) --edits $@ \
	  --report $(ECO_LAYOUT_BUILD)/reports/eco_layout_netlist.rpt --work $(ECO_LAYOUT_BUILD)/netlist

$(ECO_LAYOUT_BUILD)/edit.odb: $(ECO_LAYOUT_BUILD)/edits.tcl $(ECO_LAYOUT_START) eco/layout.tcl signoff/lzs_decomp_eco.toml \
                                $(FLOW_COMMON)
	ECO_LAYOUT_START=$(ECO_LAYOUT_START) ECO_LAYOUT_EDITS=$(ECO_LAYOUT_BUILD)/edits.tcl \
	  ECO_LAYOUT_REPAIR=$(ECO_LAYOUT_REPAIR) $(if $(ECO_LAYOUT_SPEF),ECO_LAYOUT_SPEF=$(ECO_LAYOUT_SPEF)) \
	  $(ECO_LAYOUT_TOOL) -log $(ECO_LAYOUT_BUILD)/layout.log eco/layout.tcl > $(ECO_LAYOUT_BUILD)/layout.out

# The route stage writes its database whatever markers the router leaves;
# the finish stage reroutes around them (eco/route_fix.tcl, one OpenROAD
# session a start, at most ECO_FIX_STARTS starts), and fails on any that
# stands.
$(ECO_LAYOUT_BUILD)/route.odb: $(ECO_LAYOUT_BUILD)/edit.odb eco/route.tcl flow/worker_boundary.tcl $(FLOW_COMMON)
	FLOW_BUILD=$(ECO_LAYOUT_BUILD) \
	  openroad -exit -no_init -no_splash -threads $(ECO_ROUTE_THREADS) -log $(ECO_LAYOUT_BUILD)/route.log eco/route.tcl

ECO_FIX_STARTS ?= 10

$(ECO_LAYOUT_BUILD)/6_final.odb: $(ECO_LAYOUT_BUILD)/route.odb eco/route_fix.tcl eco/route_finish.tcl flow/worker_boundary.tcl \
                                 eco/route_repair.tcl $(FLOW_COMMON)
	rm -f $(ECO_LAYOUT_BUILD)/route_fix_state.tcl $(ECO_LAYOUT_BUILD)/route_fix.odb $(ECO_LAYOUT_BUILD)/route_fix_*.log
	start=1; while :; do \
	  if [ $$start -gt $(ECO_FIX_STARTS) ]; then \
	    echo "route fix: not ended after $(ECO_FIX_STARTS) starts" >&2; exit 1; fi; \
	  code=0; \
	  FLOW_BUILD=$(ECO_LAYOUT_BUILD) openroad -exit -no_init -no_splash -threads $(ECO_ROUTE_THREADS) \
	    -log $(ECO_LAYOUT_BUILD)/route_fix_$$start.log eco/route_fix.tcl || code=$$?; \
	  if [ $$code -eq 0 ]; then break; fi; \
	  if [ $$code -ne 3 ]; then echo "route fix: start $$start failed (exit $$code)" >&2; exit 1; fi; \
	  start=$$((start + 1)); \
	done
	ECO_LAYOUT_START=$(ECO_LAYOUT_START) FLOW_BUILD=$(ECO_LAYOUT_BUILD) \
	  openroad -exit -no_init -no_splash -threads $(ECO_ROUTE_THREADS) -log $(ECO_LAYOUT_BUILD)/route_finish.log eco/route_finish.tcl

# Streamed as the flow streams the base, from a DEF in the ORFS results
ECO_LAYOUT_ORFS    := $(abspath $(ECO_LAYOUT_BUILD))/orfs
ECO_LAYOUT_RESULTS := $(ECO_LAYOUT_ORFS)/results/asap7/lzs_decomp/base

# The ORFS work folder has no synthesis run behind it, so its log and report
# folders are made here; the merge's log goes through tee and fails without.
$(ECO_LAYOUT_BUILD)/6_final.gds: $(ECO_LAYOUT_BUILD)/6_final.odb flow/config.mk
	mkdir -p $(ECO_LAYOUT_RESULTS) $(subst /results/,/logs/,$(ECO_LAYOUT_RESULTS)) \
	  $(subst /results/,/reports/,$(ECO_LAYOUT_RESULTS)) $(subst /results/,/objects/,$(ECO_LAYOUT_RESULTS))
	cp $(ECO_LAYOUT_BUILD)/6_final.def $(ECO_LAYOUT_RESULTS)/6_final.def
	rm -f $(ECO_LAYOUT_RESULTS)/6_final.gds
	TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_LAYOUT_ORFS) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" do-gds
	cp $(ECO_LAYOUT_RESULTS)/6_final.gds $@

eco-layout: $(ECO_LAYOUT_BUILD)/6_final.gds

# The route repair's reading of the router's marker report, on a report in
# its form and on two bad ones (tests/cases/route_repair)
.PHONY: eco-route-repair-selftest
eco-route-repair-selftest:
	openroad -exit -no_init -no_splash eco/route_repair_selftest.tcl

# =============================================================================
# Hand-off views and own checks of the stateless revision
# =============================================================================

# The base's rules, run on the files of the ECO layout folder. The views'
# netlist is copied to that folder as well, never over the base's.
ECO_LAYOUT_CHECKS := $(ECO_LAYOUT_BUILD)/checks
ECO_LAYOUT_VIEWS  := SHELL=$(SHELL) FLOW_BUILD=$(ECO_LAYOUT_BUILD) \
                     VIEWS_DB=$(ECO_LAYOUT_BUILD)/6_final.odb \
                     VIEWS_GDS=$(ECO_LAYOUT_BUILD)/6_final.gds \
                     VIEWS_DIR=$(ECO_LAYOUT_BUILD)/views \
                     VIEWS_NETLIST=$(ECO_LAYOUT_BUILD)/6_final.v \
                     VIEWS_PORTS=$(ECO_LAYOUT_BUILD)/1_synth.v

.PHONY: eco-views eco-scan-shift eco-reset-sim eco-reset-sim-netlist eco-metrics eco-regions eco-scan-skew

# The views are made by views.mk alone. With the whole Makefile the sub-make
# would look at the layout's parents again, which a -o given here does not
# reach, and could start the base's flow.
eco-views: $(ECO_LAYOUT_BUILD)/6_final.odb $(ECO_LAYOUT_BUILD)/6_final.gds $(ECO_LAYOUT_BUILD)/1_synth.v
	$(MAKE) --no-print-directory -f flow/views.mk views $(ECO_LAYOUT_VIEWS)

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_LAYOUT_BUILD)/6_final.v \
	  SCAN_BUILD=$(ECO_LAYOUT_CHECKS)/scan_shift

eco-reset-sim: $(ECO_BUILD)/rtl.stamp
	$(MAKE) --no-print-directory reset-sim RESET_RTL="$(ECO_VERILOG)" \
	  RESET_BUILD=$(ECO_LAYOUT_CHECKS)/reset_sim

eco-reset-sim-netlist:
	$(MAKE) --no-print-directory reset-sim-netlist RESET_NETLIST=$(ECO_LAYOUT_BUILD)/6_final.v \
	  RESET_NETLIST_BUILD=$(ECO_LAYOUT_CHECKS)/reset_sim_netlist

eco-metrics:
	$(MAKE) --no-print-directory metrics METRICS_DB=$(ECO_LAYOUT_BUILD)/6_final.odb \
	  METRICS_DIR=$(ECO_LAYOUT_BUILD)/metrics METRICS_SPEF_DIR=$(ECO_LAYOUT_BUILD)/views

eco-regions:
	$(MAKE) --no-print-directory regions METRICS_DB=$(ECO_LAYOUT_BUILD)/6_final.odb \
	  METRICS_DIR=$(ECO_LAYOUT_BUILD)/metrics

eco-scan-skew:
	$(MAKE) --no-print-directory scan-skew METRICS_DB=$(ECO_LAYOUT_BUILD)/6_final.odb \
	  METRICS_DIR=$(ECO_LAYOUT_BUILD)/metrics METRICS_SPEF_DIR=$(ECO_LAYOUT_BUILD)/views
