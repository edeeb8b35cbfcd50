# ============================================================================
# cts.tcl : clock tree synthesis
# ============================================================================

set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl

read_db $build/place.odb
prepare_design

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gate cloning
# ----------------------------------------------------------------------------

# Synthesis gives one gate to each enable, up to 256 registers. The tree
# builder then puts a subtree of its own below each gate and balances it only
# coarsely against the free branches (386 ps of skew in the first tree). Each
# gate is cloned so that a copy drives at most gate_sinks registers placed
# together, and so sits as a leaf of the common tree.
set gate_sinks 12
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]

# Splits a list of {iterm x y} at the median of the longer side until every
# part holds at most limit items
proc split_sinks {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half   [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_sinks [lrange $sorted $half end] $limit]
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] <= $gate_sinks || [$output getBTermCount]} continue
  set groups [split_sinks $sinks $gate_sinks]

  # The original keeps the first group; each other group gets a copy at its
  # centre, on the same clock, enable and test enable.
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name  "[$gate getName]_clone$copy"
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                       [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  # The original moves to the centre of its own group and takes the
  # stronger cell of its copies
  $gate swapMaster $gate_master
  set group [lindex $groups 0]
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  $gate setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}
puts "clock gates: $clones copies added"

set_channel_blockages hard
detailed_placement -max_displacement {60 60}
set_channel_blockages soft

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Each SRAM clock pin hangs on its own gate and takes no tree. The SRAM pin
# loads 25 fF, which the wrapper's ICGx1 drove with 489 ps of slew at SS, so
# those gates take a stronger cell.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sram_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $gate swapMaster $sram_gate_master
      incr sram_gates
      break
    }
  }
}
puts "clock gates: $sram_gates SRAM gates on [$sram_gate_master getName]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, against 19 on M5 where the
# trunk runs, which would make the tree builder add levels for nothing.
set_wire_rc -clock -layer M5

# LVT buffers only. The root sits at the clk pin in the south centre, and the
# tree builder's top levels form the trunk to the engine columns and the north
# band. Only the port nets are listed, so every gate and its copies are leaves
# of the one tree and drive their registers directly. With the gates' own nets
# left to the tree builder, it gave each a subtree and padded the free
# branches with delay buffers to match them (386 ps of skew, 612 ps insertion).
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets {clk pclk} \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_channel_blockages hard
detailed_placement -max_displacement {60 60}
set_channel_blockages soft
check_placement -verbose

global_connect
check_supply_pins

write_db $build/cts_tree.odb

# ----------------------------------------------------------------------------
# Reports, ideal port budgets still in force
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_cts -out_file $reports/cts_tree.rpt
