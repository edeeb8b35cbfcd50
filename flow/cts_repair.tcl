# ============================================================================
# cts_repair.tcl : setup and hold repair on the built tree
# ============================================================================

set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_enable.tcl

read_db $build/cts_tree.odb

# The tree stage hangs each gate copy on the enable leaf of its original
# gate, up to 140 um away, so the enable tree is built again over all loads.
build_scan_enable_tree

# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree built. Their
# reference register is chosen as they are read, so parasitics come first:
# without them the choice fell on a register 27 ps before the mean at SS.
# The clock nets get the signal wire values here, since no clock is defined
# yet.
source $platform/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
prepare_design
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Shift paths need hold repair as well. The functional constraints hold
# scan_en at 0, which leaves the chains untimed, so the enable is freed here.
unset_case_analysis [get_ports scan_en]
# The enable's setup is timed in the shift mode at the test clock, and its
# tree is far slower than the functional period, so setup repair leaves it out.
set_false_path -setup -from [get_ports scan_en]

# The hold cells are barred by the platform's *xp* pattern and freed for this
# stage and later ones.
foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_L]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Before repair
# ----------------------------------------------------------------------------

set text [corner_slacks]
write_report $reports/cts_slack_before.rpt $text

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup first at SS, then hold at FF. The margins cover the move from
# placement estimates to global and detailed routing. On R09, pins at 190 to
# 290 ps of slew at global route reached up to 1.5 times that once routed, so
# slew is repaired to 70% of the limit here.
repair_design -slew_margin 30
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 0 -verbose

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Hold cells in front of the SRAM pins are meant to sit in the pin channels,
# whose blockages stay soft here.
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

write_db $build/cts_func.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set text [corner_slacks]
append text [format "%-28s %10d\n" "setup violations" [sta::endpoint_violation_count max]]
append text [format "%-28s %10d\n" "hold violations" [sta::endpoint_violation_count min]]
write_report $reports/cts_slack.rpt $text
report_clock_skew > $reports/cts_repair_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_hold_paths.rpt
