# ============================================================================
# global_place.tcl : global placement and scan chain stitching
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build/pdn.odb
prepare_design

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_channel_blockages hard

# The tree stage and hold repair add ten to twelve points of density to the
# west and middle gaps, against two to four in the south columns, with the
# gate copies, leaf buffers and hold cells of the dispatcher and the swap
# sequencer. Rows of both gaps are blocked while the cells are placed, so that
# the logic of other units that would fill them (the nearest engine's parser
# in the middle gap) goes south or east and the later cells find room.
proc store_bank {bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq "g_store\[$bank\].u_store/u_ram"} { return $inst }
  }
  error "global_place: context bank $bank not found"
}

# Blocks every step-th row that lies wholly between lx and ux above ly
proc reserve_rows {lx ux ly step} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $ly && [$box xMin] >= $lx && [$box xMax] <= $ux} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set reserved {}
  set index 0
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row row_ly row_lx row_ux row_uy
    if {$index % $step == $step / 2} {
      lappend reserved [odb::dbBlockage_create $block $row_lx $row_ly $row_ux $row_uy]
    }
    incr index
  }
  if {![llength $reserved]} {
    error "global_place: no rows found between $lx and $ux"
  }
  return $reserved
}

set west_step   6
set middle_step 5
set bank0 [[store_bank 0] getBBox]
set bank1 [[store_bank 1] getBBox]
set bank2 [[store_bank 2] getBBox]
set reserved [concat \
  [reserve_rows [[$block getCoreArea] xMin] [$bank0 xMin] [$bank0 yMin] $west_step] \
  [reserve_rows [$bank1 xMax] [$bank2 xMin] [$bank1 yMin] $middle_step]]

global_placement -density $::env(FLOW_PLACE_DENSITY) -timing_driven -routability_driven

foreach blockage $reserved { odb::dbBlockage_destroy $blockage }
set_channel_blockages soft

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

proc domain_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}
set core_flops [domain_flops clk]
set apb_flops  [domain_flops pclk]

set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_count }
}
if {[llength $core_flops] + [llength $apb_flops] != $scan_count} {
  error "scan: [llength $core_flops] clk and [llength $apb_flops] pclk flops, but $scan_count scan flops"
}

# A flop whose D comes from the other domain, through buffers or inverters at
# most, is a synchronizer's first stage or a register loaded under a
# handshake. No chain may end on one.
set domain [dict create]
foreach inst $core_flops { dict set domain $inst clk }
foreach inst $apb_flops  { dict set domain $inst pclk }

proc source_inst {net} {
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set first_stages [dict create]
dict for {inst clock} $domain {
  set source [source_inst [[$inst findITerm D] getNet]]
  if {[dict exists $domain $source] && [dict get $domain $source] ne $clock} {
    dict set first_stages $inst 1
  }
}

# ----------------------------------------------------------------------------
# Chain order by location
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits the flops into equal columns west to east, and each column into an
# even number of strips about 3 um wide that the chain walks up and down, so
# every chain starts and ends near the south edge.
proc chain_order {flops chains} {
  set placed {}
  foreach inst $flops { lappend placed [list $inst {*}[centre $inst]] }
  set placed [lsort -integer -index 1 $placed]
  set size   [expr {int(ceil(double([llength $placed]) / $chains))}]
  set order  {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $placed [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set lx [lindex $column 0 1]
    set ux [lindex $column end 1]
    set strips [expr {max(2, 2 * round(($ux - $lx) / 6000.0))}]
    set width  [expr {max(1.0, double($ux - $lx + 1) / $strips)}]
    set walk {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set members {}
      foreach item $column {
        if {min($strips - 1, int(([lindex $item 1] - $lx) / $width)) == $strip} { lappend members $item }
      }
      set members [lsort -integer -index 2 $members]
      if {$strip % 2} { set members [lreverse $members] }
      foreach item $members { lappend walk [lindex $item 0] }
    }
    lappend order $walk
  }
  return $order
}

set chains [concat [chain_order $core_flops 7] [chain_order $apb_flops 1]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set text [format "%-6s %-5s %7s  %-40s %s\n" chain clock flops "first" "last"]
set index 0
foreach chain $chains {
  # Moves a synchronizer's first stage, or a flop that already drives a port,
  # away from the end of the chain.
  set end [expr {[llength $chain] - 1}]
  while {$end > 0} {
    set last [lindex $chain $end]
    set net  [[$last findITerm QN] getNet]
    if {![dict exists $first_stages $last] && ($net eq "NULL" || [$net getBTermCount] == 0)} break
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
  }

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old   [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL" && [$old getBTermCount] == 0 && [$old getITermCount] <= 1} {
    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old
  }

  set clock [dict get $domain [lindex $chain 0]]
  append text [format "%-6d %-5s %7d  %-40s %s\n" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
append text "\nflops fed from the other clock, kept off chain ends: [dict size $first_stages]\n"
dict for {inst -} $first_stages { append text "  [$inst getName]\n" }
write_report $reports/scan_chains.rpt $text

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constrained $reports/unconstrained.rpt

# Timing-driven placement adds buffers, which need their supplies. The grid
# itself is checked once the cells sit in rows.
global_connect
check_supply_pins

write_db $build/global_place.odb
