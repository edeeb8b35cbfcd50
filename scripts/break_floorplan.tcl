# ============================================================================
# break_floorplan.tcl : bad copies for the floorplan check's self-test
# ============================================================================

source [file dirname [info script]]/../flow/spare_cells.tcl

read_db $::env(FLOW_CHECK_SOURCE)

set block [ord::get_db_block]
set fault [expr {[info exists ::env(FLOW_CHECK_BREAK)] ? $::env(FLOW_CHECK_BREAK) : "floorplan"}]

# The first spare flop by name. Its tie net is dont_touch, which stops any
# disconnect (ODB-0372), so the flag is cleared.
proc spare_flop {block} {
  set flops [lmap inst [$block getInsts] {
    expr {[is_spare $inst] && [string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
  if {![llength $flops]} { error "break_floorplan: no spare flop in $::env(FLOW_CHECK_SOURCE)" }
  set flop [$block findInst [lindex [lsort -dictionary $flops] 0]]
  set tie [[$flop findITerm SI] getNet]
  if {$tie ne "NULL"} { $tie setDoNotTouch 0 }
  return $flop
}

# FLOW_CHECK_BREAK names the fault of the copy, and the floorplan check must
# fail on each.
switch -- $fault {
  floorplan {
    # in_valid on the east edge, one history bank turned to N so that its
    # pair no longer faces its channel, and die and core 0.432 um narrower,
    # which also takes the die area below the goal
    set cut  [expr {round(0.432 * [$block getDefUnits])}]
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - $cut}] [$die yMax]]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - $cut}] [$core yMax]]
    set die [$block getDieArea]

    foreach bpin [[$block findBTerm in_valid] getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      set width [$box getDX]
      set y [$box yMin]
      set layer [$box getTechLayer]
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create [$block findBTerm in_valid]]
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + 24}]
    $bpin setPlacementStatus PLACED

    foreach inst [$block getInsts] {
      if {[string map {\\ ""} [$inst getName]] eq {g_engine[0].u_engine/u_hist_even/u_ram}} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
      }
    }
  }

  spare-chain {
    # The first spare flop put on a chain in front of the scan flop nearest it
    set spare [spare_flop $block]
    lassign [$spare getLocation] x y
    set victim ""
    set best   ""
    foreach inst [$block getInsts] {
      if {[is_spare $inst] || ![string match SDFH* [[$inst getMaster] getName]]} continue
      set si [$inst findITerm SI]
      if {[$si getNet] eq "NULL"} continue
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set victim $inst
      }
    }
    if {$victim eq ""} { error "break_floorplan: no scan flop with a scan net" }
    set scan_net [[$victim findITerm SI] getNet]
    set link [odb::dbNet_create $block selftest_spare_link]
    [$victim findITerm SI] disconnect
    [$victim findITerm SI] connect $link
    [$spare findITerm SI] disconnect
    [$spare findITerm SI] connect $scan_net
    [$spare findITerm QN] connect $link
    puts "break_floorplan: [$spare getName] put on [$scan_net getName] in front of [$victim getName]"
  }

  spare-si {
    # The first spare flop with its SI open
    set spare [spare_flop $block]
    [$spare findITerm SI] disconnect
    puts "break_floorplan: SI of [$spare getName] left open"
  }

  default {
    error "break_floorplan: no fault $fault (floorplan, spare-chain, spare-si)"
  }
}

write_db $::env(FLOW_CHECK_DB)
