# ============================================================================
# cts_shift.tcl : hold repair in the shift mode
# ============================================================================

set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $build/cts_func.odb

# The shift constraints time clk and pclk as one test clock, so the paths
# between them get hold checks that the functional mode leaves out. Their
# port reference register is chosen as they are read, so placement
# parasitics come first, as in the repair stage.
source $platform/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
prepare_design
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_L]
}

estimate_parasitics -placement
write_report $reports/cts_shift_before.rpt [corner_slacks]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The enable reaches every scan flop from an input delay on pclk, whose tree
# is about 160 ps shorter than clk's at FF, so the first pass starts with
# 11,000 enable endpoints. It mends them at the root of the enable tree and
# then stops on the crossings into the synchronizers (RSZ-0064) without
# taking up the endpoints afresh, which a second pass does.
repair_timing -hold -hold_margin 10 -setup_margin 0 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 0 -verbose
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

write_db $build/cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set text [corner_slacks]
append text [format "%-28s %10d\n" "hold violations" [sta::endpoint_violation_count min]]
write_report $reports/cts_shift.rpt $text
