# ============================================================================
# report.mk : the project's own measurements and their self-tests
# ============================================================================

METRICS_DB        ?= $(FLOW_BUILD)/6_final.odb
METRICS_DIR       ?= build/metrics
METRICS_SPEF_DIR  ?=
METRICS_SDC_FUNC  ?= constraints/func.sdc
METRICS_SDC_SHIFT ?= constraints/shift.sdc
METRICS_CORNERS   := slow fast typical
METRICS_MODES     := func shift
METRICS_OPENROAD  := openroad -exit -no_init -no_splash -threads 2

# Limits
METRICS_UTILIZATION           ?= $(FLOW_UTILIZATION)
METRICS_UTILIZATION_TOLERANCE ?= $(FLOW_UTILIZATION_TOLERANCE)
METRICS_UTILIZATION_LIMIT     ?= 0.70
METRICS_SLVT_LIMIT            ?= 0.28
METRICS_INSERTION_LIMIT       ?= 350
METRICS_SKEW_LIMIT            ?= 80
METRICS_TYPICAL_SLEW          ?= 60
METRICS_REGION_LIMIT          ?= 0.70
METRICS_HOLD_FACTOR           ?= 2

# Self-test inputs: a legal placement, and a database with a clock tree
METRICS_SELFTEST_SOURCE ?= $(FLOW_BUILD)/place.odb
METRICS_CTS_DB          ?= $(FLOW_BUILD)/cts.odb
METRICS_SELFTEST        := $(METRICS_DIR)/selftest

export METRICS_SPEF_DIR METRICS_UTILIZATION METRICS_UTILIZATION_TOLERANCE \
       METRICS_UTILIZATION_LIMIT METRICS_SLVT_LIMIT METRICS_INSERTION_LIMIT \
       METRICS_SKEW_LIMIT METRICS_TYPICAL_SLEW METRICS_REGION_LIMIT METRICS_HOLD_FACTOR

.PHONY: metrics regions scan-skew metrics-selftest regions-selftest scan-skew-selftest

# ----------------------------------------------------------------------------
# Utilization, SLVT share, insertion delay, skew and clock slew
# ----------------------------------------------------------------------------

# Every session runs even when an earlier one fails, so that the report is
# complete; the target fails at the end if any did.
metrics:
	mkdir -p $(METRICS_DIR)
	rm -f $(METRICS_DIR)/metrics.rpt $(METRICS_DIR)/clock_*.rpt
	status=0; \
	METRICS_DB=$(METRICS_DB) METRICS_REPORT=$(METRICS_DIR)/metrics.rpt \
	  $(METRICS_OPENROAD) -log $(METRICS_DIR)/metrics.log scripts/check_metrics.tcl || status=1; \
	for corner in $(METRICS_CORNERS); do \
	  for mode in $(METRICS_MODES); do \
	    sdc=$(METRICS_SDC_FUNC); [ $$mode = shift ] && sdc=$(METRICS_SDC_SHIFT); \
	    METRICS_DB=$(METRICS_DB) METRICS_CORNER=$$corner METRICS_MODE=$$mode METRICS_SDC=$$sdc \
	    METRICS_REPORT=$(METRICS_DIR)/clock_$${corner}_$$mode.rpt \
	      $(METRICS_OPENROAD) -log $(METRICS_DIR)/clock_$${corner}_$$mode.log scripts/check_clock.tcl \
	      || status=1; \
	  done; \
	done; \
	grep -H "^FAIL" $(METRICS_DIR)/metrics.rpt $(METRICS_DIR)/clock_*.rpt || true; \
	exit $$status

# ----------------------------------------------------------------------------
# Region density and hold cells per SRAM
# ----------------------------------------------------------------------------

regions:
	mkdir -p $(METRICS_DIR)
	rm -f $(METRICS_DIR)/regions.rpt
	METRICS_DB=$(METRICS_DB) METRICS_REPORT=$(METRICS_DIR)/regions.rpt \
	  $(METRICS_OPENROAD) -log $(METRICS_DIR)/regions.log scripts/check_regions.tcl

# ----------------------------------------------------------------------------
# clk/pclk skew tolerated in scan shift, at each corner
# ----------------------------------------------------------------------------

scan-skew:
	mkdir -p $(METRICS_DIR)
	rm -f $(METRICS_DIR)/scan_skew_*.rpt
	status=0; \
	for corner in $(METRICS_CORNERS); do \
	  SKEW_DB=$(METRICS_DB) SKEW_CORNER=$$corner SKEW_SPEF=$(METRICS_SPEF_DIR)/lzs_decomp_$$corner.spef \
	  SKEW_SDC=$(METRICS_SDC_SHIFT) SKEW_REPORT=$(METRICS_DIR)/scan_skew_$$corner.rpt \
	    $(METRICS_OPENROAD) -log $(METRICS_DIR)/scan_skew_$$corner.log scripts/scan_skew.tcl \
	    || status=1; \
	done; \
	grep -h "^tolerated\|^FAIL" $(METRICS_DIR)/scan_skew_*.rpt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-tests: each check must fail on a bad input
# ----------------------------------------------------------------------------

# The broken copy has 40% SLVT cells, one RVT inverter, a wire that makes it
# read as routed, and three hold cells in front of every SRAM input.
$(METRICS_SELFTEST)/broken.odb: $(METRICS_SELFTEST_SOURCE) scripts/break_metrics.tcl
	mkdir -p $(METRICS_SELFTEST)
	METRICS_SELFTEST_SOURCE=$< METRICS_SELFTEST_DB=$@ \
	  $(METRICS_OPENROAD) -log $(METRICS_SELFTEST)/break.log scripts/break_metrics.tcl

# Stops unless the run that wrote the log failed with a line for each pattern
metrics_expect_fail = if [ -e $(1).passed ]; then echo "$(1): check passed a bad input"; exit 1; fi; \
	for pattern in $(2); do \
	  grep -q "$$pattern" $(1) || { echo "$(1): no line '$$pattern'"; exit 1; }; \
	done

metrics-selftest: $(METRICS_SELFTEST)/broken.odb
	rm -f $(METRICS_SELFTEST)/*.passed
	printf 'set_max_transition -clock_path 1 [all_clocks]\n' | cat $(METRICS_SDC_FUNC) - \
	  > $(METRICS_SELFTEST)/func_clock_slew.sdc
	@echo "utilization off its floorplan target"
	METRICS_DB=$(METRICS_SELFTEST_SOURCE) METRICS_REPORT=$(METRICS_SELFTEST)/target.rpt \
	  METRICS_UTILIZATION=0.40 $(METRICS_OPENROAD) scripts/check_metrics.tcl \
	  > $(METRICS_SELFTEST)/target.log 2>&1 && touch $(METRICS_SELFTEST)/target.log.passed || true
	$(call metrics_expect_fail,$(METRICS_SELFTEST)/target.log,"FAIL utilization: [0-9.]*% against the floorplan target of 40%")
	@echo "utilization over its limit after placement, SLVT share over its limit"
	METRICS_DB=$(METRICS_SELFTEST)/broken.odb METRICS_REPORT=$(METRICS_SELFTEST)/broken.rpt \
	  METRICS_UTILIZATION_LIMIT=0.45 $(METRICS_OPENROAD) scripts/check_metrics.tcl \
	  > $(METRICS_SELFTEST)/broken.log 2>&1 && touch $(METRICS_SELFTEST)/broken.log.passed || true
	$(call metrics_expect_fail,$(METRICS_SELFTEST)/broken.log,"FAIL utilization: [0-9.]*% at routed against a limit of 45%" "FAIL slvt:")
	@echo "a database that is missing"
	METRICS_DB=$(METRICS_SELFTEST)/missing.odb METRICS_REPORT=$(METRICS_SELFTEST)/missing.rpt \
	  $(METRICS_OPENROAD) scripts/check_metrics.tcl \
	  > $(METRICS_SELFTEST)/missing.log 2>&1 && touch $(METRICS_SELFTEST)/missing.log.passed || true
	$(call metrics_expect_fail,$(METRICS_SELFTEST)/missing.log,"FAIL database: .*missing.odb cannot be read")
	@echo "a cell without a timing view at the corner"
	METRICS_DB=$(METRICS_SELFTEST)/broken.odb METRICS_CORNER=slow METRICS_MODE=func \
	  METRICS_SDC=$(METRICS_SDC_FUNC) METRICS_REPORT=$(METRICS_SELFTEST)/liberty.rpt \
	  $(METRICS_OPENROAD) scripts/check_clock.tcl \
	  > $(METRICS_SELFTEST)/liberty.log 2>&1 && touch $(METRICS_SELFTEST)/liberty.log.passed || true
	$(call metrics_expect_fail,$(METRICS_SELFTEST)/liberty.log,"FAIL liberty: no SS view of INVx1_ASAP7_75t_R")
	@echo "clock figures of a database without a clock tree"
	METRICS_DB=$(METRICS_SELFTEST_SOURCE) METRICS_CORNER=slow METRICS_MODE=func \
	  METRICS_SDC=$(METRICS_SDC_FUNC) METRICS_REPORT=$(METRICS_SELFTEST)/no_tree.rpt \
	  $(METRICS_OPENROAD) scripts/check_clock.tcl \
	  > $(METRICS_SELFTEST)/no_tree.log 2>&1 && touch $(METRICS_SELFTEST)/no_tree.log.passed || true
	$(call metrics_expect_fail,$(METRICS_SELFTEST)/no_tree.log,"FAIL clock tree: no clock tree")
	@test -e $(METRICS_CTS_DB) || { echo "no clock-tree database $(METRICS_CTS_DB)"; exit 1; }
	@echo "a SPEF folder without the corner's file"
	mkdir -p $(METRICS_SELFTEST)/no_spef
	METRICS_DB=$(METRICS_CTS_DB) METRICS_CORNER=fast METRICS_MODE=shift \
	  METRICS_SDC=$(METRICS_SDC_SHIFT) METRICS_SPEF_DIR=$(METRICS_SELFTEST)/no_spef \
	  METRICS_REPORT=$(METRICS_SELFTEST)/no_spef.rpt $(METRICS_OPENROAD) scripts/check_clock.tcl \
	  > $(METRICS_SELFTEST)/no_spef.log 2>&1 && touch $(METRICS_SELFTEST)/no_spef.log.passed || true
	$(call metrics_expect_fail,$(METRICS_SELFTEST)/no_spef.log,"FAIL parasitics: no FF.spef")
	@echo "insertion, skew and clock slew over tightened limits on the clock tree"
	METRICS_DB=$(METRICS_CTS_DB) METRICS_CORNER=slow METRICS_MODE=func \
	  METRICS_SDC=$(METRICS_SELFTEST)/func_clock_slew.sdc METRICS_REPORT=$(METRICS_SELFTEST)/clock.rpt \
	  METRICS_INSERTION_LIMIT=1 METRICS_SKEW_LIMIT=1 $(METRICS_OPENROAD) scripts/check_clock.tcl \
	  > $(METRICS_SELFTEST)/clock.log 2>&1 && touch $(METRICS_SELFTEST)/clock.log.passed || true
	$(call metrics_expect_fail,$(METRICS_SELFTEST)/clock.log,"FAIL insertion: clk" "FAIL skew: clk" "FAIL clock slew:")
	@echo "every metrics check failed on its bad input, as it must"

regions-selftest: $(METRICS_SELFTEST)/broken.odb
	rm -f $(METRICS_SELFTEST)/regions.log.passed
	METRICS_DB=$(METRICS_SELFTEST)/broken.odb METRICS_REPORT=$(METRICS_SELFTEST)/regions.rpt \
	  METRICS_REGION_LIMIT=0.50 $(METRICS_OPENROAD) scripts/check_regions.tcl \
	  > $(METRICS_SELFTEST)/regions.log 2>&1 && touch $(METRICS_SELFTEST)/regions.log.passed || true
	$(call metrics_expect_fail,$(METRICS_SELFTEST)/regions.log,"FAIL density: .* limit 50%" "FAIL hold cells: 6648 at the SRAM inputs")
	@echo "region density and hold count failed on the bad input, as they must"

# A missing SPEF, and a clk that arrives 200 ps after pclk at the ports
scan-skew-selftest:
	mkdir -p $(METRICS_SELFTEST)
	rm -f $(METRICS_SELFTEST)/skew_*.passed
	printf 'set_clock_latency -source 200 [get_clocks clk]\n' | cat $(METRICS_SDC_SHIFT) - \
	  > $(METRICS_SELFTEST)/shift_late_clk.sdc
	SKEW_DB=$(METRICS_DB) SKEW_CORNER=fast SKEW_SPEF=$(METRICS_SELFTEST)/missing.spef \
	  SKEW_SDC=$(METRICS_SDC_SHIFT) SKEW_REPORT=$(METRICS_SELFTEST)/skew_missing.rpt \
	  $(METRICS_OPENROAD) scripts/scan_skew.tcl \
	  > $(METRICS_SELFTEST)/skew_missing.log 2>&1 && touch $(METRICS_SELFTEST)/skew_missing.log.passed || true
	$(call metrics_expect_fail,$(METRICS_SELFTEST)/skew_missing.log,"FAIL scan skew: .*missing.spef cannot be read")
	SKEW_DB=$(METRICS_DB) SKEW_CORNER=fast SKEW_SPEF=$(METRICS_SPEF_DIR)/lzs_decomp_fast.spef \
	  SKEW_SDC=$(METRICS_SELFTEST)/shift_late_clk.sdc SKEW_REPORT=$(METRICS_SELFTEST)/skew_late.rpt \
	  $(METRICS_OPENROAD) scripts/scan_skew.tcl \
	  > $(METRICS_SELFTEST)/skew_late.log 2>&1 && touch $(METRICS_SELFTEST)/skew_late.log.passed || true
	$(call metrics_expect_fail,$(METRICS_SELFTEST)/skew_late.log,"FAIL scan skew: the paths between the clocks fail under these constraints")
	@echo "the scan skew measurement failed on both bad inputs, as it must"
