# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

# Run by openroad with FLOW_CHECK_DB naming the placed database. The flow's
# own settings (utilization, halo, layers) come from its environment and
# from flow/setup.tcl.

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/spare_cells.tcl

read_db $::env(FLOW_CHECK_DB)
prepare_design

set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set tolerance $::env(FLOW_UTILIZATION_TOLERANCE)
set halo      [expr {round($::env(FLOW_HALO) * $dbu)}]
set faults    {}
set passed    {}

proc fault {check message} {
  lappend ::faults "FAIL $check: $message"
}
proc pass {check message} {
  lappend ::passed "pass $check: $message"
}
proc plain {name} { string map {\\ ""} $name }

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# ----------------------------------------------------------------------------
# Utilization: cells and taps over the core less the macros
# ----------------------------------------------------------------------------

# The target is the planned netlist's, so the spare cells are left out of the
# judged figure and given beside it.
set cell_area   0.0
set spare_area  0.0
set spare_count 0
set macro_area  0.0
set unplaced    0
foreach inst $cells {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[is_spare $inst]} {
    incr spare_count
    set spare_area [expr {$spare_area + [area_um2 $master]}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
foreach inst $macros { set macro_area [expr {$macro_area + [area_um2 [$inst getMaster]]}] }
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area - $spare_area) / ($core_area - $macro_area)}]
set with_spares [expr {$cell_area / ($core_area - $macro_area)}]
set target $::env(FLOW_UTILIZATION)
set message [format "%.2f%% against %.0f%% +- %.0f points, spares left out (%.2f%% with %d spare cells)" \
  [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $tolerance}] \
  [expr {100 * $with_spares}] $spare_count]
if {abs($utilization - $target) > $tolerance} { fault utilization $message } else { pass utilization $message }
if {$unplaced} { fault placement "$unplaced cells unplaced" }

# ----------------------------------------------------------------------------
# Outline frozen at RTL freeze
# ----------------------------------------------------------------------------

set frozen_die  {0.000 0.000 219.456 146.880}
set frozen_core {2.160 2.160 217.296 144.720}

proc microns {rect} {
  set dbu [[ord::get_db_block] getDefUnits]
  lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
    format %.3f [expr {double($value) / $dbu}]
  }
}
proc size {box} {
  lassign $box lx ly ux uy
  format "%.3f x %.3f" [expr {$ux - $lx}] [expr {$uy - $ly}]
}

set outline_faults 0
foreach {label rect frozen} [list die [$block getDieArea] $frozen_die core [$block getCoreArea] $frozen_core] {
  set found [microns $rect]
  if {$found ne [lmap value $frozen {format %.3f $value}]} {
    fault outline "$label is {$found} ([size $found] um), frozen at {$frozen} ([size $frozen] um)"
    incr outline_faults
  }
}

# Die area against the specification's goal in the limits file
set limits [file join [file dirname [info script]] .. signoff lzs_decomp.limits.toml]
set goal {}
if {[file readable $limits]} {
  set file [open $limits]
  regsub -all -line {#.*$} [read $file] "" content
  close $file
  foreach section [lrange [split [string map {"\[\[goal\]\]" \x01} $content] \x01] 1 end] {
    if {[regexp {figure\s*=\s*"die_area_um2"} $section] &&
        [regexp {\mmin\s*=\s*([0-9.]+)} $section -> low] &&
        [regexp {\mmax\s*=\s*([0-9.]+)} $section -> high]} {
      set goal [list $low $high]
    }
  }
}
set die [microns [$block getDieArea]]
set die_area [expr {([lindex $die 2] - [lindex $die 0]) * ([lindex $die 3] - [lindex $die 1])}]
if {![llength $goal]} {
  fault outline "no die_area_um2 goal with min and max in $limits"
  incr outline_faults
} elseif {$die_area < [lindex $goal 0] || $die_area > [lindex $goal 1]} {
  fault outline [format "die area %.1f um2 outside the goal %s to %s um2" $die_area {*}$goal]
  incr outline_faults
}
if {!$outline_faults} {
  pass outline [format "die %s um (%.1f um2, goal %s to %s), core %s um, as frozen" \
    [size $die] $die_area {*}$goal [size [microns [$block getCoreArea]]]]
}

# ----------------------------------------------------------------------------
# Macro orientation and mirrored pairs
# ----------------------------------------------------------------------------

# ASAP7 macros keep their gate direction, so only N, FN, S and FS are legal.
# Pins sit on the west edge in N and on the east edge in FN, so each pair has
# its FN macro to the west of its N macro.
set stores {}
set histories {}
foreach inst $macros {
  set name [plain [$inst getName]]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fault orientation "$name is [$inst getOrient]"
  }
  if {[regexp {^g_store\[(\d+)\]} $name -> bank]} {
    dict set stores $bank $inst
  } elseif {[regexp {^g_engine\[(\d+)\]\.u_engine/u_hist_(even|odd)} $name -> engine half]} {
    dict set histories $engine $half $inst
  }
}
set pairs {}
foreach {west east} {0 1 2 3} {
  if {[dict exists $stores $west] && [dict exists $stores $east]} {
    lappend pairs [list "context banks $west-$east" [dict get $stores $west] [dict get $stores $east]]
  } else {
    fault pairs "context banks $west and $east missing"
  }
}
dict for {engine pair} $histories {
  if {[dict exists $pair even] && [dict exists $pair odd]} {
    lappend pairs [list "history banks of engine $engine" [dict get $pair even] [dict get $pair odd]]
  } else {
    fault pairs "history pair of engine $engine incomplete"
  }
}
foreach pair $pairs {
  lassign $pair label west east
  set wb [$west getBBox]
  set eb [$east getBBox]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fault pairs "$label are [$west getOrient] and [$east getOrient], not FN and N"
  } elseif {[$wb xMax] >= [$eb xMin]} {
    fault pairs "$label do not face across a channel"
  } elseif {[$wb yMin] != [$eb yMin]} {
    fault pairs "$label are not level"
  }
}
if {![string match *pairs* $faults] && ![string match *orientation* $faults]} {
  pass orientation "[llength $macros] macros in N or FN, [llength $pairs] mirrored pairs facing their channels"
}

# ----------------------------------------------------------------------------
# Keep-outs: halos and channel soft blockages
# ----------------------------------------------------------------------------

proc touches {box lx ly ux uy} {
  expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}
}

set intruders 0
set row_hits  0
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo + 1}]
  set ly [expr {[$box yMin] - $halo + 1}]
  set ux [expr {[$box xMax] + $halo - 1}]
  set uy [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    if {[touches [$row getBBox] $lx $ly $ux $uy]} { incr row_hits }
  }
  foreach cell $cells {
    if {[$cell isPlaced] && [touches [$cell getBBox] $lx $ly $ux $uy]} { incr intruders }
  }
}
if {$row_hits || $intruders} {
  fault halos "$row_hits rows and $intruders cells within the halo of a macro"
} else {
  pass halos "no row or cell within [expr {double($halo) / $dbu}] um of a macro"
}

# Every pin channel is covered by a soft blockage that holds no logic. Taps
# and end caps in its rows are allowed.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set channel_faults 0
foreach pair $pairs {
  lassign $pair label west east
  set lx [[$west getBBox] xMax]
  set ux [[$east getBBox] xMin]
  set ly [[$west getBBox] yMin]
  set uy [[$west getBBox] yMax]
  set covered 0
  foreach box $soft {
    if {[$box xMin] <= $lx && [$box xMax] >= $ux && [$box yMin] <= $ly && [$box yMax] >= $uy} {
      set covered 1
      set occupants 0
      foreach cell $cells {
        if {[string match TAPCELL* [[$cell getMaster] getName]]} continue
        if {[$cell isPlaced] && [touches [$cell getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          incr occupants
        }
      }
      if {$occupants} {
        fault channels "$label channel holds $occupants cells"
        incr channel_faults
      }
    }
  }
  if {!$covered} {
    fault channels "$label channel has no soft blockage"
    incr channel_faults
  }
}
if {!$channel_faults} { pass channels "[llength $pairs] pin channels covered and empty" }

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set die   [$block getDieArea]
set sides [dict create west 0 east 0 south 0]
set side_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob $name {
    in_*    { set wanted west }
    out_*   { set wanted east }
    default { set wanted south }
  }
  set found ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { set found west }
      if {[$box xMax] == [$die xMax]} { set found east }
      if {[$box yMin] == [$die yMin]} { set found south }
      if {[$box yMax] == [$die yMax]} { set found north }
    }
  }
  if {$found ne $wanted} {
    fault pins "$name is on the [expr {$found eq "" ? "inside" : $found}] edge, not the $wanted"
    incr side_faults
  } else {
    dict incr sides $wanted
  }
}
if {!$side_faults} {
  pass pins "west [dict get $sides west], east [dict get $sides east], south [dict get $sides south] ports"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_faults [spare_faults $block]
foreach message [lrange $spare_faults 0 19] { fault spares $message }
if {[llength $spare_faults] > 20} {
  fault spares "[expr {[llength $spare_faults] - 20}] more spare faults"
}
if {![llength $spare_faults]} {
  set groups [lsort -unique [lmap inst $cells {expr {[is_spare $inst] ? [spare_group $inst] : [continue]}}]]
  pass spares "$spare_count spare cells in [llength $groups] groups, every input on its group's tie net, outputs open"
}

# A spare flop whose data, scan and clock pins are all on its group's tie net
proc tied_spare_flop {inst} {
  set group [spare_group $inst]
  if {![is_spare $inst] || $group eq ""} { return 0 }
  foreach pin {D SI SE CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
    if {[[$iterm getNet] getName] ne [spare_tie_net_name $group]} { return 0 }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set domain [dict create]
foreach clock {clk pclk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict lappend domain [sta::sta_to_db_inst $cell] $clock
  }
}
set scan_flops  [dict create]
set tied_spares 0
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {[tied_spare_flop $inst]} {
      incr tied_spares
      continue
    }
    dict set scan_flops $inst ""
  } elseif {[string match DFF* $master] && ![in_reset_synchronizer [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fault scan "[llength $plain_flops] flops outside the reset synchronizers are not scan flops, first [lindex $plain_flops 0]"
}

# The next scan flop after a net, through repair buffers and inverters
proc next_on_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} { lappend found {*}[next_on_chain $out] }
    }
  }
  return $found
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL" && [reaches_port $out $port]} { return 1 }
    }
  }
  return 0
}

set chains 0
set chain_faults 0
set on_chain [dict create]
for {set index 0} {$index < 64} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} break
  incr chains
  set net [$bterm getNet]
  set length 0
  set clocks {}
  while {$net ne "NULL"} {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      if {![reaches_port $net "scan_out\[$index\]"]} {
        fault scan "chain $index breaks after $length flops ([llength $next] successors, no scan_out)"
        incr chain_faults
      }
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain $inst]} {
      fault scan "[$inst getName] is on chains [dict get $on_chain $inst] and $index"
      incr chain_faults
      break
    }
    dict set on_chain $inst $index
    if {[dict exists $scan_flops $inst]} { dict set scan_flops $inst $index }

    # A spare on a chain is followed through, so that the rest of the chain
    # is still traced, but it is not counted in the chain's length or clocks.
    if {[is_spare $inst]} {
      fault scan "[$inst getName] is a spare on chain $index"
      incr chain_faults
    } else {
      incr length
      if {[dict exists $domain $inst]} {
        foreach clock [dict get $domain $inst] { if {$clock ni $clocks} { lappend clocks $clock } }
      } else {
        lappend clocks none
      }
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fault scan "chain $index ends at the open QN of [$inst getName]"
      incr chain_faults
    }
  }
  set wanted [expr {$index == 7 ? "pclk" : "clk"}]
  if {$clocks ne $wanted} {
    fault scan "chain $index has clocks {$clocks}, not $wanted"
    incr chain_faults
  }
}
set off_chain {}
dict for {inst chain} $scan_flops { if {$chain eq ""} { lappend off_chain [$inst getName] } }
if {[llength $off_chain]} {
  fault scan "[llength $off_chain] scan flops on no chain, first [lindex [lsort $off_chain] 0]"
  incr chain_faults
}
if {$chains != 8} {
  fault scan "$chains chains, not 8"
  incr chain_faults
}
if {!$chain_faults && ![llength $plain_flops]} {
  pass scan "[dict size $scan_flops] scan flops on $chains chains, one clock each, $tied_spares tied spare flops left out"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals and clocks stay on M7 and below; M8 and M9 carry power only.
set tech [[ord::get_db] getTech]
set top  [[$tech findLayer M7] getRoutingLevel]
set layer_faults 0
foreach range [list $signal_layers $clock_layers] {
  set high [lindex [split $range -] 1]
  if {[[$tech findLayer $high] getRoutingLevel] > $top} {
    fault layers "the flow routes up to $high"
    incr layer_faults
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        fault layers "port [$bterm getName] on [[$box getTechLayer] getName]"
        incr layer_faults
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      fault layers "net [$net getName] has wire on [$layer getName]"
      incr layer_faults
      break
    }
  }
}
if {!$layer_faults} { pass layers "signal layers $signal_layers, clock layers $clock_layers, ports at or below M7" }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach line [concat $passed $faults] { puts $line }
if {[llength $faults]} {
  error "check_floorplan: [llength $faults] failures in $::env(FLOW_CHECK_DB)"
}
puts "check_floorplan: all checks passed for $::env(FLOW_CHECK_DB)"
