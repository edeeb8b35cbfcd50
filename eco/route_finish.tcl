# ============================================================================
# route_finish.tcl : route repair, fill and views of the stateless revision
# ============================================================================

set flow_corners {slow fast}
source flow/setup.tcl

# The route stage's database, or the local reroute's when eco/route_fix.tcl
# ran a round (its state file says that the reroute has ended)
set state_file $build/route_fix_state.tcl
if {![file exists $state_file]} {
  error "route finish: no $state_file, the local reroute (eco/route_fix.tcl) has not run"
}
source $state_file
if {!$fix_done} {
  error "route finish: the local reroute has not ended, see $state_file"
}
if {[file exists $build/route_fix.odb]} {
  read_db $build/route_fix.odb
} else {
  read_db $build/route.odb
}
set ::clock_tree_built 1
prepare_design
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair of the last markers
# ----------------------------------------------------------------------------

# The markers that the local reroute left (none when the route stage left
# none)
source [file dirname [info script]]/route_repair.tcl
set markers        $reports/eco_layout_markers.rpt
set repair_rounds  [expr {[file exists $build/route_fix.odb] ? $fix_round : 0}]
set repair_minutes $fix_minutes
set violations     [route_violations $markers]
if {[check_antennas -report_file $reports/eco_layout_antennas.rpt]} {
  error "antenna violations after the route repair, see $reports/eco_layout_antennas.rpt"
}
if {![design_is_routed]} {
  error "unrouted nets after the route repair"
}
if {$violations > 0} {
  write_db $build/eco_layout_drc.odb
  error "$violations route violations after $repair_rounds repair rounds, see $markers"
}


# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# A filler that sits where the base had one, of the same master, takes the
# base filler's name, so that only the fill around the edit reads as new.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_LAYOUT_START)
set base_fill [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    dict set base_fill [list $master {*}[$inst getLocation]] [$inst getName]
  }
}
odb::dbDatabase_destroy $base_db

set block [ord::get_db_block]
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    $inst rename "eco_fill_new_[llength $fill]"
    lappend fill $inst
  }
}
set fill_kept 0
set fill_added 0
foreach inst $fill {
  set key [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $base_fill $key]} {
    $inst rename [dict get $base_fill $key]
    incr fill_kept
  } else {
    $inst rename "eco_fill_[incr fill_added]"
  }
}
puts "eco: [llength $fill] fillers, $fill_kept of them as in the base"

check_placement -verbose
global_connect
check_supply_pins

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/6_final.spef
}
set text [corner_slacks]
append text [format "%-28s %10d\n" "setup violations" [sta::endpoint_violation_count max]]
append text [format "%-28s %10d\n" "hold violations" [sta::endpoint_violation_count min]]
append text [format "%-28s %10d\n" "slew violations" [sta::max_slew_violation_count]]
append text [format "%-28s %10d\n" "route violations" $violations]
append text [format "%-28s %10d\n" "route repair rounds" $repair_rounds]
append text [format "%-28s %10d\n" "route repair starts" $fix_starts]
append text [format "%-28s %10.1f\n" "route repair minutes" $repair_minutes]
write_report $reports/eco_layout_slack.rpt $text
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/eco_layout_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/eco_layout_hold.rpt
