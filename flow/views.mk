# ============================================================================
# views.mk : hand-off views from the final database
# ============================================================================

# A database before the clock tree needs VIEWS_CLOCK_TREE=0 (ideal clocks), and
# one without wires VIEWS_PARASITICS=estimated (placement estimate in place of
# extraction). An empty VIEWS_GDS leaves the GDS out. The ports of every view
# are checked against the synthesized netlist.
VIEWS_DB         ?= $(FLOW_BUILD)/6_final.odb
VIEWS_GDS        ?= $(FLOW_BUILD)/6_final.gds
VIEWS_DIR        ?= $(FLOW_BUILD)/views
VIEWS_NETLIST    ?= $(FLOW_BUILD)/6_final.v
VIEWS_PORTS      ?= $(FLOW_NETLIST)
VIEWS_THREADS    ?= 2
VIEWS_CLOCK_TREE ?= 1
VIEWS_PARASITICS ?= extracted
PYTHON           ?= python3

VIEWS_DESIGN  := lzs_decomp
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_STEM    := $(VIEWS_DIR)/$(VIEWS_DESIGN)

VIEWS_LEF     := $(VIEWS_STEM).lef
VIEWS_LIBS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).lib)
VIEWS_SPEFS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).spef)
VIEWS_VERILOG := $(VIEWS_STEM).v $(VIEWS_STEM)_pg.v
VIEWS_SDCS    := $(foreach mode,$(VIEWS_MODES),$(VIEWS_STEM)_$(mode).sdc)
VIEWS_SCRIPTS := flow/views.tcl flow/setup.tcl flow/layer_rc.tcl

VIEWS_KINDS   := lef lib spef netlist sdc $(if $(VIEWS_GDS),gds)

VIEWS_OPENROAD := openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)
VIEWS_CHECK    := $(PYTHON) flow/views_check.py --design $(VIEWS_DESIGN) --ports $(VIEWS_PORTS)

export VIEWS_DB VIEWS_DIR VIEWS_CLOCK_TREE VIEWS_PARASITICS

.PHONY: views views-gds views-lef views-lib views-spef views-netlist views-sdc views-selftest

views: $(addprefix views-,$(VIEWS_KINDS))
	@echo "views of $(VIEWS_DB) in $(VIEWS_DIR): $(VIEWS_KINDS)"

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

views-gds: $(VIEWS_STEM).gds
	$(VIEWS_CHECK) gds --source $(VIEWS_GDS) $<

$(VIEWS_STEM).gds: $(VIEWS_GDS)
	@test -n "$(VIEWS_GDS)" || { echo "VIEWS_GDS is empty"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

views-lef: $(VIEWS_LEF)
	$(VIEWS_CHECK) lef $<

$(VIEWS_LEF): $(VIEWS_DB) $(VIEWS_SCRIPTS)
	rm -f $@
	mkdir -p $(VIEWS_WORK)
	VIEWS_STEP=lef $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/lef.log flow/views.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

views-spef: $(VIEWS_SPEFS)
	$(VIEWS_CHECK) spef $^

$(VIEWS_SPEFS) &: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	rm -f $(VIEWS_SPEFS)
	mkdir -p $(VIEWS_WORK)
	VIEWS_STEP=spef $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/spef.log flow/views.tcl

# ----------------------------------------------------------------------------
# Timing models, one session a corner
# ----------------------------------------------------------------------------

# With several corners loaded, every model gets the slow clock-to-output. The
# models are written in the functional mode, from its constraints without the
# driving cell, which the model would count into every arc.
views-lib: $(VIEWS_LIBS)
	$(VIEWS_CHECK) lib $^

$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@

$(VIEWS_STEM)_%.lib: $(VIEWS_STEM)_%.spef $(VIEWS_WORK)/func_model.sdc $(VIEWS_DB) $(VIEWS_SCRIPTS)
	rm -f $@
	mkdir -p $(VIEWS_WORK)
	VIEWS_STEP=lib VIEWS_CORNER=$* FLOW_SDC=$(VIEWS_WORK)/func_model.sdc \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/lib_$*.log flow/views.tcl

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Other stages read the final netlist at the flow's own path. The copy is
# made every time, because the final stage writes a netlist there as well.
views-netlist: $(VIEWS_VERILOG)
	cp $(VIEWS_STEM).v $(VIEWS_NETLIST)
	$(VIEWS_CHECK) netlist $(VIEWS_VERILOG) $(VIEWS_NETLIST)

$(VIEWS_VERILOG) &: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	rm -f $(VIEWS_VERILOG)
	mkdir -p $(VIEWS_WORK)
	VIEWS_STEP=netlist $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/netlist.log flow/views.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

views-sdc: $(VIEWS_SDCS) $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/sdc_read_$(mode).log)
	$(VIEWS_CHECK) sdc $(foreach mode,$(VIEWS_MODES),--source constraints/$(mode).sdc $(VIEWS_STEM)_$(mode).sdc)

$(VIEWS_STEM)_%.sdc: constraints/%.sdc $(VIEWS_STEM)_slow.spef $(VIEWS_DB) $(VIEWS_SCRIPTS)
	rm -f $@
	mkdir -p $(VIEWS_WORK)
	VIEWS_STEP=sdc VIEWS_MODE=$* FLOW_SDC=$< \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/sdc_$*.log flow/views.tcl

# The written constraints are read back in a session of their own and must
# give the same worst slacks as the committed ones.
$(VIEWS_WORK)/sdc_read_%.log: $(VIEWS_STEM)_%.sdc
	rm -f $@
	VIEWS_STEP=sdc_read FLOW_SDC=$< \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/sdc_read_$*.run flow/views.tcl
	grep '^worst slack' $(VIEWS_WORK)/sdc_$*.log > $(VIEWS_WORK)/sdc_$*.slack
	grep '^worst slack' $(VIEWS_WORK)/sdc_read_$*.run | diff $(VIEWS_WORK)/sdc_$*.slack -
	mv $(VIEWS_WORK)/sdc_read_$*.run $@

# ----------------------------------------------------------------------------
# Self-test on a database without one port
# ----------------------------------------------------------------------------

VIEWS_TEST := build/views_test

views-selftest: $(VIEWS_DB) views-lef
	mkdir -p $(VIEWS_TEST)/views
	VIEWS_BROKEN=$(VIEWS_TEST)/no_apb_irq.odb \
	  $(VIEWS_OPENROAD) -log $(VIEWS_TEST)/break.log flow/views_break.tcl
	VIEWS_STEP=lef VIEWS_DB=$(VIEWS_TEST)/no_apb_irq.odb VIEWS_DIR=$(VIEWS_TEST)/views \
	  $(VIEWS_OPENROAD) -log $(VIEWS_TEST)/lef.log flow/views.tcl
	if $(VIEWS_CHECK) lef $(VIEWS_TEST)/views/$(VIEWS_DESIGN).lef > $(VIEWS_TEST)/check.log 2>&1; then \
	  cat $(VIEWS_TEST)/check.log; echo "the LEF check passed an abstract without apb_irq"; exit 1; fi
	cat $(VIEWS_TEST)/check.log
	grep -q "FAIL lef: no pin apb_irq" $(VIEWS_TEST)/check.log
	@echo "the LEF check failed on the abstract without apb_irq, as it must"
