# ============================================================================
# route.tcl : reroute, fill and views of the stateless revision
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

file delete -force $reports/eco_layout_drc.rpt
set route_start [clock seconds]
detailed_route \
  -droute_end_iter 64 \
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
if {$violations > 0} {
  write_db $build/eco_layout_drc.odb
  error "$violations route violations after the ECO route, see $reports/eco_layout_drc.rpt"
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
append text [format "%-28s %10.1f\n" "detailed route minutes" $route_minutes]
write_report $reports/eco_layout_slack.rpt $text
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/eco_layout_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/eco_layout_hold.rpt
