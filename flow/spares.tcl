# ============================================================================
# spares.tcl : spare cell groups on a grid over the logic area
# ============================================================================

# Spare flops and clock gates get no dont_touch, since a dont_touch flop
# stops the tree builder (ODB-0370). With a tied clock and an open output
# they lie on no clock net and no timing path, so repair leaves them alone.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/spare_cells.tcl

read_db $build/place.odb
prepare_design

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set pitch_goal 15.0

if {[llength [lmap inst [$block getInsts] {expr {[is_spare $inst] ? $inst : [continue]}}]]} {
  error "spares: the placement already holds spare cells"
}

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# ----------------------------------------------------------------------------
# Rows kept for the tree's gate copies and hold cells
# ----------------------------------------------------------------------------

# The same rows that global placement blocked: every sixth row of the west
# gap and every fifth of the middle gap above the context banks' lower edge.
proc store_bank {bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq "g_store\[$bank\].u_store/u_ram"} { return $inst }
  }
  error "spares: context bank $bank not found"
}

proc kept_rows {lx ux ly step} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $ly && [$box xMin] >= $lx && [$box xMax] <= $ux} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set kept {}
  set index 0
  foreach item [lsort -integer -index 0 $rows] {
    if {$index % $step == $step / 2} { lappend kept [lindex $item 1] }
    incr index
  }
  if {![llength $kept]} {
    error "spares: no rows found between $lx and $ux"
  }
  return $kept
}

set bank0 [[store_bank 0] getBBox]
set bank1 [[store_bank 1] getBBox]
set bank2 [[store_bank 2] getBBox]
set kept [concat \
  [kept_rows [$core xMin] [$bank0 xMin] [$bank0 yMin] 6] \
  [kept_rows [$bank1 xMax] [$bank2 xMin] [$bank1 yMin] 5]]
set kept_ids [lmap row $kept {$row getId}]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Keep-outs: the pin channels and macro channels (soft blockages of the
# floorplan) and any other placement blockage
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_keepout {lx ly ux uy} {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$lx < $bx1 && $ux > $bx0 && $ly < $by1 && $uy > $by0} { return 1 }
  }
  return 0
}

# Occupied intervals of each row, in DBU, from every placed cell
set rows {}
foreach row [$block getRows] {
  if {[$row getId] in $kept_ids} continue
  set box [$row getBBox]
  lappend rows $row
  set busy([$row getId]) {}
}
set row_height [[[lindex $rows 0] getSite] getHeight]

foreach row $rows {
  lappend rows_at([[$row getBBox] yMin]) $row
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![info exists rows_at([$box yMin])]} continue
  foreach row $rows_at([$box yMin]) {
    set rbox [$row getBBox]
    if {[$box xMin] < [$rbox xMax] && [$box xMax] > [$rbox xMin]} {
      lappend busy([$row getId]) [list [$box xMin] [$box xMax]]
    }
  }
}
foreach row $rows {
  set rbox [$row getBBox]
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < [$rbox yMax] && $by1 > [$rbox yMin]} {
      lappend busy([$row getId]) [list $bx0 $bx1]
    }
  }
  set busy([$row getId]) [lsort -integer -index 0 $busy([$row getId])]
}

# The legal x nearest x of a cell of width width in row, or "" if none
proc nearest_free {row x width} {
  set rbox  [$row getBBox]
  set site  [[$row getSite] getWidth]
  set x0    [$rbox xMin]
  set best  ""
  set start $x0
  foreach interval [concat $::busy([$row getId]) [list [list [$rbox xMax] [$rbox xMax]]]] {
    lassign $interval lo hi
    set end [expr {min($lo, [$rbox xMax])}]
    # Free gap from start to end, positions on the site grid from the row's
    # origin
    set first [expr {$x0 + int(ceil(double($start - $x0) / $site)) * $site}]
    set last  [expr {$x0 + int(floor(double($end - $width - $x0) / $site)) * $site}]
    if {$last >= $first} {
      set want [expr {$x0 + round(double($x - $width / 2 - $x0) / $site) * $site}]
      set at   [expr {max($first, min($last, $want))}]
      if {$best eq "" || abs($at + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
        set best $at
      }
    }
    set start [expr {max($start, $hi)}]
  }
  return $best
}

proc take {row lx ux} {
  set list $::busy([$row getId])
  lappend list [list $lx $ux]
  set ::busy([$row getId]) [lsort -integer -index 0 $list]
}

# The row and x nearest the point (x, y) for a cell of width width, within
# reach (DBU) of the point's row
proc place_near {x y width reach} {
  set best {}
  foreach row $::rows {
    set rbox [$row getBBox]
    set dy [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2 - $y)}]
    if {$dy > $reach / 2} continue
    set at [nearest_free $row $x $width]
    if {$at eq ""} continue
    set cost [expr {abs($at + $width / 2 - $x) + $dy}]
    if {$cost > $reach} continue
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $row $at]
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set core_w [expr {[$core xMax] - [$core xMin]}]
set core_h [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round([um $core_w] / $pitch_goal))}]
set lines   [expr {max(1, round([um $core_h] / $pitch_goal))}]
set pitch_x [expr {$core_w / $columns}]
set pitch_y [expr {$core_h / $lines}]

# A point holds a group if a row of logic lies under it, outside the kept
# rows and the keep-outs
proc row_under {x y} {
  foreach row $::rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  # A kept row under the point: the nearest row of logic serves
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

set points {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + round(($i + 0.5) * $pitch_x)}]
    set y [expr {[$core yMin] + round(($j + 0.5) * $pitch_y)}]
    if {[row_under $x $y] eq ""} continue
    if {[in_keepout $x $y [expr {$x + 1}] [expr {$y + 1}]]} continue
    lappend points [list $x $y]
  }
}
puts "spares: grid of $columns x $lines points at [format %.2f [um $pitch_x]] x [format %.2f [um $pitch_y]] um, [llength $points] over rows of logic"

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set db [ord::get_db]
set reach [dbu 6.0]
set groups {}
set spare_insts {}
set combinational {}
set tie_nets {}
set index 0
foreach point $points {
  lassign $point x y
  set group [format g%02d $index]
  set cells {}
  set tie_master [$db findMaster $::spare_tie_master]
  if {$tie_master eq "NULL"} { error "spares: no master $::spare_tie_master" }
  lappend cells [list tielo $tie_master spare_${group}_tielo]
  foreach {kind name count} [spare_group_mix $index] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $kind $master spare_${group}_$kind$k]
    }
  }
  # Widest first, so that the group stays compact
  set cells [lsort -integer -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $cells]
  set placed {}
  foreach cell $cells {
    lassign $cell kind master name
    set width [$master getWidth]
    set spot [place_near $x $y $width $reach]
    if {![llength $spot]} {
      error "spares: no free site within [um $reach] um of ([format %.2f [um $x]], [format %.2f [um $y]]) for $name"
    }
    lassign $spot cost row at
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $at [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    take $row $at [expr {$at + $width}]
    lappend placed [list $kind $inst]
    lappend spare_insts $inst
    if {$kind ni {flop icg}} { lappend combinational $inst }
  }
  # Tie-low net on every input
  set net [odb::dbNet_create $block [spare_tie_net_name $group]]
  lappend tie_nets $net
  foreach item $placed {
    lassign $item kind inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$kind eq "tielo"} {
        if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $net }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
  }
  lappend groups [list $group [um $x] [um $y] [llength $placed]]
  incr index
}

# Supplies first: global_connect skips a dont_touch cell (ODB-0383)
global_connect
foreach inst $combinational { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set faults [spare_faults $block]
if {[llength $faults]} {
  error "spares: [join $faults {; }]"
}
check_placement -verbose

# Units where fixes fall, each within reach of a group: the share of the
# unit's cells whose nearest group is within 15 um
set units {
  "ingress dispatcher" u_ingress/
  "bit parser 0" {g_engine[0].u_engine/u_parser/}
  "bit parser 1" {g_engine[1].u_engine/u_parser/}
  "bit parser 2" {g_engine[2].u_engine/u_parser/}
  "bit parser 3" {g_engine[3].u_engine/u_parser/}
  "copy engine 0" {g_engine[0].u_engine/u_copy/}
  "copy engine 1" {g_engine[1].u_engine/u_copy/}
  "copy engine 2" {g_engine[2].u_engine/u_copy/}
  "copy engine 3" {g_engine[3].u_engine/u_copy/}
  "swap sequencer" u_swap/
  "egress merger" u_egress/
  "APB registers" u_regs/
}
set centres [lmap group $groups {list [lindex $group 1] [lindex $group 2]}]
proc nearest_group {x y} {
  set best 1e9
  foreach centre $::centres {
    lassign $centre gx gy
    set d [expr {hypot($x - $gx, $y - $gy)}]
    if {$d < $best} { set best $d }
  }
  return $best
}
set text [format "%-22s %8s %10s %12s\n" unit cells "within 15" "farthest um"]
set short {}
foreach {unit prefix} $units {
  set count 0
  set near 0
  set far 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first $prefix $name] != 0} continue
    set box [$inst getBBox]
    set d [nearest_group [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr count
    if {$d <= 15.0} { incr near }
    set far [expr {max($far, $d)}]
  }
  if {!$count} { error "spares: no cells of the $unit ($prefix)" }
  set share [expr {100.0 * $near / $count}]
  append text [format "%-22s %8d %9.1f%% %12.1f\n" $unit $count $share $far]
  if {$share < 95.0} { lappend short "$unit ([format %.1f $share]%)" }
}

set spare_area 0.0
foreach inst $spare_insts {
  set m [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$m getWidth]] * [um [$m getHeight]]}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || [$m getType] ne "CORE"} continue
  incr cell_count
  set cell_area [expr {$cell_area + [um [$m getWidth]] * [um [$m getHeight]]}]
}
set head "spare groups [llength $groups], spare cells [llength $spare_insts] ([format %.1f $spare_area] um2)\n"
append head "core cells with spares $cell_count, without [expr {$cell_count - [llength $spare_insts]}]\n"
append head "spare share of core cell area [format %.2f [expr {100.0 * $spare_area / $cell_area}]]%\n\n"
set table [format "%-6s %9s %9s %6s\n" group "x um" "y um" cells]
foreach group $groups {
  append table [format "%-6s %9.2f %9.2f %6d\n" {*}$group]
}
write_report $reports/spares.rpt "$head$text\n$table"
puts "$head$text"
if {[llength $short]} {
  error "spares: under 95% of the cells within 15 um of a group: [join $short {, }]"
}

write_db $build/spares.odb
