# ============================================================================
# flow.mk : every stage from synthesis to GDS
# ============================================================================

FLOW_BUILD    ?= build/flow
FLOW_THREADS  ?= 8
FLOW_VERILOG  ?= $(sort $(wildcard rtl/*.v))

FLOW_ORFS     := $(abspath $(FLOW_BUILD))/orfs
FLOW_YOSYS    := $(FLOW_ORFS)/results/asap7/lzs_decomp/base/1_2_yosys.v
FLOW_NETLIST  := $(FLOW_BUILD)/1_synth.v
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
FLOW_OPENROAD := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

# Floorplan targets, shared with the floorplan check
FLOW_SDC                   ?= constraints/func.sdc
FLOW_SHIFT_SDC             ?= constraints/shift.sdc
FLOW_UTILIZATION           ?= 0.52
FLOW_UTILIZATION_TOLERANCE ?= 0.03
FLOW_HALO                  ?= 0.54
FLOW_PLACE_DENSITY         ?= 0.68
FLOW_COMMON                := flow/setup.tcl flow/layer_rc.tcl $(FLOW_SDC)

# The database that the checks and the early sign-off read
FLOW_PLACED ?= $(FLOW_BUILD)/spares.odb

export FLOW_BUILD FLOW_NETLIST FLOW_DONT_USE FLOW_SDC FLOW_SHIFT_SDC FLOW_UTILIZATION \
       FLOW_UTILIZATION_TOLERANCE FLOW_HALO FLOW_PLACE_DENSITY

.PHONY: synth floorplan scan pdn place spares spares-picture place-report routed-picture congestion cts route eco final gds check-floorplan \
        check-floorplan-selftest flow-checks-selftest flow-ci early

# ----------------------------------------------------------------------------
# Synthesis (ORFS with the project's own script)
# ----------------------------------------------------------------------------

synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(FLOW_VERILOG) flow/config.mk flow/synth.tcl constraints/func.sdc
	rm -f $(FLOW_YOSYS)
	mkdir -p $(FLOW_BUILD)/reports
	TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS) \
	  NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(abspath $(FLOW_VERILOG))" \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_YOSYS)
	cp $(FLOW_YOSYS) $@
	cp $(FLOW_ORFS)/reports/asap7/lzs_decomp/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(FLOW_BUILD)/floorplan.odb

$(FLOW_BUILD)/floorplan.odb: $(FLOW_NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan: $(FLOW_BUILD)/scan.odb

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/scan.log flow/scan.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

pdn: $(FLOW_BUILD)/pdn.odb

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/pdn.log flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(FLOW_BUILD)/place.odb

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/pdn.odb flow/global_place.tcl $(FLOW_COMMON)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/global_place.log flow/global_place.tcl

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/global_place.odb flow/detail_place.tcl flow/ports.tcl flow/scan_enable.tcl \
                          $(FLOW_COMMON)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/detail_place.log flow/detail_place.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

spares: $(FLOW_BUILD)/spares.odb

$(FLOW_BUILD)/spares.odb: $(FLOW_BUILD)/place.odb flow/spares.tcl flow/spare_cells.tcl $(FLOW_COMMON)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/spares.log flow/spares.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair on the built tree
# ----------------------------------------------------------------------------

cts: $(FLOW_BUILD)/cts.odb

$(FLOW_BUILD)/cts_tree.odb: $(FLOW_BUILD)/spares.odb flow/cts.tcl flow/scan_reorder.tcl flow/spare_cells.tcl \
                            $(FLOW_COMMON)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/cts.log flow/cts.tcl

$(FLOW_BUILD)/cts_func.odb: $(FLOW_BUILD)/cts_tree.odb flow/cts_repair.tcl flow/scan_enable.tcl $(FLOW_COMMON)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/cts_repair.log flow/cts_repair.tcl

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts_func.odb flow/cts_shift.tcl $(FLOW_COMMON) $(FLOW_SHIFT_SDC)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/cts_shift.log flow/cts_shift.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route: $(FLOW_BUILD)/route.odb

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/cts.odb flow/global_route.tcl flow/clock_balance.tcl $(FLOW_COMMON)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/global_route.log flow/global_route.tcl

# Both routes hold about 27 GB, so they run alone at fixed thread counts:
# R14 routed at 12 threads (85 to 125 minutes) and ran the ECO stage at 14
# (88 minutes).
FLOW_ROUTE_THREADS ?= 12
FLOW_ECO_THREADS   ?= 14

# Reroute of the ECO stage: kept, full or held (flow/eco.tcl). R18's ECO
# stage routed clean in one start with kept (136 minutes).
FLOW_ECO_ROUTE ?= kept
export FLOW_ECO_ROUTE

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt.odb flow/detail_route.tcl $(FLOW_COMMON)
	openroad -exit -no_init -no_splash -threads $(FLOW_ROUTE_THREADS) -log $(FLOW_BUILD)/detail_route.log \
	  flow/detail_route.tcl

# ----------------------------------------------------------------------------
# Repair on the routed block, fill, final database and GDS
# ----------------------------------------------------------------------------

eco: $(FLOW_BUILD)/eco.odb

final: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/route.spef: $(FLOW_BUILD)/route.odb flow/extract.tcl $(FLOW_COMMON)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/extract.log flow/extract.tcl

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.spef flow/eco.tcl flow/held_route.tcl flow/worker_boundary.tcl flow/ports.tcl $(FLOW_COMMON)
	openroad -exit -no_init -no_splash -threads $(FLOW_ECO_THREADS) -log $(FLOW_BUILD)/eco.log flow/eco.tcl

# Threshold swaps on the paths that the repair left under its margin. A swap
# keeps the footprint and pins, so no wire changes.
$(FLOW_BUILD)/eco_vt.odb: $(FLOW_BUILD)/eco.odb flow/eco_vt.tcl flow/spare_cells.tcl $(FLOW_COMMON)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/eco_vt.log flow/eco_vt.tcl

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/eco_vt.odb flow/finish.tcl $(FLOW_COMMON)
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/finish.log flow/finish.tcl

# KLayout streams the DEF through the flow's own merge, which reads the LEFs
# relative to the DEF's folder, so the DEF is copied there first.
FLOW_RESULTS := $(FLOW_ORFS)/results/asap7/lzs_decomp/base

gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/config.mk
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_BUILD)/6_final.def $(FLOW_RESULTS)/6_final.def
	rm -f $(FLOW_RESULTS)/6_final.gds
	TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------------
# Reports at placement: timing, region density, congestion
# ----------------------------------------------------------------------------

place-report: $(FLOW_BUILD)/place.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/report_place.log flow/report_place.tcl
	rm -f $(FLOW_BUILD)/reports/place.png
	FLOW_PICTURE_DB=$< FLOW_PICTURE=$(FLOW_BUILD)/reports/place.png QT_QPA_PLATFORM=offscreen \
	  $(FLOW_OPENROAD) -gui flow/picture.tcl > $(FLOW_BUILD)/place_picture.log 2>&1
	test -s $(FLOW_BUILD)/reports/place.png

# Routed picture, supply nets hidden
routed-picture: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(FLOW_BUILD)/reports
	rm -f $(FLOW_BUILD)/reports/routed.png
	FLOW_PICTURE_DB=$< FLOW_PICTURE=$(FLOW_BUILD)/reports/routed.png QT_QPA_PLATFORM=offscreen \
	  $(FLOW_OPENROAD) -gui flow/picture.tcl > $(FLOW_BUILD)/routed_picture.log 2>&1
	test -s $(FLOW_BUILD)/reports/routed.png

# Spare groups marked on the placement. The viewer reports a failed image
# only as a warning, so the picture's presence is tested.
spares-picture: $(FLOW_BUILD)/spares.odb
	rm -f $(FLOW_BUILD)/reports/spares.png
	FLOW_PICTURE_DB=$< FLOW_PICTURE=$(FLOW_BUILD)/reports/spares.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(FLOW_THREADS) flow/spares_picture.tcl \
	  > $(FLOW_BUILD)/spares_picture.log 2>&1
	test -s $(FLOW_BUILD)/reports/spares.png

# The global router's map needs the viewer, which reports a failed image
# only as a warning, so the picture's presence is tested.
congestion: $(FLOW_BUILD)/grt.odb
	rm -f $(FLOW_BUILD)/reports/congestion.png
	FLOW_PICTURE_DB=$< FLOW_PICTURE=$(FLOW_BUILD)/reports/congestion.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(FLOW_THREADS) flow/congestion.tcl \
	  > $(FLOW_BUILD)/congestion.log 2>&1
	test -s $(FLOW_BUILD)/reports/congestion.png

# ----------------------------------------------------------------------------
# Floorplan and scan check, with its self-test on broken copies
# ----------------------------------------------------------------------------

check-floorplan: $(FLOW_PLACED) scripts/check_floorplan.tcl
	FLOW_CHECK_DB=$(FLOW_PLACED) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/check_floorplan.log \
	  scripts/check_floorplan.tcl

# Three broken copies, each of which must fail with its own lines: a bad
# floorplan, a spare flop put on a chain, and a spare flop with its SI open.
# The spare copies must fail on the scan and spare checks alone.
FLOW_SELFTEST := $(FLOW_BUILD)/selftest

check-floorplan-selftest: $(FLOW_PLACED)
	mkdir -p $(FLOW_SELFTEST)
	for fault in floorplan spare-chain spare-si; do \
	  FLOW_CHECK_BREAK=$$fault FLOW_CHECK_SOURCE=$(FLOW_PLACED) FLOW_CHECK_DB=$(FLOW_SELFTEST)/$$fault.odb \
	    $(FLOW_OPENROAD) scripts/break_floorplan.tcl || exit 1; \
	  if FLOW_CHECK_DB=$(FLOW_SELFTEST)/$$fault.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_SELFTEST)/$$fault.log 2>&1; then \
	    echo "check_floorplan passed the broken copy $$fault"; exit 1; fi; \
	done
	grep -q "FAIL pins: in_valid is on the east edge" $(FLOW_SELFTEST)/floorplan.log
	grep -q "FAIL pairs: history banks of engine 0" $(FLOW_SELFTEST)/floorplan.log
	grep -q "FAIL outline: die is {0.000 0.000 219.024 146.880}" $(FLOW_SELFTEST)/floorplan.log
	grep -q "FAIL outline: core is {2.160 2.160 216.864 144.720}" $(FLOW_SELFTEST)/floorplan.log
	grep -q "FAIL outline: die area 32170.2 um2 outside the goal" $(FLOW_SELFTEST)/floorplan.log
	grep -E "FAIL scan: spare_g[0-9]+_flop0 is a spare on chain [0-9]+" $(FLOW_SELFTEST)/spare-chain.log
	grep -E "FAIL spares: spare_g[0-9]+_flop0/SI is on " $(FLOW_SELFTEST)/spare-chain.log
	grep -E "FAIL spares: spare_g[0-9]+_flop0/SI is not connected" $(FLOW_SELFTEST)/spare-si.log
	for fault in spare-chain spare-si; do \
	  if grep "^FAIL" $(FLOW_SELFTEST)/$$fault.log | grep -v "^FAIL \(scan\|spares\):"; then \
	    echo "check_floorplan failed the $$fault copy on other checks"; exit 1; fi; \
	done
	@echo "check_floorplan failed on each broken copy, as it must"

# The stages' own checks (constraints, macros, supplies) on broken copies
flow-checks-selftest: $(FLOW_PLACED) scripts/flow_checks_selftest.tcl
	FLOW_CHECK_SOURCE=$(FLOW_PLACED) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/flow_checks_selftest.log \
	  scripts/flow_checks_selftest.tcl

# ----------------------------------------------------------------------------
# Continuous integration and early sign-off
# ----------------------------------------------------------------------------

# Synthesis through placement. The stages stop on a constraint that matches
# nothing, an illegal macro, a supply pin off the grid or an unconstrained
# endpoint. The floorplan check then reads the legal placement, because cells
# that global placement leaves in a pin channel only move out when legalized.
flow-ci: $(FLOW_BUILD)/spares.odb
	$(MAKE) --no-print-directory check-floorplan FLOW_PLACED=$(FLOW_BUILD)/spares.odb

early: $(FLOW_PLACED)
	signoff run signoff/lzs_decomp.toml --early $(FLOW_PLACED)

-include flow/report.mk
-include flow/views.mk
