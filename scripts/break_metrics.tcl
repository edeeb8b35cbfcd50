# ============================================================================
# break_metrics.tcl : bad database for the metrics self-test
# ============================================================================

# Turns two cells in five to SLVT and one to RVT, which has no timing view
# in the flow, gives one net a wire so that the database reads as routed, and
# puts three hold cells in front of every SRAM input.

read_db $::env(METRICS_SELFTEST_SOURCE)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# A dont_touch cell (the combinational spares) keeps its master.
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [string match TAPCELL* $name]} continue
  if {[$inst isDoNotTouch]} continue
  if {[incr count] % 5 >= 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_L" && ![$inst isDoNotTouch]} {
    $inst swapMaster [$db findMaster INVx1_ASAP7_75t_R]
    break
  }
}

# ----------------------------------------------------------------------------
# One routed wire
# ----------------------------------------------------------------------------

set net [$block findNet in_valid]
set box [[lindex [[$block findBTerm in_valid] getBPins] 0] getBBox]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [$box xMax] [$box yMin]
$encoder addPoint [expr {[$box xMax] + 1000}] [$box yMin]
$encoder end

# ----------------------------------------------------------------------------
# Hold cells at the SRAM inputs
# ----------------------------------------------------------------------------

# Per input: two HB1xp67, a buffer named as hold repair names its own, and a
# plain buffer, which the count must pass through without counting.
set hold   [$db findMaster HB1xp67_ASAP7_75t_L]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set index  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    if {[regexp {clk} [$mterm getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$iterm getBBox]
    $iterm disconnect
    foreach master [list $hold $hold $buffer $buffer] name {hb hb hold buffer} {
      incr index
      set cell [odb::dbInst_create $block $master [expr {$name eq "hold" ? "hold[expr {900000 + $index}]" : "selftest_${name}_$index"}]]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block selftest_net_$index]
      [$cell findITerm Y] connect $net
    }
    $iterm connect $net
  }
}

write_db $::env(METRICS_SELFTEST_DB)
