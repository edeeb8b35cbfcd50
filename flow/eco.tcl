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

set text [corner_slacks]
append text [format "%-28s %10d\n" "setup violations" [sta::endpoint_violation_count max]]
append text [format "%-28s %10d\n" "hold violations" [sta::endpoint_violation_count min]]
write_report $reports/eco_slack_before.rpt $text
report_check_types -max_slew -violators > $reports/eco_slew_before.rpt

# Cells as routed, to find what the repair changes
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# Wires of every net on a changed cell are removed, and so are those of the
# nets in the router's last violations. The nets of the cells beside a
# changed cell go too: with their old wires kept, the router found no access
# point on a neighbour's pin (DRT-1231) and stopped.
proc signal_nets {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend found $net }
  }
  return $found
}

set bucket_width 5000
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend buckets [list [$box yMin] [expr {[$box xMin] / $bucket_width}]] $inst
}

# Nets of a cell and of the cells beside it, in its row and the rows above
# and below, added to the dict named by nets_name; returns the neighbours
proc nets_around {inst nets_name} {
  upvar $nets_name nets
  global buckets bucket_width
  foreach net [signal_nets $inst] { dict set nets [$net getName] $net }
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set column [expr {[$box xMin] / $bucket_width}]
  set count 0
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
    foreach x [list [expr {$column - 1}] $column [expr {$column + 1}]] {
      if {![dict exists $buckets [list $y $x]]} continue
      foreach other [dict get $buckets [list $y $x]] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - 1000 || [$near xMin] > [$box xMax] + 1000} continue
        incr count
        foreach net [signal_nets $other] { dict set nets [$net getName] $net }
      }
    }
  }
  return $count
}

set nets [dict create]
set neighbours 0
foreach inst $changed {
  incr neighbours [nets_around $inst nets]
}
puts "eco: $neighbours cells beside the changed ones"
set report [open $reports/drt_drc.rpt]
foreach line [split [read $report] \n] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of the router's report is not in the database" }
    dict set nets [$net getName] $net
  }
}
close $report
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets rerouted"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

global_connect

# A pin whose old access via went with its net's wire can find every access
# point taken by the wires kept around it (DRT-1231). The router stops on the
# first such pin. Its cell and the cells beside it then lose their wires too,
# and the route starts again. The pin's name is taken from the router's
# messages, which are copied to a string as they are printed.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter 64 -output_drc $reports/eco_drc.rpt -verbose 1} message]
  set messages [utl::teeStringEnd]
  if {!$failed} break
  if {$message ne "DRT-1231" || $attempt == 6} {
    error "ECO route, attempt $attempt: $message"
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages]
  set cleared [dict create]
  foreach {- pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { error "ECO route: no cell for pin $pin" }
    nets_around $inst cleared
  }
  if {[dict size $cleared] == 0} { error "ECO route, attempt $attempt: no pin named in the router's messages" }
  dict for {name net} $cleared {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: route attempt $attempt stopped on DRT-1231, [dict size $cleared] more nets rerouted"
}

if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
  error "antenna violations after the ECO route, see $reports/eco_antennas.rpt"
}
if {![design_is_routed]} {
  error "unrouted nets after the ECO route"
}
check_placement -verbose
check_supply_pins

write_db $build/eco.odb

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
write_report $reports/eco_slack.rpt $text
report_check_types -max_slew -violators > $reports/eco_slew.rpt
