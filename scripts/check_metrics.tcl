# ============================================================================
# check_metrics.tcl : utilization and SLVT share of a database
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/spare_cells.tcl

set database $::env(METRICS_DB)
set report   $::env(METRICS_REPORT)
set text     ""
set faults   {}

proc line {message} {
  append ::text "$message\n"
}
proc fault {check message} {
  lappend ::faults "FAIL $check: $message"
}

if {![file readable $database]} {
  write_report $report "FAIL database: $database cannot be read\n"
  error "check_metrics: no database"
}
read_db $database
prepare_design
set block [ord::get_db_block]
line "database $database"

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

# Routed once any signal net has wires. The clock tree counts as built once
# every clock port drives only buffers or inverters. A floorplan still has
# its standard cells unplaced.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree 1
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { set tree 0 }
    }
  }
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$routed} {
  set stage routed
} elseif {$tree} {
  set stage "clock tree"
} elseif {$unplaced} {
  set stage floorplan
} else {
  set stage placement
}
line "stage $stage"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area   0.0
set cell_count  0
set spare_area  0.0
set spare_count 0
set macro_area  0.0
set taps        0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {[string match TAPCELL* [$master getName]]} { incr taps }
  incr cell_count
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[is_spare $inst]} {
    incr spare_count
    set spare_area [expr {$spare_area + [area_um2 $master]}]
  }
}
set dbu         [$block getDefUnits]
set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area   [expr {$core_area - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
set planned     [expr {($cell_area - $spare_area) / $free_area}]
set target      $::env(METRICS_UTILIZATION)
set tolerance   $::env(METRICS_UTILIZATION_TOLERANCE)
set limit       $::env(METRICS_UTILIZATION_LIMIT)

line ""
line "Utilization is the standard-cell area over the core area less the macro"
line "footprints. Taps count, fill and decap cells (FILLER*, DECAP*) do not."
line "Spare cells (spare_*) are not part of the planned size, so the figures are"
line "given with and without them."
line ""
line [format "%-32s %12s %12s" "" "with spares" "without"]
line [format "%-32s %12d %12d" "standard cells" $cell_count [expr {$cell_count - $spare_count}]]
line [format "%-32s %12.1f %12.1f" "standard cells, um2" $cell_area [expr {$cell_area - $spare_area}]]
line [format "%-32s %11.2f%% %11.2f%%" utilization [expr {100 * $utilization}] [expr {100 * $planned}]]
line [format "%-32s %12d" "spare cells" $spare_count]
line [format "%-32s %12.1f" "spare cells, um2" $spare_area]
line [format "%-32s %12d" "taps" $taps]
line [format "%-32s %12.1f" "core, um2" $core_area]
line [format "%-32s %12.1f" "macros, um2" $macro_area]
line ""

set early [expr {$stage in {floorplan placement}}]
if {$early} {
  set judged $planned
  set message [format "%.2f%% against the floorplan target of %.0f%% +- %.0f points, spares left out" \
    [expr {100 * $planned}] [expr {100 * $target}] [expr {100 * $tolerance}]]
  line "At floorplan and placement the figure without spares must lie within the"
  line "target's tolerance, since the target is the planned netlist's."
} else {
  set judged $utilization
  set message [format "%.2f%% at %s against a limit of %.0f%%, spares counted" [expr {100 * $utilization}] \
    $stage [expr {100 * $limit}]]
  line "The clock tree, hold repair and routing add cells, so from the clock tree on"
  line "the floorplan target is reported only. The limit is the region density limit,"
  line "and the spares occupy rows, so the figure with spares is judged. The core's"
  line "utilization cannot exceed the mean region density weighted by row area, so a"
  line "core above the limit has at least one region above it."
  line [format "%-32s %11.0f%%" "floorplan target" [expr {100 * $target}]]
}
if {$early ? abs($judged - $target) > $tolerance : $judged > $limit} {
  fault utilization $message
} else {
  line "pass utilization: $message"
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# Taps, fill and decap are physical cells without a threshold choice.
set cells  0
set area   0.0
set counts [dict create L 0 SL 0 R 0]
set areas  [dict create L 0.0 SL 0.0 R 0.0]
set spare_counts [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    fault slvt "$name has no threshold flavour"
    continue
  }
  incr cells
  set area [expr {$area + [area_um2 $master]}]
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [area_um2 $master]}]
  if {[is_spare $inst]} { dict incr spare_counts $flavour }
}
set share $::env(METRICS_SLVT_LIMIT)
line ""
line "SLVT share of the standard cells, taps, fill and decap excluded. The limit"
line "holds for the cell count. The area share is given as well. Spare cells are"
line "counted, and their clock gates are SLVT (the tree's own kind)."
line [format "%-10s %8s %8s %12s %8s" flavour cells share "area um2" share]
foreach flavour {L SL R} label {LVT SLVT RVT} {
  line [format "%-10s %8d %7.2f%% %12.1f %7.2f%%" $label [dict get $counts $flavour] \
    [expr {$cells ? 100.0 * [dict get $counts $flavour] / $cells : 0.0}] [dict get $areas $flavour] \
    [expr {$area > 0 ? 100.0 * [dict get $areas $flavour] / $area : 0.0}]]
}
set spare_total [tcl::mathop::+ {*}[dict values $spare_counts]]
line [format "%-10s %8d %7.2f%%" "spare" $spare_total [expr {$cells ? 100.0 * $spare_total / $cells : 0.0}]]
line [format "%-10s %8d %7.2f%%" "spare SLVT" [dict get $spare_counts SL] \
  [expr {$cells ? 100.0 * [dict get $spare_counts SL] / $cells : 0.0}]]
set rest [expr {$cells - $spare_total}]
line [format "SLVT share without spares %.2f%% of %d cells" \
  [expr {$rest ? 100.0 * ([dict get $counts SL] - [dict get $spare_counts SL]) / $rest : 0.0}] $rest]
set slvt [expr {$cells ? double([dict get $counts SL]) / $cells : 0.0}]
set message [format "%.2f%% of %d cells, limit %.0f%%" [expr {100 * $slvt}] $cells [expr {100 * $share}]]
if {!$cells} {
  fault slvt "no standard cells found"
} elseif {$slvt > $share} {
  fault slvt $message
} else {
  line "pass slvt: $message"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

line ""
foreach message $faults { line $message }
write_report $report $text
if {[llength $faults]} {
  error "check_metrics: [llength $faults] failures in $database"
}
