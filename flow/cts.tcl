# ============================================================================
# cts.tcl : clock tree synthesis
# ============================================================================

set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/spare_cells.tcl

read_db $build/spares.odb
prepare_design

set block [ord::get_db_block]
set spares [llength [idle_spares $block cts]]
puts "spares: $spares idle spare cells, left out of the tree"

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
# The gates are SLVT like the tree buffers, so that every stage of the tree
# scales alike from one corner to another.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]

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
  if {![string match ICG* [[$gate getMaster] getName]] || [is_spare $gate]} continue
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
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set sram_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [is_spare $gate]} continue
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
# Clusters
# ----------------------------------------------------------------------------

# The leaf drivers (gates, their copies and the leaf buffers) are split into
# compact clusters under a buffer each, at most 10 within 20 um. The SRAM
# gates skip the cluster level and hang on the taps, because their 25 fF pins
# take about 50 ps more than a register gate.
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
puts "clock clusters: [llength $clusters] of at most $cluster_size leaf drivers"

set_channel_blockages hard
detailed_placement -max_displacement {60 60}
set_channel_blockages soft

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The clusters and SRAM gates are split into sixteen sectors on a 4 by 4 grid
# over the clock area, and each sector into taps of at most tap_size under a
# buffer at their centre. Every sector has a branch of its own from the root
# at the clk pin: a hub buffer beside the root, repeaters along the shortest
# path around the macros, and the sector buffer at the sector point. Every
# branch holds the same number of repeaters, spaced evenly along its path, so
# that each sector sees the same cells and loads from the pin. The branches
# differ only in wire, which the trunk balance below pads.
#
# R14 fed the sectors through four hubs at the centre of the clock area and
# one quadrant point each. The south-west branch ran from the centre back
# down round the history banks (144 um of wire for 96 um of bounding box,
# 190 ps of slew), and the tap inputs spread from 139 to 227 ps at SS on the
# global routes. The cluster balance then padded every other cluster.
set trunk_span    80
set trunk_master  [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tap_master    [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_size      12
set tap_extent    [expr {30 * [$block getDefUnits]}]
set trunk_nets    {}

proc trunk_buffer {block master source name x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::trunk_nets $net
  return $net
}

set items [driver_items $clock_net]
set xs [lmap item $items {lindex $item 1}]
set ys [lmap item $items {lindex $item 2}]
set x_min  [tcl::mathfunc::min {*}$xs]
set y_min  [tcl::mathfunc::min {*}$ys]
set width  [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}]
set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min + 1}]

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core    [$block getCoreArea]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [expr {max([$pin_box yMax], [$core yMin])}]

# Points of the tree that fall on a macro or a pin channel move to the
# nearest free spot, so that the legalizer does not take them further
set keep_out {}
set margin [expr {2 * [$block getDefUnits]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_point {x y} {
  set best [list $x $y]
  set candidates [list [list $x $y]]
  for {set pass 0} {$pass < 3} {incr pass} {
    set next {}
    foreach point $candidates {
      lassign $point px py
      set inside ""
      foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} { set inside $box; break }
      }
      if {$inside eq ""} {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {![info exists shortest] || $distance < $shortest} {
          set shortest $distance
          set best $point
        }
        continue
      }
      lassign $inside x0 y0 x1 y1
      lappend next [list $x0 $py] [list $x1 $py] [list $px $y0] [list $px $y1]
    }
    set candidates $next
  }
  return $best
}

# Routing grid of maze_step um. The macros block M1 to M4, and the router
# takes the clock branches round them rather than over their M5 and M6 grids,
# so a cell whose centre lies on a macro is closed.
set maze_step    [expr {2 * [$block getDefUnits]}]
set die          [$block getDieArea]
set maze_columns [expr {[$die xMax] / $maze_step}]
set maze_rows    [expr {[$die yMax] / $maze_step}]
array set maze_closed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $maze_step}]} {$i <= [$box xMax] / $maze_step} {incr i} {
    for {set j [expr {[$box yMin] / $maze_step}]} {$j <= [$box yMax] / $maze_step} {incr j} {
      set cx [expr {($i + 0.5) * $maze_step}]
      set cy [expr {($j + 0.5) * $maze_step}]
      if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
        set maze_closed($i,$j) 1
      }
    }
  }
}

# Shortest path on the grid from (x0, y0) to (x1, y1) as a list of grid
# cells. The walk back keeps its direction while that stays on a shortest
# path, so the path has few bends.
proc trunk_path {x0 y0 x1 y1} {
  set step $::maze_step
  set source [list [expr {int($x0 / $step)}] [expr {int($y0 / $step)}]]
  set target [list [expr {int($x1 / $step)}] [expr {int($y1 / $step)}]]
  array set distance [list [join $target ,] 0]
  set front [list $target]
  while {[llength $front] && ![info exists distance([join $source ,])]} {
    set next {}
    foreach cell $front {
      lassign $cell i j
      set d [expr {$distance($i,$j) + 1}]
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set ni [expr {$i + $di}]
        set nj [expr {$j + $dj}]
        if {$ni < 0 || $nj < 0 || $ni >= $::maze_columns || $nj >= $::maze_rows} continue
        if {[info exists distance($ni,$nj)] || [info exists ::maze_closed($ni,$nj)]} continue
        set distance($ni,$nj) $d
        lappend next [list $ni $nj]
      }
    }
    set front $next
  }
  if {![info exists distance([join $source ,])]} {
    error "clock trunk: no path from ($x0, $y0) to ($x1, $y1) round the macros"
  }
  set path [list $source]
  lassign $source i j
  set direction {0 0}
  while {$distance($i,$j) > 0} {
    set moves [concat [list $direction] {{1 0} {-1 0} {0 1} {0 -1}}]
    foreach move $moves {
      lassign $move di dj
      set key "[expr {$i + $di}],[expr {$j + $dj}]"
      if {($di || $dj) && [info exists distance($key)] && $distance($key) == $distance($i,$j) - 1} break
    }
    set direction $move
    incr i $di
    incr j $dj
    lappend path [list $i $j]
  }
  return $path
}

# Sectors and their points
set sectors [dict create]
foreach item $items {
  set i [expr {min(3, int(4 * ([lindex $item 1] - $x_min) / $width))}]
  set j [expr {min(3, int(4 * ([lindex $item 2] - $y_min) / $height))}]
  dict lappend sectors [list $i $j] $item
}
set sector_keys [lsort [dict keys $sectors]]
set paths {}
foreach key $sector_keys {
  set members [dict get $sectors $key]
  lassign [free_point [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / [llength $members]}] \
                      [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / [llength $members]}]] sx sy
  lappend paths [list $sx $sy [trunk_path $pin_x $pin_y $sx $sy]]
}
set longest [tcl::mathfunc::max {*}[lmap path $paths {llength [lindex $path 2]}]]
set repeaters [expr {max(0, int(ceil(($longest - 1) * $maze_step / ($trunk_span * double([$block getDefUnits])))) - 1)}]

set root_net [trunk_buffer $block $trunk_master $clock_net clk_root $pin_x $pin_y]
set taps {}
set sector_buffers {}
foreach key $sector_keys path $paths {
  set number [llength $sector_buffers]
  lassign $path sx sy cells
  set net [trunk_buffer $block $trunk_master $root_net clk_hub_$number $pin_x $pin_y]
  for {set repeater 1} {$repeater <= $repeaters} {incr repeater} {
    lassign [lindex $cells [expr {round($repeater * ([llength $cells] - 1) / double($repeaters + 1))}]] i j
    lassign [free_point [expr {($i + 0.5) * $maze_step}] [expr {($j + 0.5) * $maze_step}]] rx ry
    set net [trunk_buffer $block $trunk_master $net clk_repeater_${number}_$repeater $rx $ry]
  }
  set sector_net [trunk_buffer $block $tap_master $net clk_sector_$number $sx $sy]
  lappend sector_buffers [$block findInst clk_sector_$number]
  puts [format "clock trunk: sector %d at (%.1f, %.1f), %.1f um of path" $number \
    [expr {$sx / double([$block getDefUnits])}] [expr {$sy / double([$block getDefUnits])}] \
    [expr {([llength $cells] - 1) * $maze_step / double([$block getDefUnits])}]]
  foreach group [split_sinks [dict get $sectors $key] $tap_size $tap_extent] {
    lappend taps [hang_group $block $tap_master A Y clk_tap_[llength $taps] $sector_net $group]
  }
}
puts "clock trunk: root, [llength $sector_buffers] branches of $repeaters repeaters each, [llength $taps] taps"

# The trunk nets keep double spacing on the clock layers. Double width is
# left out, since the kit's design rules bar a wire of an even multiple of the
# minimum width on M4 to M7 and want each via exactly as wide as its wire.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

set_channel_blockages hard
detailed_placement -max_displacement {60 60}
set_channel_blockages soft

# ----------------------------------------------------------------------------
# Tree of the APB clock
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The clock nets are routed
# on M4 to M7, and the global router put most of the old trunk on M4 and M5,
# so those two layers give the estimate (20 to 30 ohm/um).
set_wire_rc -clock -layers {M4 M5}

# pclk has 193 registers and 5 gates near the south centre, which the tree
# builder serves well. Its nets are repaired with the other clock nets, so
# the clk trunk is built first: a clk net still holding its clusters took
# three repair buffers.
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
# Latency measurement
# ----------------------------------------------------------------------------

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

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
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
    set times [clock_latency [sta_pin $iterm]]
    if {$times eq ""} continue
    set sum [lmap total $sum time $times {expr {$total + $time}}]
    incr count
  }
  if {!$count} { error "clock balance: no clock arrival below [[lindex $sinks 0] getName]" }
  lmap total $sum {expr {$total / $count}}
}

# ----------------------------------------------------------------------------
# Leaf driver sizes
# ----------------------------------------------------------------------------

# A gate copy drives 1 to 12 registers, and in R14 the stage from its clock
# input to its registers took 13 to 38 ps at SS on the global routes, a
# spread that no balance above it can remove. Every leaf driver (gate, gate
# copy or leaf buffer) takes a cell by its count of registers, the first
# entry whose count is not exceeded. This trims the heavy end only: a gate
# with one register still takes about 15 ps, since no smaller gate is slower
# unloaded.
set leaf_sizes {
  ICG {2 ICGx1_ASAP7_75t_SL 8 ICGx2_ASAP7_75t_SL 99 ICGx3_ASAP7_75t_SL}
  BUF {4 BUFx2_ASAP7_75t_SL 8 BUFx3_ASAP7_75t_SL 99 BUFx4_ASAP7_75t_SL}
}
set resized 0
set leaf_count 0
foreach cluster $clusters {
  foreach iterm [[[$cluster findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [$iterm getInst]
    set kind   [expr {[string match ICG* [[$driver getMaster] getName]] ? "ICG" : "BUF"}]
    set loads  [llength [clock_sinks [[$driver getFirstOutput] getNet]]]
    foreach {limit name} [dict get $leaf_sizes $kind] {
      if {$loads <= $limit} break
    }
    if {[[$driver getMaster] getName] ne $name} {
      $driver swapMaster [[ord::get_db] findMaster $name]
      incr resized
    }
    incr leaf_count
  }
}
puts "clock leaves: $resized of $leaf_count leaf drivers resized by load"

# ----------------------------------------------------------------------------
# Trunk and cluster balance
# ----------------------------------------------------------------------------

# The mean latency of the registers below each sector buffer is brought up
# to that of the latest sector, and then the mean latency below each cluster
# buffer and at each SRAM pin to that of the latest one, within
# balance_margin ps, by LVT delay buffers in front of the driver. Padding
# whole sectors first keeps the count of delay buffers down.
set balance_margin 10
set delay_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# A delay buffer takes about 27 ps at SS and 15 ps at FF. Wires slow down
# less than cells from FF to SS, so a driver takes as many as bring it
# nearest the target at SS while it stays within balance_margin of the
# target at FF.
set delay_stage {27.0 15.0}

proc pad_drivers {label drivers rounds} {
  global block delay_master delay_stage balance_margin
  set sinks [lmap driver $drivers {clock_sinks [[$driver getFirstOutput] getNet]}]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means [lmap list $sinks {mean_latency $list}]
    if {$round == 1} {
      set targets [lmap index {0 1} {
        tcl::mathfunc::max {*}[lmap mean $means {lindex $mean $index}]}]
    }
    set spread [lmap index {0 1} {
      set values [lmap mean $means {lindex $mean $index}]
      format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]}]
    puts "clock $label, round $round: mean latency [lindex $spread 0] ps at SS, [lindex $spread 1] ps at FF"
    set added 0
    foreach root $drivers mean $means {
      lassign $targets target_slow target_fast
      lassign $mean latency_slow latency_fast
      lassign $delay_stage stage_slow stage_fast
      set stages [expr {int(($target_slow - $latency_slow + $balance_margin / 2.0) / $stage_slow)}]
      while {$stages > 0 && $latency_fast + $stages * $stage_fast > $target_fast + $balance_margin} {
        incr stages -1
      }
      if {$stages <= 0} continue
      set input [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]]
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
    puts "clock $label, round $round: $added delay buffers"
    if {!$added} break
    set_channel_blockages hard
    detailed_placement -max_displacement {60 60}
    set_channel_blockages soft
  }
}

pad_drivers sectors $sector_buffers 3

set sram_gates {}
foreach tap $taps {
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] eq $sram_gate_master} {
      lappend sram_gates [$iterm getInst]
    }
  }
}
pad_drivers clusters [concat $clusters $sram_gates] 4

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
