# ============================================================================
# global_route.tcl : global routing, repair on routed parasitics, antennas
# ============================================================================

set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $build/cts.odb

# The port budgets take as reference the register nearest the mean clock
# arrival, chosen when the constraints are read. Read before any parasitics,
# the choice rests on cell delays alone, and after the tree stage it fell on
# a register 27 ps before the mean at SS, which makes every port's hold that
# much harder. Parasitics from placement therefore come first. The clock nets
# get the signal wire values here, since no clock is defined yet.
source [file dirname [info script]]/layer_rc.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
prepare_design
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# The enable's setup is timed in the shift mode at the test clock, and its
# tree is far slower than the functional period, so setup repair leaves it out.
set_false_path -setup -from [get_ports scan_en]
foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_L]
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M2 holds most cell pins and keeps the largest reduction. With 0.45 on M2,
# 0.25 on M3 and 0.10 above, the router was still removing overflow after 14
# extra rounds and 20 minutes. These values routed the same tree with no
# overflow in about 3 minutes (46.6% usage on M2, 30% over all layers).
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-M7 0.05

pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/grt_congestion.rpt
source [file dirname [info script]]/clock_balance.tcl

estimate_parasitics -global_routing
time_enable_as_shift
write_report $reports/grt_slack_before.rpt [corner_slacks]

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Slew is repaired with a margin, and again after the setup repair, whose
# new buffers were left over 320 ps on routed wires in R08. In R09, pins at
# 190 to 290 ps here reached a median 1.1 and at most 1.5 times that once
# routed. The fitted layer values take up part of it, and the ECO stage
# repairs the rest on extracted parasitics.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

# The estimate from global routing came within a few ps of R09's extracted
# slack on average, but single paths differed by 17 ps (one standard
# deviation) and one in twenty was 24 ps worse once routed. The setup margin
# covers that.
set setup_margin 25

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 8 -setup_margin 0 -verbose
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7's technology LEF carries no antenna rules, so this finds nothing to
# repair; it runs so that a changed LEF would be caught.
repair_antennas -iterations 3
check_antennas -report_file $reports/grt_antennas.rpt

check_placement -verbose
global_connect
check_supply_pins

write_guides $build/route.guide
write_db $build/grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set text [corner_slacks]
append text [format "%-28s %10d\n" "setup violations" [sta::endpoint_violation_count max]]
append text [format "%-28s %10d\n" "hold violations" [sta::endpoint_violation_count min]]
write_report $reports/grt_slack.rpt $text
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/grt_hold_paths.rpt
