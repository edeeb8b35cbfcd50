# ============================================================================
# regions.tcl : floorplan regions and their cell density
# ============================================================================

# Regions follow the macros: the north band's gaps and pin channels, and the
# south band's engine columns with their history channels. Each region is
# {name lx ly ux uy} in database units.
proc floorplan_regions {block} {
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
  foreach bank {0 1 2 3} {
    if {![dict exists $stores $bank]} { error "regions: context bank $bank not found" }
  }
  if {![dict size $histories]} { error "regions: no history banks found" }

  set north_ly   [[dict get $stores 0] yMin]
  set south_uy   $north_ly
  set history_ly [[dict get $histories 0 even] yMin]
  lassign [lmap bank {0 1 2 3} {dict get $stores $bank}] s0 s1 s2 s3

  set regions {}
  lappend regions [list "north west gap"    [$core xMin] $north_ly [$s0 xMin] [$core yMax]]
  lappend regions [list "north channel 0-1" [$s0 xMax]   $north_ly [$s1 xMin] [$core yMax]]
  lappend regions [list "north middle gap"  [$s1 xMax]   $north_ly [$s2 xMin] [$core yMax]]
  lappend regions [list "north channel 2-3" [$s2 xMax]   $north_ly [$s3 xMin] [$core yMax]]
  lappend regions [list "north east gap"    [$s3 xMax]   $north_ly [$core xMax] [$core yMax]]

  set engines [dict size $histories]
  for {set engine 0} {$engine < $engines} {incr engine} {
    set even [dict get $histories $engine even]
    set odd  [dict get $histories $engine odd]
    set lx [expr {$engine == 0 ? [$core xMin] :
      ([[dict get $histories [expr {$engine - 1}] odd] xMax] + [$even xMin]) / 2}]
    set ux [expr {$engine == $engines - 1 ? [$core xMax] :
      ([$odd xMax] + [[dict get $histories [expr {$engine + 1}] even] xMin]) / 2}]
    lappend regions [list "south column $engine"    $lx [$core yMin] $ux $south_uy]
    lappend regions [list "history channel $engine" [$even xMax] $history_ly [$odd xMin] $south_uy]
  }
  return $regions
}

proc region_overlap {alx aly aux auy blx bly bux buy} {
  set w [expr {min($aux, $bux) - max($alx, $blx)}]
  set h [expr {min($auy, $buy) - max($aly, $bly)}]
  expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}
}

# {name rows_um2 cells_um2 density spares_um2} for each region. Soft-blocked
# channels count apart from the columns around them, so a region that is not
# a channel leaves out their rows and cells. A cell belongs where its centre
# lies. Fill and decap cells are left out, so that a filled database reads as
# placed. Spare cells occupy rows and count in the cell area, which
# spares_um2 repeats.
proc region_densities {block regions} {
  set dbu   [$block getDefUnits]
  set scale [expr {double($dbu) * $dbu}]

  set channels {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Row area
  set rows [lmap region $regions {expr 0.0}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set index 0
    foreach region $regions {
      lassign $region name lx ly ux uy
      set area [region_overlap $lx $ly $ux $uy {*}$row_box]
      if {$area > 0 && ![string match *channel* $name]} {
        foreach channel $channels {
          lassign $channel clx cly cux cuy
          set area [expr {$area - [region_overlap [expr {max($lx, $clx)}] [expr {max($ly, $cly)}] \
            [expr {min($ux, $cux)}] [expr {min($uy, $cuy)}] {*}$row_box]}]
        }
      }
      lset rows $index [expr {[lindex $rows $index] + $area}]
      incr index
    }
  }

  # Cell area
  set cells  [lmap region $regions {expr 0.0}]
  set spares [lmap region $regions {expr 0.0}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set in_channel 0
    foreach channel $channels {
      lassign $channel clx cly cux cuy
      if {$x >= $clx && $x < $cux && $y >= $cly && $y < $cuy} { set in_channel 1; break }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set index 0
    foreach region $regions {
      lassign $region name lx ly ux uy
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy &&
          ($in_channel == 0 || [string match *channel* $name])} {
        lset cells $index [expr {[lindex $cells $index] + $area}]
        if {[string match spare_* [$inst getName]]} {
          lset spares $index [expr {[lindex $spares $index] + $area}]
        }
      }
      incr index
    }
  }

  set result {}
  foreach region $regions row_area $rows cell_area $cells spare_area $spares {
    set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
    lappend result [list [lindex $region 0] [expr {$row_area / $scale}] [expr {$cell_area / $scale}] $density \
      [expr {$spare_area / $scale}]]
  }
  return $result
}
