# =============================================================================
# checks.mk : scan shift and reset simulations, with their self-tests
# =============================================================================

CHECKS_BUILD := build/checks
CHECKS_SIM   := sim/ICGx1_ASAP7_75t_R.v sim/ICGx2_ASAP7_75t_L.v sim/ICGx4_ASAP7_75t_L.v \
                $(foreach size,1 2 3 4,sim/ICGx$(size)_ASAP7_75t_SL.v) sim/fakeram7_256x256.v sim/fakeregfile_128x64.v

.PHONY: scan-netlist scan-shift scan-shift-selftest reset-sim reset-sim-selftest reset-sim-netlist \
        reset-sim-netlist-selftest

# -----------------------------------------------------------------------------
# Cell models from the kit's Liberty
# -----------------------------------------------------------------------------

# Yosys leaves out the clock gate, whose model comes from sim/. Physical-only
# cells (taps, fill) get empty modules from scan_chains.py.
CHECKS_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_LIBERTY := $(foreach vt,LVT SLVT, \
                    $(CHECKS_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(CHECKS_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(CHECKS_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(CHECKS_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(CHECKS_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                  $(CHECKS_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
CHECKS_CELLS   := $(CHECKS_BUILD)/cells/cells.v

$(CHECKS_CELLS): scripts/checks.mk
	@command -v yosys > /dev/null || { echo "cell models: FAIL yosys not found"; exit 1; }
	@for lib in $(CHECKS_LIBERTY); do \
	  test -f $$lib || { echo "cell models: FAIL $$lib not found"; exit 1; }; \
	done
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/yosys.log \
	  -p "$(foreach lib,$(CHECKS_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	mv $@.new $@

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

# A netlist before routing can be written from a database:
#   make scan-netlist SCAN_DB=build/flow/place.odb
#   make scan-shift SCAN_NETLIST=build/checks/place.v
SCAN_NETLIST   ?= build/flow/6_final.v
SCAN_DB        ?= build/flow/place.odb
SCAN_BUILD     ?= $(CHECKS_BUILD)/scan_shift
SCAN_CLOCKS    := clk,clk,clk,clk,clk,clk,clk,pclk
SCAN_UNSCANNED := u_core_reset/,u_apb_reset/,u_core_reset_pclk/
SCAN_MODELS    := $(CHECKS_CELLS) $(CHECKS_SIM)
SCAN_VERILATOR := verilator --binary --timing -j 2 --x-initial unique -Wno-fatal -Wno-lint -Wno-style
SCAN_TIMEOUT   := 3600

# Verilator has no X, so the model runs from two start states (all ones, and
# random with its own pattern). A bit that depended on the start would then
# differ from the expected stream in at least one run.
SCAN_RUNS := +verilator+rand+reset+1|+verilator+rand+reset+2 +verilator+seed+11 +seed=977

scan-netlist:
	@test -f $(SCAN_DB) || { echo "scan-netlist: FAIL $(SCAN_DB) not found"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)
	CHECKS_DB=$(SCAN_DB) CHECKS_NETLIST=$(CHECKS_BUILD)/$(basename $(notdir $(SCAN_DB))).v \
	  openroad -exit -no_init -no_splash -threads 2 -log $(CHECKS_BUILD)/scan_netlist.log \
	  scripts/write_netlist.tcl

scan-shift: $(CHECKS_CELLS)
	@for tool in python3 verilator timeout; do \
	  command -v $$tool > /dev/null || { echo "scan-shift: FAIL $$tool not found"; exit 1; }; \
	done
	@for file in $(SCAN_NETLIST) $(SCAN_MODELS) tests/checks/scan_shift_tb.sv; do \
	  test -f $$file || { echo "scan-shift: FAIL $$file not found"; exit 1; }; \
	done
	@rm -rf $(SCAN_BUILD)
	@mkdir -p $(SCAN_BUILD)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --models $(SCAN_MODELS) \
	  --chain-clocks $(SCAN_CLOCKS) --unscanned $(SCAN_UNSCANNED) \
	  --include $(SCAN_BUILD)/chains.svh --stubs $(SCAN_BUILD)/stubs.v --report $(SCAN_BUILD)/chains.rpt
	timeout $(SCAN_TIMEOUT) $(SCAN_VERILATOR) --top-module scan_shift_tb -Mdir $(SCAN_BUILD)/obj \
	  -I$(SCAN_BUILD) tests/checks/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_BUILD)/stubs.v \
	  > $(SCAN_BUILD)/build.log 2>&1 || { tail -20 $(SCAN_BUILD)/build.log; echo "scan-shift: FAIL build"; exit 1; }
	@grep -h 'Walltime' $(SCAN_BUILD)/build.log
	@printf '%s\n' '$(SCAN_RUNS)' | tr '|' '\n' | while read -r args; do \
	  echo "run $$args"; \
	  timeout 600 $(SCAN_BUILD)/obj/Vscan_shift_tb $$args > $(SCAN_BUILD)/run.log 2>&1; \
	  status=$$?; \
	  grep -v '^- ' $(SCAN_BUILD)/run.log | tee -a $(SCAN_BUILD)/runs.rpt; \
	  if [ $$status -ne 0 ] || ! grep -q '^scan shift: PASS' $(SCAN_BUILD)/run.log; then \
	    echo "scan-shift: FAIL with $$args (exit $$status)"; exit 1; \
	  fi; \
	done
	@echo "scan-shift: PASS, $(SCAN_NETLIST)"

# Five broken copies: an open SI pin, two chain links swapped across the
# clocks, a spare flop put on a chain and a spare flop whose SE is off its tie
# net must fail the trace, and a flop whose SE is tied low must fail the
# simulation.
SCAN_SELFTEST := $(CHECKS_BUILD)/scan_selftest

scan-shift-selftest: $(CHECKS_CELLS)
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-selftest: FAIL $(SCAN_NETLIST) not found"; exit 1; }
	@mkdir -p $(SCAN_SELFTEST)
	@for fault in open-si swap-links tie-se spare-chain spare-se; do \
	  python3 scripts/scan_break.py $(SCAN_NETLIST) $(SCAN_SELFTEST)/$$fault.v \
	    --models $(SCAN_MODELS) --fault $$fault || exit 1; \
	  if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_SELFTEST)/$$fault.v \
	    SCAN_BUILD=$(SCAN_SELFTEST)/$$fault > $(SCAN_SELFTEST)/$$fault.log 2>&1; then \
	    echo "scan-shift-selftest: FAIL scan-shift passed with $$fault"; exit 1; \
	  fi; \
	  case $$fault in \
	    open-si)     expected="FAIL chain 3: .* reaches neither a scan flop's SI nor scan_out\[3\]" ;; \
	    swap-links)  expected="FAIL chain 0: mixes clocks" ;; \
	    tie-se)      expected="^5 .* FAIL$$" ;; \
	    spare-chain) expected="FAIL chain 2: spare spare_g[0-9]+_flop0 is on the chain" ;; \
	    spare-se)    expected="FAIL spares: spare_g[0-9]+_flop0/SE is on scan_en, not on spare_g[0-9]+_lo" ;; \
	  esac; \
	  grep -E "$$expected" $(SCAN_SELFTEST)/$$fault.log \
	    || { echo "scan-shift-selftest: FAIL $$fault failed without the expected message"; exit 1; }; \
	done
	@echo "scan-shift-selftest: PASS, scan-shift failed on every broken copy"

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------

# reset-sim runs the bench on the RTL, reset-sim-netlist on a flat netlist
# with the cell models of scan shift. The bench reads nothing but the ports,
# so both runs judge the same outputs: low from the fall of each reset and at
# every edge while it is low, known after the release, and the handshakes
# ready again. In the netlist every flop and latch of the cells starts at X,
# scan flops and clock gates are held in functional use by scan_mode and
# scan_en at 0, and spares take their tie cells' values. Unit boundaries and
# internal nets are not checked in either run.
RESET_RTL           ?= $(sort $(wildcard rtl/*.v))
RESET_BUILD         ?= $(CHECKS_BUILD)/reset_sim
RESET_NETLIST       ?= build/flow/6_final.v
RESET_NETLIST_BUILD ?= $(CHECKS_BUILD)/reset_sim_netlist
RESET_CASES         := core apb both
RESET_PHASES        := 1.7 4.3

# Build and run every case, in the folder $(1) from the sources $(2); the
# step is named $(3). A failing case is reported and the others still run.
define reset_sim_run
	@for file in $(2) tests/checks/reset_sim_tb.v; do \
	  test -f $$file || { echo "$(3): FAIL $$file not found"; exit 1; }; \
	done
	timeout 1800 iverilog -g2005 -o $(1)/reset_sim.vvp -s reset_sim_tb \
	  tests/checks/reset_sim_tb.v $(2) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "$(3): FAIL build"; exit 1; }
	@failed=""; \
	for reset in $(RESET_CASES); do \
	  for phase in $(RESET_PHASES); do \
	    log=$(1)/$$reset-$$phase.log; \
	    timeout 600 vvp -n $(1)/reset_sim.vvp +reset=$$reset +pclk_phase=$$phase > $$log 2>&1; \
	    status=$$?; \
	    grep '^reset sim' $$log | sed "s/^reset sim: $$reset:/reset sim: $$reset, pclk phase $$phase ns:/"; \
	    if [ $$status -ne 0 ] || ! grep -q "^reset sim: $$reset: PASS" $$log; then \
	      echo "$(3): FAIL $$reset reset, pclk phase $$phase ns (exit $$status)"; \
	      failed="$$failed $$reset/$$phase"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "$(3): FAIL in$$failed"; exit 1; fi
endef

reset-sim:
	@for tool in iverilog vvp timeout; do \
	  command -v $$tool > /dev/null || { echo "reset-sim: FAIL $$tool not found"; exit 1; }; \
	done
	@rm -rf $(RESET_BUILD)
	@mkdir -p $(RESET_BUILD)
	$(call reset_sim_run,$(RESET_BUILD),$(RESET_RTL) $(CHECKS_SIM),reset-sim)
	@echo "reset-sim: PASS, RTL"

# Cells with no pins and no model (taps and fill, in a netlist written
# straight from a database) get empty modules. Any other cell without a
# model stops the build.
reset-sim-netlist: $(CHECKS_CELLS)
	@for tool in iverilog vvp timeout; do \
	  command -v $$tool > /dev/null || { echo "reset-sim-netlist: FAIL $$tool not found"; exit 1; }; \
	done
	@test -f $(RESET_NETLIST) || { echo "reset-sim-netlist: FAIL $(RESET_NETLIST) not found"; exit 1; }
	@rm -rf $(RESET_NETLIST_BUILD)
	@mkdir -p $(RESET_NETLIST_BUILD)
	@awk '$$NF == "();" { print $$1 }' $(RESET_NETLIST) | sort -u | while read -r master; do \
	  grep -qE "^module $$master *[(;]" $(CHECKS_CELLS) $(CHECKS_SIM) || printf 'module %s;\nendmodule\n' $$master; \
	done > $(RESET_NETLIST_BUILD)/stubs.v
	$(call reset_sim_run,$(RESET_NETLIST_BUILD),$(RESET_NETLIST) $(CHECKS_CELLS) $(CHECKS_SIM) \
	  $(RESET_NETLIST_BUILD)/stubs.v,reset-sim-netlist)
	@echo "reset-sim-netlist: PASS, $(RESET_NETLIST)"

# Copies of two units, each with one control flop's reset removed
RESET_SELFTEST := $(CHECKS_BUILD)/reset_selftest

reset-sim-selftest:
	@mkdir -p $(RESET_SELFTEST)
	@for fault in apb_regs:apb_pslverr egress_merge:out_sop; do \
	  unit=$${fault%%:*}; \
	  flop=$${fault##*:}; \
	  mkdir -p $(RESET_SELFTEST)/$$flop; \
	  sed "/^ *$$flop *<= 1'b0;/d" rtl/$$unit.v > $(RESET_SELFTEST)/$$flop/$$unit.v; \
	  if cmp -s rtl/$$unit.v $(RESET_SELFTEST)/$$flop/$$unit.v; then \
	    echo "reset-sim-selftest: FAIL no reset of $$flop found in rtl/$$unit.v"; exit 1; \
	  fi; \
	  others=$$(printf '%s\n' $(RESET_RTL) | grep -vx "rtl/$$unit.v" | tr '\n' ' '); \
	  if $(MAKE) --no-print-directory reset-sim RESET_BUILD=$(RESET_SELFTEST)/$$flop/build \
	    RESET_RTL="$$others $(RESET_SELFTEST)/$$flop/$$unit.v" \
	    > $(RESET_SELFTEST)/$$flop.log 2>&1; then \
	    echo "reset-sim-selftest: FAIL reset-sim passed without the reset of $$flop"; exit 1; \
	  fi; \
	  grep -E "$$flop is x" $(RESET_SELFTEST)/$$flop.log | head -3; \
	  grep -qE "$$flop is x" $(RESET_SELFTEST)/$$flop.log \
	    || { echo "reset-sim-selftest: FAIL $$flop failed without the expected message"; exit 1; }; \
	done
	@echo "reset-sim-selftest: PASS, reset-sim failed on both broken units"

# Two broken copies of a netlist, each with one pin of a reset flop tied high.
# The egress unit's tree flop then never resets, so egress outputs must be
# unknown after the release. The APB synchronizer's second stage then falls
# one pclk edge late, so apb_pready must be high right after the fall.
RESET_NETLIST_SELFTEST := $(CHECKS_BUILD)/reset_netlist_selftest

reset-sim-netlist-selftest: $(CHECKS_CELLS)
	@test -f $(RESET_NETLIST) || { echo "reset-sim-netlist-selftest: FAIL $(RESET_NETLIST) not found"; exit 1; }
	@mkdir -p $(RESET_NETLIST_SELFTEST)
	@for fault in egress_rst_n_reg:D u_apb_reset/second_stage_reg:RESETN; do \
	  instance=$${fault%%:*}; \
	  pin=$${fault##*:}; \
	  name=$$(echo $$instance | tr / _)_$$pin; \
	  awk -v instance="$$instance" -v pin="$$pin" -v tie="1'b1" ' \
	    $$2 == instance || $$2 == "\\" instance { inside = 1 } \
	    inside && sub("\\." pin "\\([^)]*\\)", "." pin "(" tie ")") { count++ } \
	    inside && /;$$/ { inside = 0 } \
	    { print } \
	    END { exit count == 1 ? 0 : 1 }' $(RESET_NETLIST) > $(RESET_NETLIST_SELFTEST)/$$name.v \
	    || { echo "reset-sim-netlist-selftest: FAIL no single $$pin pin of $$instance in $(RESET_NETLIST)"; exit 1; }; \
	  if $(MAKE) --no-print-directory reset-sim-netlist RESET_NETLIST=$(RESET_NETLIST_SELFTEST)/$$name.v \
	    RESET_NETLIST_BUILD=$(RESET_NETLIST_SELFTEST)/$$name > $(RESET_NETLIST_SELFTEST)/$$name.log 2>&1; then \
	    echo "reset-sim-netlist-selftest: FAIL reset-sim-netlist passed with $$instance/$$pin tied high"; exit 1; \
	  fi; \
	  case $$name in \
	    egress_rst_n_reg_D)                 expected="out_(valid|sop|eop|error) is x" ;; \
	    u_apb_reset_second_stage_reg_RESETN) expected="apb_pready is not 0 1 ps after the fall" ;; \
	  esac; \
	  grep -E "$$expected" $(RESET_NETLIST_SELFTEST)/$$name.log | head -3; \
	  grep -qE "$$expected" $(RESET_NETLIST_SELFTEST)/$$name.log \
	    || { echo "reset-sim-netlist-selftest: FAIL $$instance/$$pin failed without the expected message"; exit 1; }; \
	done
	@echo "reset-sim-netlist-selftest: PASS, reset-sim-netlist failed on both broken copies"

# -----------------------------------------------------------------------------
# Pin order and cell counts of a database
# -----------------------------------------------------------------------------

# The committed pin order is regenerated and compared below its first line,
# which names the database, so that any path to the same layout passes.
PIN_ORDER_DB    ?= $(FLOW_BUILD)/6_final.odb
PIN_ORDER_DOC   ?= doc/pin_order.rst
PIN_ORDER_BUILD ?= $(CHECKS_BUILD)/pin_order
PIN_ORDER_MARK  := .. Generated by scripts/pin_order.tcl
CHECKS_OPENROAD := openroad -exit -no_init -no_splash -threads 2

.PHONY: pin-order pin-order-check pin-order-selftest unit-cells

pin-order:
	@test -f $(PIN_ORDER_DB) || { echo "pin-order: FAIL $(PIN_ORDER_DB) not found"; exit 1; }
	@mkdir -p $(PIN_ORDER_BUILD)
	PIN_ORDER_DB=$(PIN_ORDER_DB) PIN_ORDER_FILE=$(PIN_ORDER_DOC) \
	  $(CHECKS_OPENROAD) -log $(PIN_ORDER_BUILD)/pin_order.log scripts/pin_order.tcl

pin-order-check:
	@for file in $(PIN_ORDER_DB) $(PIN_ORDER_DOC); do \
	  test -f $$file || { echo "pin-order-check: FAIL $$file not found"; exit 1; }; \
	done
	@head -1 $(PIN_ORDER_DOC) | grep -qF '$(PIN_ORDER_MARK)' \
	  || { echo "pin-order-check: FAIL $(PIN_ORDER_DOC) does not begin with the generator's line"; exit 1; }
	@rm -f $(PIN_ORDER_BUILD)/pin_order.rst
	@mkdir -p $(PIN_ORDER_BUILD)
	PIN_ORDER_DB=$(PIN_ORDER_DB) PIN_ORDER_FILE=$(PIN_ORDER_BUILD)/pin_order.rst \
	  $(CHECKS_OPENROAD) -log $(PIN_ORDER_BUILD)/check.log scripts/pin_order.tcl > /dev/null \
	  || { tail -5 $(PIN_ORDER_BUILD)/check.log; echo "pin-order-check: FAIL scripts/pin_order.tcl"; exit 1; }
	@test -s $(PIN_ORDER_BUILD)/pin_order.rst || { echo "pin-order-check: FAIL nothing written"; exit 1; }
	@tail -n +2 $(PIN_ORDER_DOC) > $(PIN_ORDER_BUILD)/committed.body
	@tail -n +2 $(PIN_ORDER_BUILD)/pin_order.rst > $(PIN_ORDER_BUILD)/generated.body
	@if ! diff -u --label $(PIN_ORDER_DOC) --label $(PIN_ORDER_DB) $(PIN_ORDER_BUILD)/committed.body \
	    $(PIN_ORDER_BUILD)/generated.body > $(PIN_ORDER_BUILD)/pin_order.diff; then \
	  head -40 $(PIN_ORDER_BUILD)/pin_order.diff; \
	  echo "pin-order-check: FAIL $(PIN_ORDER_DOC) differs from the pins of $(PIN_ORDER_DB)"; exit 1; \
	fi
	@echo "pin-order-check: PASS, $(PIN_ORDER_DOC) matches $(PIN_ORDER_DB)"

# A copy of the committed table with in_valid moved one M4 track north must fail
PIN_ORDER_SELFTEST := $(CHECKS_BUILD)/pin_order_selftest

pin-order-selftest:
	@mkdir -p $(PIN_ORDER_SELFTEST)
	awk '$$3 == "``in_valid``" { y = $$7; sub(" " y " ", sprintf(" %.3f ", y + 0.048)) } { print }' \
	  $(PIN_ORDER_DOC) > $(PIN_ORDER_SELFTEST)/moved.rst
	@if cmp -s $(PIN_ORDER_DOC) $(PIN_ORDER_SELFTEST)/moved.rst; then \
	  echo "pin-order-selftest: FAIL no row of in_valid in $(PIN_ORDER_DOC)"; exit 1; fi
	@if $(MAKE) --no-print-directory pin-order-check PIN_ORDER_DOC=$(PIN_ORDER_SELFTEST)/moved.rst \
	    PIN_ORDER_BUILD=$(PIN_ORDER_SELFTEST)/build > $(PIN_ORDER_SELFTEST)/check.log 2>&1; then \
	  cat $(PIN_ORDER_SELFTEST)/check.log; echo "pin-order-selftest: FAIL the check passed a moved pin"; exit 1; fi
	@cat $(PIN_ORDER_SELFTEST)/check.log
	@grep -q '^-west .*``in_valid``' $(PIN_ORDER_SELFTEST)/check.log \
	  || { echo "pin-order-selftest: FAIL the check failed without showing in_valid"; exit 1; }
	@echo "pin-order-selftest: PASS, the check failed on the moved pin"

UNIT_CELLS_DB     ?= $(FLOW_BUILD)/6_final.odb
UNIT_CELLS_REPORT ?= $(CHECKS_BUILD)/unit_cells/$(basename $(notdir $(UNIT_CELLS_DB))).rpt

unit-cells:
	@test -f $(UNIT_CELLS_DB) || { echo "unit-cells: FAIL $(UNIT_CELLS_DB) not found"; exit 1; }
	@mkdir -p $(dir $(UNIT_CELLS_REPORT))
	UNIT_CELLS_DB=$(UNIT_CELLS_DB) UNIT_CELLS_REPORT=$(UNIT_CELLS_REPORT) \
	  $(CHECKS_OPENROAD) -log $(basename $(UNIT_CELLS_REPORT)).log scripts/unit_cells.tcl > /dev/null
	@cat $(UNIT_CELLS_REPORT)
