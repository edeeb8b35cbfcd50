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
# gate is cloned so that a copy drives at most gate_sinks registers within
# 12 um, and so sits as a leaf of the common tree. A group 18 by 20 um wide
# took 90 ps from its driver to the registers at global route.
set gate_sinks  12
set gate_extent [expr {12 * [$block getDefUnits]}]
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]

# Splits a list of {iterm x y} at the median of the longer side until every
# part holds at most limit items and, if extent is given, spans at most
# extent database units on either side
proc split_sinks {items limit {extent 0}} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $limit &&
      ($extent == 0 || max($width, $height) <= $extent))} {
    return [list $items]
  }
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half   [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $extent] \
         [split_sinks [lrange $sorted $half end] $limit $extent]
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
  if {![llength $sinks] || [$output getBTermCount]} continue
  set groups [split_sinks $sinks $gate_sinks $gate_extent]
  if {[llength $groups] == 1} {
    $gate swapMaster $gate_master
    continue
  }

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
# those gates take a stronger cell. Placement leaves a gate next to its
# enable logic, far from the pin on the macro's edge, so each moves to its
# pin.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sram_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $gate swapMaster $sram_gate_master
      set pin [$iterm getBBox]
      $gate setLocation [$pin xMin] [$pin yMin]
      incr sram_gates
      break
    }
  }
}
puts "clock gates: $sram_gates SRAM gates on [$sram_gate_master getName]"

# ----------------------------------------------------------------------------
# Leaf drivers of the free registers
# ----------------------------------------------------------------------------

# Registers without an enable get a buffer per group, split like the gate
# copies, so that every register sits one cell below the leaf level. Left on
# the clock net, they formed a second tree that the builder balanced against
# the gates only at its root, through 100 um wires that reached 520 ps at
# global route.
set clock_net   [[$block findBTerm clk] getNet]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                             [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hangs a list of {iterm x y} on a new driver at its centre, fed from
# source, and returns the driver
proc hang_group {block master input output name source group} {
  set driver [odb::dbInst_create $block $master $name]
  [$driver findITerm $input] connect $source
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$driver findITerm $output] connect $net
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  $driver setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $driver setPlacementStatus PLACED
  return $driver
}

set leaves 0
foreach group [split_sinks $sinks $gate_sinks $gate_extent] {
  hang_group $block $leaf_master A Y clk_leaf_$leaves $clock_net $group
  incr leaves
}
puts "clock leaves: $leaves buffers for [llength $sinks] free registers"

# ----------------------------------------------------------------------------
# Clusters and regions
# ----------------------------------------------------------------------------

# The leaf drivers (gates, their copies and the leaf buffers) are split into
# compact clusters under a buffer each (at most 10 within 20 um), and the
# cluster buffers into regions under a root buffer each (at most 16 within
# 50 um). The SRAM gates skip the cluster level and hang on the region roots,
# because their 25 fF pins take about 50 ps more than a register gate. The
# tree builder, given the whole clk net, ran its branches from the middle gap
# to the north-west gap in 100 um wires (136 ps between the swap sequencer
# and the dispatcher), and inside a region it ignored the cluster limits.
proc driver_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $items
}

set cluster_size   10
set cluster_extent [expr {20 * [$block getDefUnits]}]
set cluster_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set clusters {}
set leaf_drivers [lmap item [driver_items $clock_net] {
  expr {[[[lindex $item 0] getInst] getMaster] eq $sram_gate_master ? [continue] : $item}}]
foreach group [split_sinks $leaf_drivers $cluster_size $cluster_extent] {
  lappend clusters [hang_group $block $cluster_master A Y clk_cluster_[llength $clusters] $clock_net $group]
}

set region_size   16
set region_extent [expr {50 * [$block getDefUnits]}]
set region_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set region_roots {}
foreach group [split_sinks [driver_items $clock_net] $region_size $region_extent] {
  lappend region_roots [hang_group $block $region_master A Y clk_region_[llength $region_roots] $clock_net $group]
}
puts "clock clusters: [llength $clusters] of at most $cluster_size leaf drivers in [llength $region_roots] regions"

set_channel_blockages hard
detailed_placement -max_displacement {60 60}
set_channel_blockages soft

# ----------------------------------------------------------------------------
# Tree of the APB clock
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, against 19 on M5 where the
# trunk runs, which would make the tree builder add levels for nothing.
set_wire_rc -clock -layer M5

# pclk has 193 registers and 5 gates near the south centre, which the tree
# builder serves well
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets pclk \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk runs from a root buffer at the clk pin to the region roots, split
# in quarters at each level with a buffer at the centre of each quarter. A
# branch longer than trunk_span um gets repeaters along it. The tree builder,
# given the clk net with 16 region roots, drove them from two buffers through
# 100 um nets with 303 ps of slew.
#
# The clk tree buffers are SLVT. The first tree of this structure, with LVT
# buffers, reached 416 ps at SS on the placement estimate, this one 362 ps.
set trunk_span   160
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set trunk_count  0

proc trunk_buffer {block master source x y} {
  set name "clk_trunk_$::trunk_count"
  incr ::trunk_count
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Repeaters from (x0, y0) towards (x1, y1); returns the net that reaches there
proc trunk_wire {block master source x0 y0 x1 y1} {
  set span  [expr {$::trunk_span * [$block getDefUnits]}]
  set steps [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $span)}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set source [trunk_buffer $block $master $source \
      [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
  }
  return $source
}

proc build_trunk {block master source x y items} {
  if {[llength $items] == 1} {
    lassign [lindex $items 0] iterm ix iy
    set source [trunk_wire $block $master $source $x $y $ix $iy]
    $iterm disconnect
    $iterm connect $source
    return
  }
  set quarter [expr {([llength $items] + 3) / 4}]
  foreach group [split_sinks $items $quarter] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set net [trunk_wire $block $master $source $x $y $cx $cy]
    set net [trunk_buffer $block $master $net $cx $cy]
    build_trunk $block $master $net $cx $cy $group
  }
}

set roots {}
foreach root $region_roots {
  set box [$root getBBox]
  lappend roots [list [$root findITerm A] [expr {([$box xMin] + [$box xMax]) / 2}] \
                                          [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core    [$block getCoreArea]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [expr {max([$pin_box yMax], [$core yMin])}]
set root_net [trunk_buffer $block $trunk_master $clock_net $pin_x $pin_y]
build_trunk $block $trunk_master $root_net $pin_x $pin_y $roots
puts "clock trunk: $trunk_count buffers"

set_channel_blockages hard
detailed_placement -max_displacement {60 60}
set_channel_blockages soft

# ----------------------------------------------------------------------------
# Cluster balance
# ----------------------------------------------------------------------------

# The mean latency of the registers below each cluster buffer and of each
# SRAM pin is brought up to a target, within balance_margin ps, by LVT delay
# buffers in front of the cluster buffer or SRAM gate.
set balance_margin 10
set delay_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set_propagated_clock [all_clocks]

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} { lappend sinks {*}[clock_sinks $output] }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Latency {SS FF} in ps of the rising clock edge at a pin, midway between the
# early and late arrival of each corner, from the pin's arrivals by scene
proc clock_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [dict create]
  foreach side {min max} pick {min max} {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} continue
      set time [$path arrival]
      if {[dict exists $arrivals $scene $side]} {
        set time [tcl::mathfunc::$pick $time [dict get $arrivals $scene $side]]
      }
      dict set arrivals $scene $side $time
    }
    $iterator finish
  }
  set times {}
  foreach corner {slow fast} {
    if {![dict exists $arrivals $corner min] || ![dict exists $arrivals $corner max]} { return "" }
    lappend times [sta::time_sta_ui [expr {([dict get $arrivals $corner min] + [dict get $arrivals $corner max]) / 2}]]
  }
  return $times
}

# Mean latency {SS FF} of a list of sink iterms
proc mean_latency {sinks} {
  sta::worst_slack_cmd max
  set sum {0.0 0.0}
  set count 0
  foreach iterm $sinks {
    set times [clock_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$times eq ""} continue
    set sum [lmap total $sum time $times {expr {$total + $time}}]
    incr count
  }
  if {!$count} { error "clock balance: no clock arrival below [[lindex $sinks 0] getName]" }
  lmap total $sum {expr {$total / $count}}
}

# A delay buffer in front of a cluster buffer takes about 27 ps at SS and
# 15 ps at FF. Wires slow down less than cells from FF to SS, so a cluster
# takes only as many as keep it at or below the target at both corners.
set delay_stage {27.0 15.0}
set sram_gates {}
foreach root $region_roots {
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] eq $sram_gate_master} {
      lappend sram_gates [$iterm getInst]
    }
  }
}
set balanced [concat $clusters $sram_gates]
set region_sinks [lmap driver $balanced {
  clock_sinks [[$driver getFirstOutput] getNet]}]
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set means [lmap sinks $region_sinks {mean_latency $sinks}]
  # The target is the 80th percentile at each corner, because a late cluster
  # cannot be made earlier by delay. Each late cluster takes a stronger
  # buffer once instead.
  if {$round == 1} {
    set targets {}
    foreach index {0 1} {
      set sorted [lsort -real [lmap mean $means {lindex $mean $index}]]
      lappend targets [lindex $sorted [expr {int(0.8 * [llength $sorted])}]]
    }
    foreach cluster $balanced mean $means {
      if {[lindex $mean 0] > [lindex $targets 0] + $balance_margin && $cluster in $clusters} {
        $cluster swapMaster $region_master
      }
    }
  }
  set spread [lmap index {0 1} {
    set values [lmap mean $means {lindex $mean $index}]
    format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]}]
  puts "clock clusters, round $round: mean latency [lindex $spread 0] ps at SS, [lindex $spread 1] ps at FF"
  set added 0
  foreach root $balanced mean $means {
    set stages [tcl::mathfunc::min {*}[lmap target $targets latency $mean stage $delay_stage {
      expr {int(($target - $latency - $balance_margin / 2.0) / $stage)}}]]
    if {$stages <= 0} continue
    set input [$root findITerm [expr {[$root getMaster] eq $sram_gate_master ? "CLK" : "A"}]]
    set box [$root getBBox]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name "[$root getName]_delay_${round}_$stage"
      set delay [odb::dbInst_create $block $delay_master $name]
      [$delay findITerm A] connect [$input getNet]
      set net [odb::dbNet_create $block "${name}_clk"]
      $net setSigType CLOCK
      [$delay findITerm Y] connect $net
      $input disconnect
      $input connect $net
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      set input [$delay findITerm A]
      incr added
    }
  }
  if {!$added} break
  set_channel_blockages hard
  detailed_placement -max_displacement {60 60}
  set_channel_blockages soft
}

# ----------------------------------------------------------------------------
# Scan chain order
# ----------------------------------------------------------------------------

source [file dirname [info script]]/scan_reorder.tcl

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
