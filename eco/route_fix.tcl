# ============================================================================
# route_fix.tcl : one start of the local reroute of the stateless revision
# ============================================================================

# Each start is an OpenROAD session of its own, run by eco/eco.mk until the
# reroute ends; what the starts hand on is written to route_fix_state.tcl in
# the build folder, which the make rule removes before the first start.
#
# A round reroutes, from their guides and with every other wire kept, the
# nets that the markers name and the signal nets on cells within a halo of
# 2 um times the round around them (eco/route_repair.tcl). The first round
# starts from route.odb and the route stage's markers, a later one from the
# previous round's route_fix.odb and markers, up to three rounds.
#
# With the other wires kept, the router stopped with DRT-1231 on pins of
# nets that kept their wires, far from the markers (on R17's edit two flops
# of the dispatcher's queue, then three others). Each round therefore also
# removes the wires of every net with a pin on a worker boundary of the
# router's first three passes (flow/worker_boundary.tcl). Should the router still
# stop with DRT-1231, the start ends with exit code 3 after adding those
# pins to the state, and the next start removes their nets' wires as well. In one session, a second start kept the
# failed start's markers in the router's count (403, then 808 and 1,253), so
# every start reads the database afresh. A start that meets DRT-1231 only at
# pins whose nets it had already removed, or stops on anything else, fails.
#
# Exit codes: 0 the reroute has ended (route_fix.odb holds it when a round
# was run), 3 start again, anything else a failure.

set flow_corners {slow fast}
source flow/setup.tcl
source [file dirname [info script]]/route_repair.tcl

set state_file  $build/route_fix_state.tcl
set fix_round   1
set fix_pins    {}
set fix_starts  0
set fix_minutes 0.0
set fix_done    0
if {[file exists $state_file]} { source $state_file }
if {$fix_done} { error "route fix: the state says the reroute has ended, remove $state_file to start again" }
incr fix_starts

proc write_state {} {
  set file [open $::state_file w]
  foreach name {fix_round fix_pins fix_starts fix_minutes fix_done} {
    puts $file [list set $name [set ::$name]]
  }
  close $file
}

# Markers the round starts from
set markers_file $reports/eco_layout_markers.rpt
if {$fix_round == 1} {
  file delete -force $markers_file
  if {[file exists $reports/eco_layout_drc.rpt]} {
    file copy $reports/eco_layout_drc.rpt $markers_file
  }
  set start_db $build/route.odb
} else {
  set start_db $build/route_fix.odb
}
if {[route_violations $markers_file] == 0} {
  puts "route fix: no markers before round $fix_round"
  set fix_done 1
  write_state
  exit 0
}

read_db $start_db
set ::clock_tree_built 1
prepare_design
set block [ord::get_db_block]

set dbu     [$block getDefUnits]
set markers [route_markers $markers_file]
set nets    [repair_nets $block $markers [expr {round(2.0 * $fix_round * $dbu)}]]
foreach pin $fix_pins {
  set net [pin_net $block $pin]
  dict set nets [$net getName] $net
}
set removed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}

# Nets with a pin on a worker boundary of the router's first three passes, as in the
# route stage
source flow/worker_boundary.tcl
set boundary 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || [boundary_pin $net] eq ""} continue
  odb::dbWire_destroy $wire
  incr boundary
}
puts "route fix: round $fix_round, start $fix_starts, [llength $markers] markers,\
      wires of $removed nets removed (halo [expr {2.0 * $fix_round}] um, [llength $fix_pins] pins)\
      and of $boundary nets on worker boundaries"

set report $reports/eco_layout_fix.rpt
file delete -force $report
set route_start [clock seconds]
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -droute_end_iter 64 \
    -output_drc $report \
    -drc_report_iter_step 10 \
    -verbose 1
} message]
set output [utl::teeStringEnd]
set fix_minutes [expr {$fix_minutes + ([clock seconds] - $route_start) / 60.0}]

if {$failed} {
  set pins [access_pins $output]
  if {[llength $pins] == 0} {
    error "route fix: the router stopped: $message"
  }
  set new {}
  foreach pin $pins {
    if {$pin ni $fix_pins} { lappend new $pin }
  }
  if {[llength $new] == 0} {
    error "route fix: DRT-1231 again at pins whose nets were rerouted: [join $pins {, }]"
  }
  lappend fix_pins {*}$new
  write_state
  puts "route fix: start $fix_starts stopped on DRT-1231 at [llength $new] pins ([join $new {, }]);\
        the next start reroutes their nets as well"
  exit 3
}

write_db $build/route_fix.odb
set left [route_violations $report]
file delete -force $markers_file $reports/eco_layout_markers_round_$fix_round.rpt
if {[file exists $report]} {
  file copy $report $markers_file
  file copy $report $reports/eco_layout_markers_round_$fix_round.rpt
}
puts "route fix: round $fix_round leaves $left markers"
if {$left == 0 || $fix_round == 3} {
  set fix_done 1
  write_state
  exit 0
}
incr fix_round
set fix_pins {}
write_state
exit 3
