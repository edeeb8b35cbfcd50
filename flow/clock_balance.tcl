# ============================================================================
# clock_balance.tcl : clk sector and cluster balance on global routes
# ============================================================================

# Sourced by the global-route stage right after the first global route. The
# sectors and clusters of the clk tree are balanced at the tree stage on
# placement estimates, and on the global routes of R10's placement the
# clusters came out 58 ps apart at SS. The delay buffers in front of each
# sector buffer, cluster buffer and SRAM gate are chosen again here against
# the latencies on the global routes.

set block [ord::get_db_block]

# Clock nets are timed with the platform's layer values. Routed clock nets
# extracted lighter than the signal values of layer_rc.tcl predict, and
# closer to the platform's.
source $platform/setRC.tcl

# A delay buffer takes about 27 ps at SS and 15 ps at FF, the fine one about
# half as much, so that a driver comes within a quarter of a delay buffer of
# its target.
set balance_delay      [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set balance_fine       [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set balance_margin     8
set balance_stage      {27.0 15.0}
set balance_fine_stage {14.0 9.0}

# ----------------------------------------------------------------------------
# Balanced drivers and their delay chains
# ----------------------------------------------------------------------------

proc balance_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[balance_sinks [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Clock input of a balanced driver
proc balance_input {driver} {
  $driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
}

# Delay buffers in front of a driver, nearest first
proc balance_chain {driver} {
  set chain  {}
  set prefix "[$driver getName]_delay_"
  set input  [balance_input $driver]
  while 1 {
    set source ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq "" ||
        ![string equal -length [string length $prefix] $prefix [$source getName]]} break
    lappend chain $source
    set input [$source findITerm A]
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Loads across a macro
# ----------------------------------------------------------------------------

# A tap or cluster load that its driver can reach by neither L-shaped path
# without passing over a macro is handed to the nearest driver of the same
# level that can. In R12 tap 31 and cluster 236 reached across engine 2's odd
# history bank and context bank 2, and a global route after the balance took
# both 120 um south round the history banks (167 and 145 um of wire for 53 and
# 38 um of bounding box), which left the cluster 60 ps late.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc balance_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Whether a horizontal or vertical segment passes over a macro
proc balance_blocked {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {max($x0, $x1) > $left && min($x0, $x1) < $right &&
        max($y0, $y1) > $bottom && min($y0, $y1) < $top} { return 1 }
  }
  return 0
}

proc balance_crossing {from to} {
  lassign [balance_centre $from] x0 y0
  lassign [balance_centre $to] x1 y1
  expr {([balance_blocked $x0 $y0 $x1 $y0] || [balance_blocked $x1 $y0 $x1 $y1]) &&
        ([balance_blocked $x0 $y0 $x0 $y1] || [balance_blocked $x0 $y1 $x1 $y1])}
}

proc balance_loads {driver} {
  lmap iterm [[[$driver findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# The router picks up the changed nets at the first estimate of the balance.
# A driver takes at most two loads over the largest fanout of its level.
global_route -start_incremental
set handed 0
foreach level {tap cluster} {
  set drivers [lmap inst [$block getInsts] {
    expr {[regexp "^clk_${level}_\[0-9\]+\$" [$inst getName]] ? $inst : [continue]}}]
  set limit [expr {2 + [tcl::mathfunc::max 0 {*}[lmap driver $drivers {llength [balance_loads $driver]}]]}]
  foreach driver $drivers {
    foreach iterm [balance_loads $driver] {
      set load [$iterm getInst]
      if {![balance_crossing $driver $load]} continue
      lassign [balance_centre $load] x y
      set best ""
      foreach other $drivers {
        if {$other eq $driver || [llength [balance_loads $other]] >= $limit ||
            [balance_crossing $other $load]} continue
        lassign [balance_centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $shortest} {
          set best $other
          set shortest $distance
        }
      }
      if {$best eq ""} {
        puts "clock balance: no $level driver reaches [$load getName] without crossing a macro"
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      puts [format "clock balance: %s moved from %s to %s, %.1f um away" [$load getName] \
        [$driver getName] [$best getName] [expr {$shortest / double([$block getDefUnits])}]]
      incr handed
    }
  }
}
puts "clock balance: $handed loads across a macro handed to another driver"

set sectors  {}
set clusters {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *_delay_* $name]} continue
  if {[regexp {^clk_sector_[0-9]+$} $name]} {
    lappend sectors $inst
  } elseif {[string match clk_cluster_* $name]} {
    lappend clusters $inst
  } elseif {[string match ICG* $master] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend clusters $inst
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

# Mean of the early and late arrival of the rising edge at a pin, in ps, for
# the slow and the fast corner
proc balance_latency {pin} {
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

# Mean or latest latency {SS FF} of a list of sinks
proc balance_measure {sinks kind} {
  set values {}
  foreach iterm $sinks {
    set times [balance_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$times ne ""} { lappend values $times }
  }
  if {![llength $values]} { error "clock balance: no clock arrival below [[lindex $sinks 0] getName]" }
  lmap index {0 1} {
    set corner [lmap times $values {lindex $times $index}]
    expr {$kind eq "latest" ? [tcl::mathfunc::max {*}$corner] :
          [tcl::mathop::+ {*}$corner] / [llength $corner]}
  }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The sectors are balanced first, on the mean latency of their registers, so
# that one chain in front of a sector buffer replaces one in front of each of
# its clusters. The clusters and SRAM gates are then balanced on their
# latest register, so that the target is the latest register of the clock
# and not a cluster mean with registers above it. Each round finds the
# latency a driver would have with no delay in front of it. At the cluster
# level the first round takes the 97th percentile of those as target and
# gives the clusters beyond it a stronger buffer, the later rounds take the
# latest. The chain in front of each driver is then built again if it
# differs from the one that brings the driver nearest to the target at SS
# while it stays within balance_margin of it at FF. Its own delay is
# measured, not counted.
set stronger {
  BUFx8_ASAP7_75t_SL  BUFx12_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}

# Delay {SS FF} of a driver's chain, from the input of its furthest delay
# buffer to the driver's clock input
proc chain_delay {driver chain} {
  if {![llength $chain]} { return {0.0 0.0} }
  set far [lindex $chain end]
  set input [balance_input $driver]
  set end   [balance_latency [get_pins [$driver getName]/[[$input getMTerm] getName]]]
  set start [balance_latency [get_pins [$far getName]/A]]
  lmap late $end early $start {expr {$late - $early}}
}

proc balance_level {label drivers kind rounds {first_rank 1.0} {fixed ""}} {
  global block balance_delay balance_fine balance_margin balance_stage balance_fine_stage \
    stronger balance_targets
  set sinks [lmap driver $drivers {balance_sinks [[$driver getFirstOutput] getNet]}]
  set changes 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    set measures [lmap list $sinks {balance_measure $list $kind}]
    set chains   [lmap driver $drivers {balance_chain $driver}]
    set bases [lmap measure $measures driver $drivers chain $chains {
      lmap time $measure delay [chain_delay $driver $chain] {expr {$time - $delay}}}]
    set rank [expr {$round == 1 ? $first_rank : 1.0}]
    set targets [lmap index {0 1} {
      set values [lsort -real [lmap base $bases {lindex $base $index}]]
      lindex $values [expr {min([llength $values] - 1, int($rank * [llength $values]))}]}]
    if {$fixed ne ""} { set targets $fixed }
    set balance_targets $targets
    set spread [lmap index {0 1} {
      set values [lmap measure $measures {lindex $measure $index}]
      format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]}]
    puts "clock balance, $label round $round: $kind latency [lindex $spread 0] ps at SS,\
      [lindex $spread 1] ps at FF, target [format %.1f [lindex $targets 0]] ps at SS"

    lassign $targets target_slow target_fast
    lassign $balance_stage stage_slow stage_fast
    lassign $balance_fine_stage fine_slow fine_fast
    set added   0
    set removed 0
    set resized 0
    foreach driver $drivers base $bases chain $chains {
      lassign $base base_slow base_fast
      set need_slow [expr {$target_slow - $base_slow}]
      set need_fast [expr {$target_fast - $base_fast}]
      set stages [expr {max(0, int(floor(($need_slow + $balance_margin / 2.0) / $stage_slow)))}]
      set fine   [expr {$need_slow - $stages * $stage_slow > $fine_slow / 2.0 ? 1 : 0}]
      while {$stages * $stage_fast + $fine * $fine_fast > $need_fast + $balance_margin &&
             $stages + $fine > 0} {
        if {$fine} { set fine 0 } else { incr stages -1 }
      }
      if {$need_slow < -$balance_margin / 2.0} {
        set master [[$driver getMaster] getName]
        if {$round == 1 && $first_rank < 1.0 && [dict exists $stronger $master]} {
          $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
          incr resized
        }
      }
      set plan [concat [lrepeat $stages $balance_delay] [lrepeat $fine $balance_fine]]
      if {[lsort [lmap delay $chain {$delay getMaster}]] eq [lsort $plan]} continue

      # The chain is taken out whole and built again
      foreach delay $chain {
        set input  [balance_input $driver]
        set inner  [$input getNet]
        set source [[$delay findITerm A] getNet]
        $input disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $inner
        $input connect $source
        incr removed
      }
      set box [$driver getBBox]
      foreach master $plan {
        set input [balance_input $driver]
        set index 0
        while {[$block findInst "[$driver getName]_delay_g${round}_$index"] ne "NULL"} { incr index }
        set name  "[$driver getName]_delay_g${round}_$index"
        set delay [odb::dbInst_create $block $master $name]
        [$delay findITerm A] connect [$input getNet]
        set net [odb::dbNet_create $block "${name}_clk"]
        $net setSigType CLOCK
        [$delay findITerm Y] connect $net
        $input disconnect
        $input connect $net
        $delay setLocation [$box xMin] [$box yMin]
        $delay setPlacementStatus PLACED
        incr added
      }
    }
    puts "clock balance, $label round $round: $added delay buffers added, $removed removed, $resized drivers resized"
    incr changes [expr {$added + $removed + $resized}]
    if {!$added && !$removed && !$resized} break
  }
  return $changes
}

# The new delay buffers stay on their driver's spot until the last round,
# and the router updates the changed nets at each estimate. Legalized and
# rerouted after every round, in the first run of this stage, one round took
# about ten minutes.
balance_level sectors $sectors mean 3
balance_level clusters $clusters latest 3 0.97
set_channel_blockages hard
detailed_placement -max_displacement {60 60}
set_channel_blockages soft
global_route -end_incremental

# In R14 the cluster means read 254 to 280 ps at SS in the last round and
# 246 to 339 ps once legalized and rerouted, the south-west quadrant's all
# about 45 ps later. The clusters are measured again on the final routes,
# and one more pass brings them back to the same target.
global_route -start_incremental
if {[balance_level clusters $clusters latest 2 1.0 $balance_targets]} {
  set_channel_blockages hard
  detailed_placement -max_displacement {60 60}
  set_channel_blockages soft
}
global_route -end_incremental
estimate_parasitics -global_routing
sta::worst_slack_cmd max
set measures [lmap driver $clusters {balance_measure [balance_sinks [[$driver getFirstOutput] getNet]] latest}]
puts [format "clock balance, final routes: latest register by cluster %.1f to %.1f ps at SS" \
  [tcl::mathfunc::min {*}[lmap measure $measures {lindex $measure 0}]] \
  [tcl::mathfunc::max {*}[lmap measure $measures {lindex $measure 0}]]]

# Without a placement estimate here, the repair that follows stopped with
# EST-0104 (inconsistent parasitics state). The stage estimates from the
# global routes again before it repairs.
source flow/layer_rc.tcl
estimate_parasitics -placement
