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

# FLOW_ECO_ROUTE selects the reroute. "full" routes every signal net again
# from its guides (R17: 103 minutes on this machine). "kept" routes the nets
# whose pins the repair changed and every net with a pin on a worker boundary
# of the router's first three passes (flow/worker_boundary.tcl), and keeps every
# other wire. "held" routes the first kind only, with every other wire held
# as special wires (flow/held_route.tcl), and has not run on this block.
set eco_route [expr {[info exists ::env(FLOW_ECO_ROUTE)] ? $::env(FLOW_ECO_ROUTE) : "full"}]
if {$eco_route ni {full kept held}} { error "eco: FLOW_ECO_ROUTE is $eco_route, not full, kept or held" }
source [file dirname [info script]]/worker_boundary.tcl

# Nets that the repair changed
if {$eco_route in {kept held}} {
  set reroute [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]
        || [$net getWire] eq "NULL"} {
      dict set reroute $name "pins changed"
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $reroute [$net getName]]} {
        dict set reroute [$net getName] "changed cell"
      }
    }
  }
  set report [open $reports/drt_drc.rpt]
  foreach line [split [read $report] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {[$block findNet $name] eq "NULL"} { error "net $name of the router's report is not in the database" }
      if {![dict exists $reroute $name]} { dict set reroute $name "route violation" }
    }
  }
  close $report
  puts "eco: [dict size $reroute] nets changed by the repair"
}

if {$eco_route eq "held"} {

  global_connect
  source [file dirname [info script]]/held_route.tcl
  set route_start [clock seconds]
  held_route [dict keys $reroute] $reports/eco_held
  set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

} else {

  # The router's first three passes route again every wire inside each of their
  # workers, and stop with DRT-1231 where a kept wire ends on a pin's M2
  # metal across a worker boundary from the pin's access points. "full"
  # therefore routes every signal net again, and a clock net keeps its
  # wires unless a changed cell is on it, the last route reported it, or one
  # of its pins is on a worker boundary. "kept" removes the wires of the
  # changed nets and of every net with a pin on a boundary, clock nets
  # included.
  if {$eco_route eq "full"} {
    set reroute [dict create]
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          dict set reroute [$net getName] "changed cell"
        }
      }
    }
    set report [open $reports/drt_drc.rpt]
    foreach line [split [read $report] \n] {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "net $name of the router's report is not in the database" }
        if {[$net getSigType] eq "CLOCK"} { dict set reroute [$net getName] "route violation" }
      }
    }
    close $report
  }

  set counts [dict create SIGNAL 0 CLOCK 0 kept 0]
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $reroute $name] && ($eco_route eq "kept" || $type eq "CLOCK")} {
      set pin [boundary_pin $net]
      if {$pin eq ""} {
        dict incr counts kept
        continue
      }
      dict set reroute $name "pin $pin on a worker boundary"
    }
    odb::dbWire_destroy $wire
    dict incr counts [expr {$type eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  }
  puts "eco: [dict get $counts SIGNAL] signal nets and [dict get $counts CLOCK] clock nets rerouted,\
        [dict get $counts kept] nets kept"
  dict for {name reason} $reroute {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      puts "eco: clock net $name rerouted, $reason"
    }
  }

  global_connect

  file delete -force $reports/eco_drc.rpt
  set route_start [clock seconds]
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter 64 \
      -output_drc $reports/eco_drc.rpt \
      -drc_report_iter_step 10 \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
  if {$failed} {
    set stops [lsearch -all -inline [split $output "\n"] *DRT-1231*]
    if {[llength $stops]} {
      error "eco: the router stopped on kept wires after [format %.1f $route_minutes] minutes: [join $stops {; }]"
    }
    error "eco: the router stopped: $message"
  }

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
