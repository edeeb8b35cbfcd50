# ============================================================================
# report_place.tcl : timing, region density and congestion at placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build/place.odb
prepare_design

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Timing, slow corner with ideal clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set text ""
append text [format "%-28s %10.1f\n" "worst setup slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
append text [format "%-28s %10.1f\n" "total negative slack (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
append text [format "%-28s %10.1f\n" "worst hold slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
append text [format "%-28s %10d\n" "setup violations" [sta::endpoint_violation_count max]]
append text [format "%-28s %10d\n" "hold violations" [sta::endpoint_violation_count min]]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
append text [format "%-28s %10d\n" "cells, taps excluded" $cells]
append text [format "%-28s %9.1f%%\n" "SLVT share" [expr {100.0 * $slvt / $cells}]]

append text "\nsetup endpoints within 50 ps of failing, by start and end unit\n"
append text [units_report 50]
write_report $reports/place_timing.rpt $text

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_paths.rpt

# ----------------------------------------------------------------------------
# Region density
# ----------------------------------------------------------------------------

# Regions follow the macros: the north band's gaps and pin channels, and the
# south band's engine columns with their history channels.
set core [$block getCoreArea]
set stores {}
set histories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_store\[(\d+)\]} $name -> bank]} {
    dict set stores $bank [$inst getBBox]
  } elseif {[regexp {^g_engine\[(\d+)\]\.u_engine/u_hist_(even|odd)} $name -> engine half]} {
    dict set histories $engine $half [$inst getBBox]
  }
}
set north_ly [[dict get $stores 0] yMin]
set south_uy $north_ly
set history_ly [[dict get $histories 0 even] yMin]

set regions {}
proc region {name lx ly ux uy} {
  upvar regions regions
  lappend regions [list $name $lx $ly $ux $uy]
}
set s0 [dict get $stores 0]; set s1 [dict get $stores 1]
set s2 [dict get $stores 2]; set s3 [dict get $stores 3]
region "north west gap"     [$core xMin] $north_ly [$s0 xMin] [$core yMax]
region "north channel 0-1"  [$s0 xMax]   $north_ly [$s1 xMin] [$core yMax]
region "north middle gap"   [$s1 xMax]   $north_ly [$s2 xMin] [$core yMax]
region "north channel 2-3"  [$s2 xMax]   $north_ly [$s3 xMin] [$core yMax]
region "north east gap"     [$s3 xMax]   $north_ly [$core xMax] [$core yMax]
set engines [dict size $histories]
for {set engine 0} {$engine < $engines} {incr engine} {
  set even [dict get $histories $engine even]
  set odd  [dict get $histories $engine odd]
  set lx [expr {$engine == 0 ? [$core xMin] :
    ([[dict get $histories [expr {$engine - 1}] odd] xMax] + [$even xMin]) / 2}]
  set ux [expr {$engine == $engines - 1 ? [$core xMax] :
    ([$odd xMax] + [[dict get $histories [expr {$engine + 1}] even] xMin]) / 2}]
  region "south column $engine"     $lx [$core yMin] $ux $south_uy
  region "history channel $engine"  [$even xMax] $history_ly [$odd xMin] $south_uy
}

# Soft-blocked channels count apart from the columns around them
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend channels [$blockage getBBox] }
}
proc overlap {alx aly aux auy blx bly bux buy} {
  set w [expr {min($aux, $bux) - max($alx, $blx)}]
  set h [expr {min($auy, $buy) - max($aly, $bly)}]
  expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}
}
proc in_channel {x y} {
  foreach box $::channels {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
  }
  return 0
}

set text [format "%-22s %10s %10s %8s\n" region "rows um2" "cells um2" "density"]
set worst 0.0
foreach item $regions {
  lassign $item name lx ly ux uy
  set channel [string match *channel* $name]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [overlap $lx $ly $ux $uy [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {!$channel} {
      foreach c $channels {
        set part [overlap [expr {max($lx, [$c xMin])}] [expr {max($ly, [$c yMin])}] \
          [expr {min($ux, [$c xMax])}] [expr {min($uy, [$c yMax])}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set area [expr {$area - $part}]
      }
    }
    set rows [expr {$rows + $area}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $lx || $x >= $ux || $y < $ly || $y >= $uy} continue
    if {!$channel && [in_channel $x $y]} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  set scale [expr {double($dbu) * $dbu}]
  set density [expr {$rows > 0 ? $cells / $rows : 0.0}]
  if {!$channel} { set worst [expr {max($worst, $density)}] }
  append text [format "%-22s %10.1f %10.1f %7.1f%%\n" $name [expr {$rows / $scale}] \
    [expr {$cells / $scale}] [expr {100 * $density}]]
}
append text [format "%-22s %29.1f%%\n" "worst outside channels" [expr {100 * $worst}]]
write_report $reports/place_density.rpt $text

# ----------------------------------------------------------------------------
# Congestion at global route
# ----------------------------------------------------------------------------

# The clock and scan_en are left out, as their trees come with the clock tree.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $reports/place_congestion.rpt

# Overflow by region, from the router's list of congested gcells
set overflow [dict create]
set count 0
set file [open $reports/place_congestion.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> count]} continue
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> lx ly ux uy]} continue
  set x [expr {($lx + $ux) / 2 * $dbu}]
  set y [expr {($ly + $uy) / 2 * $dbu}]
  set where "elsewhere"
  foreach item [concat [lsearch -all -inline $regions {*channel*}] [lsearch -all -inline -not $regions {*channel*}]] {
    lassign $item name rlx rly rux ruy
    if {$x >= $rlx && $x < $rux && $y >= $rly && $y < $ruy} { set where $name; break }
  }
  dict incr overflow $where $count
}
close $file
set text [format "%-22s %12s\n" region "overflow"]
set total 0
foreach item [concat $regions {{elsewhere}}] {
  set name [lindex $item 0]
  set value [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}]
  append text [format "%-22s %12d\n" $name $value]
  incr total $value
}
append text [format "%-22s %12d\n" total $total]
write_report $reports/place_congestion_regions.rpt $text
