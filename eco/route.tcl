# ============================================================================
# route.tcl : reroute of the stateless revision
# ============================================================================

set flow_corners {slow fast}
source flow/setup.tcl

read_db $build/edit.odb
set ::clock_tree_built 1
prepare_design
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

if {![grt::have_routes]} {
  error "the database has no global routes"
}

# ----------------------------------------------------------------------------
# Wires to reroute
# ----------------------------------------------------------------------------

# The edit left every net that it touched without wires. Every net with a
# pin on a worker boundary of the router's first three passes loses its wires as
# well, clock nets included (R16's edit stopped with DRT-1231 at
# u_swap/bank_data[401]_reg/SE otherwise), and every other wire is kept.
source flow/worker_boundary.tcl
set block [ord::get_db_block]

set edited 0
set kept   0
set counts [dict create SIGNAL 0 CLOCK 0]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr edited }
    continue
  }
  if {[boundary_pin $net] eq ""} {
    incr kept
    continue
  }
  dict incr counts [expr {$type eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  odb::dbWire_destroy $wire
}
puts "eco: $edited nets of the edit to route, wires of [dict get $counts SIGNAL] signal and\
      [dict get $counts CLOCK] clock nets on worker boundaries removed, $kept nets kept"
global_connect

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Twenty passes: R16's edit routed clean at the 19th. R17's had 2 markers
# from the 15th and 1 from the 29th, and its passes from the 21st to the
# 43rd took about 30 minutes; the finish stage reroutes around what is left
# instead.
file delete -force $reports/eco_layout_drc.rpt
set route_start [clock seconds]
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -droute_end_iter 20 \
    -output_drc $reports/eco_layout_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
} message]
set output [utl::teeStringEnd]
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
if {$failed} {
  set stops [lsearch -all -inline [split $output "\n"] *DRT-1231*]
  if {[llength $stops]} {
    error "the router stopped on kept wires after [format %.1f $route_minutes] minutes: [join $stops {; }]"
  }
  error "the router stopped: $message"
}

set violations 0
if {[file exists $reports/eco_layout_drc.rpt]} {
  set report [open $reports/eco_layout_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
if {[check_antennas -report_file $reports/eco_layout_antennas.rpt]} {
  error "antenna violations after the ECO route, see $reports/eco_layout_antennas.rpt"
}
if {![design_is_routed]} {
  error "unrouted nets after the ECO route"
}

# The routed database goes to the finish stage (eco/route_finish.tcl), which
# reroutes around any marker that the router left, fills and extracts. It is
# written before any marker is judged, so that a stage that stopped on them
# can go on from here.
write_db $build/route.odb
set text ""
append text [format "%-28s %10d\n" "route markers" $violations]
append text [format "%-28s %10.1f\n" "detailed route minutes" $route_minutes]
write_report $reports/eco_layout_route.rpt $text
