# ============================================================================
# eco_vt.tcl : threshold swaps on the last setup misses
# ============================================================================

set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/spare_cells.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
prepare_design
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

foreach corner $flow_corners {
  read_spef -corner $corner $build/eco.spef
}

set text [corner_slacks]
append text [format "%-28s %10d\n" "setup violations" [sta::endpoint_violation_count max]]
append text [format "%-28s %10d\n" "hold violations" [sta::endpoint_violation_count min]]
write_report $reports/eco_vt_before.rpt $text

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Every threshold flavour of a cell has the same footprint and pins, so a
# swap to SLVT needs no new wire, only a new stream. The cells on paths
# below the margin at SS are swapped, worst path first, and a swap that takes
# a hold slack at FF under the hold margin is taken back.
set setup_margin 6.0
set hold_margin  5.0
set swapped      {}
set db           [ord::get_db]

proc hold_slack_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
               -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} break
  # Paths go stale once a cell changes, so the candidates are listed first
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {$inst ne "NULL" && [lsearch -exact $candidates $inst] < 0} { lappend candidates $inst }
    }
  }
  set changed 0
  foreach inst $candidates {
    if {[lsearch -exact $swapped [$inst getName]] >= 0} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_L$} $master -> stem]} continue
    if {[regexp {^(DFF|SDF|ICG)} $master]} continue
    if {[is_spare $inst]} continue
    set fast [$db findMaster ${stem}_SL]
    if {$fast eq "NULL"} continue
    $inst swapMaster $fast
    if {[hold_slack_through $inst] < $hold_margin} {
      $inst swapMaster [$db findMaster $master]
      continue
    }
    lappend swapped [$inst getName]
    incr changed
  }
  # A swapped cell loses the annotation of its nets, so the extraction is
  # read again before the next round
  foreach corner $flow_corners {
    read_spef -corner $corner $build/eco.spef
  }
  puts [format "eco_vt, round %d: %d paths under %.1f ps, %d cells to SLVT" \
          $round [llength $paths] $setup_margin $changed]
  if {$changed == 0} break
}

# The reroute can leave a pin a few ps over the slew limit that repair_design
# met at global route. Its driver goes to SLVT, in the same footprint.
set slew_report [with_output_to_variable text_slew {report_check_types -max_slew -violators}]
foreach line [split $text_slew \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {$inst eq "NULL" || [lsearch -exact $swapped [$inst getName]] >= 0} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_L$} $master -> stem]} continue
    if {[regexp {^(DFF|SDF|ICG)} $master] || [is_spare $inst]} continue
    set fast [$db findMaster ${stem}_SL]
    if {$fast eq "NULL"} continue
    $inst swapMaster $fast
    if {[hold_slack_through $inst] < $hold_margin} {
      $inst swapMaster [$db findMaster $master]
      continue
    }
    lappend swapped [$inst getName]
    puts "eco_vt: [$inst getName] to SLVT for the slew at $name"
  }
}
foreach corner $flow_corners {
  read_spef -corner $corner $build/eco.spef
}

# ----------------------------------------------------------------------------
# Database and report
# ----------------------------------------------------------------------------

write_db $build/eco_vt.odb

set text [corner_slacks]
append text [format "%-28s %10d\n" "setup violations" [sta::endpoint_violation_count max]]
append text [format "%-28s %10d\n" "hold violations" [sta::endpoint_violation_count min]]
append text [format "%-28s %10d\n" "slew violations" [sta::max_slew_violation_count]]
append text [format "%-28s %10d\n" "cells to SLVT" [llength $swapped]]
write_report $reports/eco_vt.rpt $text
write_report $reports/eco_vt_cells.txt "[join $swapped \n]\n"
puts -nonewline $text

if {[sta::endpoint_violation_count max] > 0 || [sta::endpoint_violation_count min] > 0} {
  error "eco_vt: timing violations remain after the swaps"
}
if {[sta::max_slew_violation_count] > 0} {
  error "eco_vt: slew violations remain after the swaps"
}
