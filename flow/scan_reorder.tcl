# ============================================================================
# scan_reorder.tcl : scan chains restitched along the clock tree
# ============================================================================

# Sourced by cts.tcl once the tree is balanced. A chain link between two
# clock leaves sees their skew as a hold miss. The location order of global
# placement crossed leaves in four links of five and left about 4,000 scan
# inputs short of the hold repair margin. Each chain keeps its flops, its
# ports and its first and last flop, so the end rule of global_place.tcl
# still holds, and only the order in between changes.

# ----------------------------------------------------------------------------
# Chains as stitched at placement
# ----------------------------------------------------------------------------

# Scan flops whose SI hangs on a net, directly or through repair buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} { lappend found {*}[scan_loads $output] }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && [reaches_port $output $port]} { return 1 }
    }
  }
  return 0
}

set scan_chains {}
set scan_seen   [dict create]
for {set index 0} {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "scan order: chain $index forks after [llength $chain] flops"
    }
    set inst [lindex $next 0]
    if {[dict exists $scan_seen $inst]} {
      error "scan order: [$inst getName] is on chain [dict get $scan_seen $inst] and chain $index"
    }
    dict set scan_seen $inst $index
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$index\]"]} {
    error "scan order: chain $index does not reach scan_out\[$index\] after [llength $chain] flops"
  }
  lappend scan_chains $chain
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} { incr scan_count }
}
if {[dict size $scan_seen] != $scan_count} {
  error "scan order: [dict size $scan_seen] of $scan_count scan flops on the chains"
}

# ----------------------------------------------------------------------------
# Clock groups of every scan flop
# ----------------------------------------------------------------------------

# The first driver above a tree cell whose net fans out, which skips the
# delay buffers that balance a cluster
proc clock_parent {inst} {
  if {$inst eq ""} { return "" }
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set net [[$inst findITerm $input] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set parent [$driver getInst]
    if {[$net getITermCount] > 2 || ![string match BUF* [[$parent getMaster] getName]]} {
      return $parent
    }
    set net [[$parent findITerm A] getNet]
  }
  return ""
}

# Clock arrival {SS FF} in ps at a flop, midway between early and late, by
# clock_latency of cts.tcl
proc flop_arrival {inst} {
  set times [clock_latency [get_pins [$inst getName]/CLK]]
  if {$times eq ""} { error "scan order: no clock arrival at [$inst getName]" }
  return $times
}

# {x y region cluster leaf slow fast} of each flop
estimate_parasitics -placement
sta::worst_slack_cmd max
set scan_place [dict create]
foreach chain $scan_chains {
  foreach inst $chain {
    set driver  [[[$inst findITerm CLK] getNet] getFirstOutput]
    set leaf    [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    set cluster [clock_parent $leaf]
    set box [$inst getBBox]
    dict set scan_place $inst [list \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [clock_parent $cluster] $cluster $leaf {*}[flop_arrival $inst]]
  }
}

proc flop_item {inst} {
  lassign [dict get $::scan_place $inst] x y - - leaf slow fast
  list $inst $x $y $leaf $slow $fast
}

# Links, links between leaves and between clusters, and Manhattan length
# (um) of a chain
proc chain_figures {chain} {
  set dbu [[ord::get_db_block] getDefUnits]
  set leaves 0
  set clusters 0
  set length 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    lassign [dict get $::scan_place $from] x0 y0 - cluster0 leaf0
    lassign [dict get $::scan_place $to]   x1 y1 - cluster1 leaf1
    if {$leaf0 ne $leaf1} { incr leaves }
    if {$cluster0 ne $cluster1} { incr clusters }
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  list [expr {[llength $chain] - 1}] $leaves $clusters [expr {double($length) / $dbu}]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The flops are grouped by region root, cluster buffer and leaf driver (gate
# copy or leaf buffer). Regions and clusters are walked whole, one after the
# other. Inside a cluster a leaf is left early only where that saves wire,
# and links run from later to earlier clocked flops where they can.

# A link costs its Manhattan length, leaf_cost um more between two leaves,
# and skew_cost um for each ps by which its capturing flop is clocked later
# than its launching one, at SS or FF, since that skew is a hold miss.
set leaf_cost [expr {4 * [$block getDefUnits]}]
set skew_cost [expr {2 * [$block getDefUnits]}]

# Cost of the link from position a to position b of the caller's path
proc link_cost {a b} {
  upvar xs xs ys ys groups groups slow slow fast fast
  expr {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b]) +
        ([lindex $groups $a] ne [lindex $groups $b] ? $::leaf_cost : 0) +
        $::skew_cost * max(0.0, [lindex $slow $b] - [lindex $slow $a], [lindex $fast $b] - [lindex $fast $a])}
}

# Improves an open path of {key x y group slow fast} with fixed ends by
# reversing parts of it (2-opt) and by moving single items
proc improve_path {items} {
  foreach name {keys xs ys groups slow fast} index {0 1 2 3 4 5} {
    set $name [lmap item $items {lindex $item $index}]
  }
  set count [llength $items]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0

    # Reversals, with the change of direction inside the reversed part
    for {set i 0} {$i < $count - 3} {incr i} {
      set turn {}
      for {set m 0} {$m < $count - 1} {incr m} {
        lappend turn [expr {[link_cost [expr {$m + 1}] $m] - [link_cost $m [expr {$m + 1}]]}]
      }
      set inside 0.0
      set k [expr {$i + 1}]
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set l [expr {$j + 1}]
        set inside [expr {$inside + [lindex $turn [expr {$j - 1}]]}]
        if {[link_cost $i $j] + [link_cost $k $l] + $inside < [link_cost $i $k] + [link_cost $j $l] - 1} {
          foreach name {keys xs ys groups slow fast} {
            set $name [lreplace [set $name] $k $j {*}[lreverse [lrange [set $name] $k $j]]]
          }
          set improved 1
          break
        }
      }
    }

    # Single items moved between two others
    for {set i 1} {$i < $count - 1} {incr i} {
      set gain [expr {[link_cost [expr {$i - 1}] $i] + [link_cost $i [expr {$i + 1}]] -
                      [link_cost [expr {$i - 1}] [expr {$i + 1}]]}]
      set best 1
      set best_at -1
      for {set j 0} {$j < $count - 1} {incr j} {
        if {$j == $i || $j == $i - 1} continue
        set saving [expr {$gain - ([link_cost $j $i] + [link_cost $i [expr {$j + 1}]] -
                                   [link_cost $j [expr {$j + 1}]])}]
        if {$saving > $best} {
          set best $saving
          set best_at $j
        }
      }
      if {$best_at < 0} continue
      foreach name {keys xs ys groups slow fast} {
        set item [lindex [set $name] $i]
        set list [lreplace [set $name] $i $i]
        set $name [linsert $list [expr {$best_at < $i ? $best_at + 1 : $best_at}] $item]
      }
      set improved 1
    }
    if {!$improved} break
  }
  return $keys
}

# Open path through a list of {key x y group slow fast} from item start to
# item end, by nearest neighbour and then improve_path; returns the keys
proc short_path {items start end} {
  set path [list [lindex $items $start]]
  set ends [list [lindex $items $start] [lindex $items $end]]
  set rest [lmap item $items {expr {$item in $ends ? [continue] : $item}}]
  while {[llength $rest]} {
    set best [nearest $rest {*}[lrange [lindex $path end] 1 2]]
    lappend path [lindex $rest $best]
    set rest [lreplace $rest $best $best]
  }
  if {$end != $start} { lappend path [lindex $items $end] }
  improve_path $path
}

proc nearest {items x y {skip -1}} {
  set best -1
  set best_distance inf
  set position 0
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$position != $skip && $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
    incr position
  }
  return $best
}

# Orders flops at one level of the tree (2 region, 3 cluster, 4 leaf, 5 the
# flops themselves), entering near the point entry and leaving towards the
# point exit. The groups are walked as a short path and each is ordered
# whole, one level down. At the leaf level the flops of the cluster are then
# improved as one path. A flop given as first or last keeps that place.
proc order_flops {flops level entry exit first last} {
  if {$level == 5} {
    set items [lmap inst $flops {flop_item $inst}]
    set start [expr {$first ne "" ? [lsearch -exact $flops $first] : -1}]
    set end   [expr {$last  ne "" ? [lsearch -exact $flops $last]  : -1}]
    if {$start < 0} { set start [nearest $items {*}$entry $end] }
    if {$end   < 0} { set end   [nearest $items {*}$exit $start] }
    if {[llength $flops] == 1} { set start 0; set end 0 }
    return [short_path $items $start $end]
  }

  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [lindex [dict get $::scan_place $inst] $level] $inst
  }
  # The first and last flop in one group of several: that group is split
  # between them, to be walked at the start and at the end.
  if {$first ne "" && $last ne "" && [dict size $groups] > 1} {
    set key [lindex [dict get $::scan_place $first] $level]
    if {$key eq [lindex [dict get $::scan_place $last] $level]} {
      lassign [dict get $::scan_place $first] fx fy
      lassign [dict get $::scan_place $last]  lx ly
      set head {}
      set tail {}
      foreach inst [dict get $groups $key] {
        lassign [dict get $::scan_place $inst] x y
        if {$inst eq $last || ($inst ne $first &&
            abs($x - $lx) + abs($y - $ly) < abs($x - $fx) + abs($y - $fy))} {
          lappend tail $inst
        } else {
          lappend head $inst
        }
      }
      dict unset groups $key
      dict set groups "$key head" $head
      dict set groups "$key tail" $tail
    }
  }
  if {[dict size $groups] == 1} {
    return [order_flops $flops [expr {$level + 1}] $entry $exit $first $last]
  }

  # Each group as one item at the mean place and clock arrival of its flops
  set items {}
  dict for {key members} $groups {
    set item [list $key]
    foreach index {0 1 5 6} {
      set values [lmap inst $members {lindex [dict get $::scan_place $inst] $index}]
      lappend item [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    lappend items [linsert $item 3 $key]
  }
  set keys  [dict keys $groups]
  set start -1
  set end   -1
  for {set position 0} {$position < [llength $keys]} {incr position} {
    set members [dict get $groups [lindex $keys $position]]
    if {$first ne "" && $first in $members} { set start $position }
    if {$last  ne "" && $last  in $members} { set end   $position }
  }
  if {$start < 0} { set start [nearest $items {*}$entry $end] }
  if {$end   < 0} { set end   [nearest $items {*}$exit $start] }
  set order [short_path $items $start $end]

  set result {}
  set point $entry
  foreach key $order next [lrange $order 1 end] {
    set members [dict get $groups $key]
    set target [expr {$next eq "" ? $exit : [lrange [lindex $items [lsearch -exact $keys $next]] 1 2]}]
    set part [order_flops $members [expr {$level + 1}] $point $target \
      [expr {$first in $members ? $first : ""}] [expr {$last in $members ? $last : ""}]]
    lappend result {*}$part
    set point [lrange [dict get $::scan_place [lindex $part end]] 0 1]
  }
  if {$level == 4} { set result [improve_path [lmap inst $result {flop_item $inst}]] }
  return $result
}

set scan_orders {}
foreach chain $scan_chains {
  set first [lindex $chain 0]
  set last  [lindex $chain end]
  set order [order_flops $chain 2 [lrange [dict get $scan_place $first] 0 1] \
    [lrange [dict get $scan_place $last] 0 1] $first $last]
  if {[lsort $order] ne [lsort $chain] || [lindex $order 0] ne $first || [lindex $order end] ne $last} {
    error "scan order: chain [llength $scan_orders] lost its flops or its ends"
  }
  lappend scan_orders $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Each SI moves onto its new predecessor's QN net. A repair buffer left
# without loads on the old link is removed, with its own net.
set stale {}
foreach order $scan_orders {
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    set input  [$inst findITerm SI]
    set old    [$input getNet]
    set net    [[$previous findITerm QN] getNet]
    if {$old eq $net} continue
    $input disconnect
    $input connect $net
    lappend stale [$old getName]
  }
}

set removed 0
foreach name [lsort -unique $stale] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] <= 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} break
    set inst   [$driver getInst]
    set source [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $source
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set text [format "%-6s %7s   %-29s   %-29s\n" "" "" "placement order" "tree order"]
append text [format "%-6s %7s   %8s %8s %10s   %8s %8s %10s\n" chain links \
  leaves clusters "length um" leaves clusters "length um"]
set totals {0 0 0 0.0 0 0 0.0}
set index 0
foreach chain $scan_chains order $scan_orders {
  lassign [chain_figures $chain] links leaves clusters length
  lassign [chain_figures $order] - new_leaves new_clusters new_length
  set row [list $links $leaves $clusters $length $new_leaves $new_clusters $new_length]
  append text [format "%-6d %7d   %8d %8d %10.1f   %8d %8d %10.1f\n" $index {*}$row]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
  incr index
}
append text [format "%-6s %7d   %8d %8d %10.1f   %8d %8d %10.1f\n" all {*}$totals]
append text "\nlinks between clock leaves and clusters, and their Manhattan length between cell centres\n"
append text "repair buffers removed from old links: $removed\n"
write_report $reports/scan_order.rpt $text
