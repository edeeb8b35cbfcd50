# ============================================================================
# scan_enable.tcl : scan_en buffer tree by region
# ============================================================================

# The enable runs from its port buffer on the south edge through branch
# buffers to one leaf buffer per group of nearby loads. Any buffer that an
# earlier stage left on the net is taken out first, so that the tree can be
# built again once the clock tree stage has added its gate copies.

# Leaf groups, branch reach (driver to farthest pin, Manhattan) and cells
set scan_enable_leaf_loads    32
set scan_enable_leaf_extent   20
set scan_enable_fanout        10
set scan_enable_reach         45
set scan_enable_leaf_cell     BUFx6f_ASAP7_75t_L
set scan_enable_branch_cell   BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Items are {object x y} in database units.
proc bisect_items {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half   [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc item_extent {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

proc item_centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc item_reach {x y items} {
  tcl::mathfunc::max {*}[lmap item $items {
    expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}
  }]
}

# Halves the largest part until there are count parts
proc split_items {items count} {
  set parts [list $items]
  while {[llength $parts] < $count} {
    set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
    set largest [lindex $parts 0]
    if {[llength $largest] < 2} break
    set parts [concat [bisect_items $largest] [lrange $parts 1 end]]
  }
  return $parts
}

# Leaf groups: at most limit loads, each no wider than extent on either side
proc leaf_groups {items limit extent} {
  if {[llength $items] == 1 ||
      ([llength $items] <= $limit && [item_extent $items] <= $extent)} {
    return [list $items]
  }
  lassign [bisect_items $items] low high
  concat [leaf_groups $low $limit $extent] [leaf_groups $high $limit $extent]
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

proc scan_enable_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $master $name]
  set net   [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $net
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Drives the items from net, a driver at x y. A part that is too far or too
# large gets a branch buffer at its centre, or reach from the driver towards
# it, and is driven in turn from there. Beyond twice the reach the items are
# only halved, so that a long run takes one repeater chain, not ten.
proc scan_enable_branch {net x y items depth} {
  global scan_enable_fanout scan_enable_reach scan_enable_branch_master
  global scan_enable_count scan_enable_depth scan_enable_nets
  set dbu   [[ord::get_db_block] getDefUnits]
  set reach [expr {$scan_enable_reach * $dbu}]
  set far   [item_reach $x $y $items]
  set scan_enable_depth [expr {max($scan_enable_depth, $depth)}]
  if {[llength $items] <= $scan_enable_fanout && $far <= $reach} {
    foreach item $items { [lindex $item 0] connect $net }
    lappend scan_enable_nets [list $depth [llength $items] [expr {double($far) / $dbu}]]
    return
  }
  set count [expr {$far > 2 * $reach ? 2 : $scan_enable_fanout}]
  set loads 0
  set span  0
  foreach part [split_items $items $count] {
    set part_far [item_reach $x $y $part]
    if {[llength $part] == 1 && $part_far <= $reach} {
      [lindex $part 0 0] connect $net
      incr loads
      set span [expr {max($span, $part_far)}]
      continue
    }
    lassign [item_centre $part] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance > $reach} {
      set cx [expr {$x + int(($cx - $x) * double($reach) / $distance)}]
      set cy [expr {$y + int(($cy - $y) * double($reach) / $distance)}]
    }
    set span [expr {max($span, abs($cx - $x) + abs($cy - $y))}]
    set inst [scan_enable_buffer $scan_enable_branch_master \
                "scan_en_branch_[incr scan_enable_count(branch)]" $cx $cy]
    [$inst findITerm A] connect $net
    incr loads
    scan_enable_branch [[$inst findITerm Y] getNet] $cx $cy $part [expr {$depth + 1}]
  }
  lappend scan_enable_nets [list $depth $loads [expr {double($span) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

proc build_scan_enable_tree {} {
  global scan_enable_leaf_loads scan_enable_leaf_extent scan_enable_leaf_cell
  global scan_enable_branch_cell scan_enable_branch_master
  global scan_enable_count scan_enable_depth scan_enable_nets
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set db    [ord::get_db]

  # Port buffer, the only load of the port's net
  set port_net [[$block findBTerm scan_en] getNet]
  set port_loads [$port_net getITerms]
  set root_inst  [[lindex $port_loads 0] getInst]
  if {[llength $port_loads] != 1 || ![regexp {^BUF} [[$root_inst getMaster] getName]]} {
    error "scan_enable: the scan_en port drives [llength $port_loads] pins, not one port buffer"
  }
  set root [[$root_inst findITerm Y] getNet]

  # Loads below the port buffer, and the buffers between
  set loads   {}
  set old     {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend old $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^INV} $master]} {
        error "scan_enable: inverter [$inst getName] on the scan_en net"
      } else {
        set box [$inst getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach item $loads { [lindex $item 0] disconnect }
  foreach inst $old {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # Leaf buffers
  set leaf_master [$db findMaster $scan_enable_leaf_cell]
  set scan_enable_branch_master [$db findMaster $scan_enable_branch_cell]
  array set scan_enable_count {leaf 0 branch 0}
  set leaves {}
  set leaf_reach 0
  set leaf_fanout 0
  foreach group [leaf_groups $loads $scan_enable_leaf_loads [expr {$scan_enable_leaf_extent * $dbu}]] {
    lassign [item_centre $group] x y
    set inst [scan_enable_buffer $leaf_master "scan_en_leaf_[incr scan_enable_count(leaf)]" $x $y]
    set net  [[$inst findITerm Y] getNet]
    foreach item $group { [lindex $item 0] connect $net }
    set leaf_reach  [expr {max($leaf_reach, [item_reach $x $y $group])}]
    set leaf_fanout [expr {max($leaf_fanout, [llength $group])}]
    lappend leaves [list [$inst findITerm A] $x $y]
  }

  # Branches from the port buffer
  set scan_enable_depth 0
  set scan_enable_nets  {}
  set box [$root_inst getBBox]
  scan_enable_branch $root [expr {([$box xMin] + [$box xMax]) / 2}] \
                           [expr {([$box yMin] + [$box yMax]) / 2}] $leaves 1

  set fanouts [lmap net $scan_enable_nets {lindex $net 1}]
  set reaches [lmap net $scan_enable_nets {lindex $net 2}]
  puts [format "scan_en tree: %d loads, %d old buffers removed" [llength $loads] [llength $old]]
  puts [format "scan_en tree: %d leaf buffers (%s), at most %d loads, reach %.1f um" \
          $scan_enable_count(leaf) $scan_enable_leaf_cell \
          $leaf_fanout \
          [expr {double($leaf_reach) / $dbu}]]
  puts [format "scan_en tree: %d branch buffers (%s), %d levels, fanout at most %d, reach at most %.1f um" \
          $scan_enable_count(branch) $scan_enable_branch_cell $scan_enable_depth \
          [tcl::mathfunc::max {*}$fanouts] [tcl::mathfunc::max {*}$reaches]]
}
