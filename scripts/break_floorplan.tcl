# ============================================================================
# break_floorplan.tcl : bad floorplan for the floorplan check's self-test
# ============================================================================

# Moves in_valid to the east edge, turns one history bank to N, so that its
# pair no longer faces its channel, and narrows the die and core by 0.432 um,
# which also takes the die area below the goal. The floorplan check must fail
# on all three.

read_db $::env(FLOW_CHECK_SOURCE)

set block [ord::get_db_block]
set cut   [expr {round(0.432 * [$block getDefUnits])}]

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

write_db $::env(FLOW_CHECK_DB)
