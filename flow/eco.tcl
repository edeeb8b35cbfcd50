# ============================================================================
# eco.tcl : repair on extracted parasitics of the routed block
# ============================================================================

set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/ports.tcl

read_db $build/route.odb
set ::clock_tree_built 1
prepare_design
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# As in the global-route stage, the enable's setup belongs to the shift mode.
set_false_path -setup -from [get_ports scan_en]
foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_L]
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# The extraction rules hold one RC model, read for both corners.
foreach corner $flow_corners {
  read_spef -corner $corner $build/route.spef
}
time_enable_as_shift

set text [corner_slacks]
append text [format "%-28s %10d\n" "setup violations" [sta::endpoint_violation_count max]]
append text [format "%-28s %10d\n" "hold violations" [sta::endpoint_violation_count min]]
append text [format "%-28s %10d\n" "slew violations" [sta::max_slew_violation_count]]
write_report $reports/eco_slack_before.rpt $text
report_check_types -max_slew -violators > $reports/eco_slew_before.rpt

# Cells as routed, to find what the repair changes
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Pins of every routed net, to find the nets whose pins the repair changes
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] \
                [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set routed_pins [$net getName] [net_pins $net]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

set buffered [buffer_bare_ports]
puts "eco: [llength $buffered] port buffers: $buffered"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -setup_margin 0 -verbose
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------

# Cells that the repair did not touch are locked, so that only new and
# resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco: [llength $changed] new or changed cells"

# Only the nets that the repair changed get new guides. Wires are removed
# after this, because the global router would otherwise route every net
# without a wire again, on one thread.
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# FLOW_ECO_ROUTE selects the reroute: "full" routes every signal net again
# from its guides (R17: 103 minutes on this machine), "held" only the nets
# whose pins the repair changed, with every other wire held
# (flow/held_route.tcl), which has not yet run on this block.
set eco_route [expr {[info exists ::env(FLOW_ECO_ROUTE)] ? $::env(FLOW_ECO_ROUTE) : "full"}]
if {$eco_route ni {full held}} { error "eco: FLOW_ECO_ROUTE is $eco_route, not full or held" }

if {$eco_route eq "held"} {

  set reroute {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]
        || [$net getWire] eq "NULL"} {
      lappend reroute $name
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $reroute} {
        lappend reroute [$net getName]
      }
    }
  }
  set report [open $reports/drt_drc.rpt]
  foreach line [split [read $report] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {[$block findNet $name] eq "NULL"} { error "net $name of the router's report is not in the database" }
      if {$name ni $reroute} { lappend reroute $name }
    }
  }
  close $report
  puts "eco: [llength $reroute] nets to route"

  global_connect
  source [file dirname [info script]]/held_route.tcl
  set route_start [clock seconds]
  held_route $reroute $reports/eco_held
  set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

} else {

  # The router's first pass rips up every worker, kept wires included, and
  # stops with DRT-1231 where a kept wire ends on a pin's M2 metal across a
  # worker boundary from the pin's access points. Every signal net is
  # therefore routed again from its guides. A clock net keeps its wires unless
  # a changed cell is on it, the last route reported it, or one of its pins
  # with metal above M1 touches a worker boundary of that pass (every seventh
  # global-route cell line from the origin).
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

  set grid    [$block getGCellGrid]
  set columns [worker_lines [$grid getGridX]]
  set rows    [worker_lines [$grid getGridY]]

  set routing_pins [dict create]
  proc has_routing_metal {mterm} {
    global routing_pins
    set key "[[$mterm getMaster] getName]/[$mterm getName]"
    if {![dict exists $routing_pins $key]} {
      set found 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ne "M1"} { set found 1 }
        }
      }
      dict set routing_pins $key $found
    }
    return [dict get $routing_pins $key]
  }

  set clock_reroute [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set clock_reroute [$net getName] "changed cell"
      }
    }
  }
  set report [open $reports/drt_drc.rpt]
  foreach line [split [read $report] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "net $name of the router's report is not in the database" }
      if {[$net getSigType] eq "CLOCK"} { dict set clock_reroute [$net getName] "route violation" }
    }
  }
  close $report
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $clock_reroute [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![has_routing_metal [$iterm getMTerm]]} continue
      set box [$iterm getBBox]
      if {[touches_line [$box xMin] [$box xMax] $columns] || [touches_line [$box yMin] [$box yMax] $rows]} {
        dict set clock_reroute [$net getName] "pin [$iterm getName] on a worker boundary"
        break
      }
    }
  }

  set signal_count 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    if {$type eq "CLOCK" && ![dict exists $clock_reroute [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    if {$type ne "CLOCK"} { incr signal_count }
  }
  puts "eco: $signal_count signal nets and [dict size $clock_reroute] clock nets rerouted"
  dict for {name reason} $clock_reroute {
    puts "eco: clock net $name rerouted, $reason"
  }

  global_connect

  file delete -force $reports/eco_drc.rpt
  set route_start [clock seconds]
  detailed_route \
    -droute_end_iter 64 \
    -output_drc $reports/eco_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
  set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

}

# The router's last violations are counted from its report. A route with
# any left is written as eco_drc.odb, not as the stage's database, and the
# stage stops once the reports below are written.
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set report [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}

if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
  error "antenna violations after the ECO route, see $reports/eco_antennas.rpt"
}
if {![design_is_routed]} {
  error "unrouted nets after the ECO route"
}
check_placement -verbose
check_supply_pins

write_db $build/[expr {$violations == 0 ? "eco.odb" : "eco_drc.odb"}]

# ----------------------------------------------------------------------------
# Reports on the new wires
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/eco.spef
}
set text [corner_slacks]
append text [format "%-28s %10d\n" "setup violations" [sta::endpoint_violation_count max]]
append text [format "%-28s %10d\n" "hold violations" [sta::endpoint_violation_count min]]
append text [format "%-28s %10d\n" "slew violations" [sta::max_slew_violation_count]]
append text [format "%-28s %10d\n" "route violations" $violations]
append text [format "%-28s %10.1f\n" "detailed route minutes" $route_minutes]
write_report $reports/eco_slack.rpt $text
report_check_types -max_slew -violators > $reports/eco_slew.rpt

if {$violations > 0} {
  error "$violations route violations after the ECO route, see $reports/eco_drc.rpt"
}
