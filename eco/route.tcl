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

# With the base's wires kept, the router stopped on R16's edit with DRT-1231
# (u_swap/bank_data[401]_reg/SE without an access point), as the base's ECO
# stage did before it reroutes every signal net from its guides. The same is
# done here. A clock net keeps its wires unless the edit left it without
# them or one of its pins with metal above M1 touches a worker boundary of
# the router's first pass (every seventh global-route cell line).
set block [ord::get_db_block]
set worker_cells 7

proc worker_lines {coordinates} {
  set lines {}
  set index 0
  foreach coordinate $coordinates {
    if {$index % $::worker_cells == 0} { lappend lines $coordinate }
    incr index
  }
  return $lines
}

proc touches_line {low high lines} {
  foreach line $lines {
    if {$line >= $low && $line <= $high} { return 1 }
  }
  return 0
}

proc has_routing_metal {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ne "M1"} { return 1 }
    }
  }
  return 0
}

set grid    [$block getGCellGrid]
set columns [worker_lines [$grid getGridX]]
set rows    [worker_lines [$grid getGridY]]

set signal_count 0
set clock_count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {$type eq "CLOCK"} {
    set boundary 0
    foreach iterm [$net getITerms] {
      if {![has_routing_metal [$iterm getMTerm]]} continue
      set box [$iterm getBBox]
      if {[touches_line [$box xMin] [$box xMax] $columns] || [touches_line [$box yMin] [$box yMax] $rows]} {
        set boundary 1
        break
      }
    }
    if {!$boundary} continue
    incr clock_count
  } else {
    incr signal_count
  }
  odb::dbWire_destroy $wire
}
puts "eco: wires of $signal_count signal nets and $clock_count clock nets removed for the reroute"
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
detailed_route \
  -droute_end_iter 20 \
  -output_drc $reports/eco_layout_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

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
