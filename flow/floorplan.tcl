# ============================================================================
# floorplan.tcl : die size, macro rows, pins, keep-outs and taps
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $::env(FLOW_NETLIST)
link_design lzs_decomp
prepare_design

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization  $::env(FLOW_UTILIZATION)
set aspect       1.5
set halo         $::env(FLOW_HALO)
set site_grid    0.432
set m4_pitch     0.048
set m4_offset    0.012
set m5_pitch     0.048
set m5_offset    0.012
set wide_spacing 0.072
set min_gap      8.64
set min_channel  4.32
set tap_cell     TAPCELL_ASAP7_75t_L
set hold_cell    HB1xp67_ASAP7_75t_L

# The row grid (0.27) and the M4 track grid (0.048) meet every 2.16 um, so a
# core that starts and ends on that grid puts the store row's pins on track.
set core_grid    2.16

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL, so a later netlist must not move it.
# The core it held then is derived again in the report below.
set die_width  219.456
set die_height 146.880
set margin     2.16

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------

set cell_area  0.0
set scan_extra 0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [area_um2 $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    incr flops
    set scan_extra [expr {$scan_extra + [area_um2 [$db findMaster $twin]] - $area}]
  }
}

# Module groups that share the north band's gaps
proc group_area {prefix} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix [$inst getName]]} {
      set total [expr {$total + [area_um2 [$inst getMaster]]}]
    }
  }
  return $total
}
set ingress_area [group_area u_ingress/*]
set swap_area    [group_area u_swap/*]
set egress_area  [group_area u_egress/*]

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

set stores {}
set histories {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_store\[(\d+)\]\.u_store/u_ram$} $name -> bank]} {
    dict set stores $bank $inst
  } elseif {[regexp {^g_engine\[(\d+)\]\.u_engine/u_hist_(even|odd)/u_ram$} $name -> engine half]} {
    dict set histories $engine $half $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name has no place in the plan"
  }
}
set engines [dict size $histories]
if {[dict size $stores] != 4 || $engines < 4} {
  error "floorplan: expected 4 context banks and 4 or more engines, found [dict size $stores] and $engines"
}

set store_master   [[dict get $stores 0] getMaster]
set history_master [[dict get $histories 0 even] getMaster]
set store_width    [expr {double([$store_master getWidth]) / $dbu}]
set store_height   [expr {double([$store_master getHeight]) / $dbu}]
set history_width  [expr {double([$history_master getWidth]) / $dbu}]
set history_height [expr {double([$history_master getHeight]) / $dbu}]

# Data and control inputs, clocks left out
proc input_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && ![string match *clk [$mterm getName]]} { incr count }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Channel widths
# ----------------------------------------------------------------------------

# Each SRAM input needs about 30 ps of hold delay at the fast corner, which
# took up to five buffers an input with the delay cells barred and about two
# with them free. A pin channel keeps room for two hold cells per input of
# both facing macros at half the row area, plus a halo on each side.
set hold_area       [area_um2 [$db findMaster $hold_cell]]
set channel_density 0.5
set hold_per_input  2
proc channel_width {master height} {
  global hold_area channel_density hold_per_input halo min_channel site_grid
  set inputs [expr {2 * [input_count $master]}]
  set width  [expr {$inputs * $hold_per_input * $hold_area / ($channel_density * $height) + 2 * $halo}]
  return [expr {max($min_channel, ceil($width / $site_grid) * $site_grid)}]
}
set store_channel   [channel_width $store_master $store_height]
set history_channel [channel_width $history_master $history_height]

# ----------------------------------------------------------------------------
# Floorplan builder
# ----------------------------------------------------------------------------

# Builds the rows, macros, pins, keep-outs and taps in the frozen outline and
# returns the tap area
proc build_floorplan {} {
  global die_width die_height margin halo core_grid site_grid
  global store_width store_height history_width history_height
  global store_channel history_channel stores histories engines
  global ingress_area swap_area egress_area tap_cell
  global m4_pitch m4_offset m5_pitch m5_offset wide_spacing core min_gap
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set core_width  [snap [expr {$die_width - 2 * $margin}] $site_grid]
  set core_height [snap [expr {$die_height - 2 * $margin}] $core_grid]
  set core_lx $margin
  set core_ly $margin
  set core_ux [expr {$margin + $core_width}]
  set core_uy [expr {$margin + $core_height}]
  set core [dict create width $core_width height $core_height die_width $die_width \
    die_height $die_height lx $core_lx ly $core_ly ux $core_ux uy $core_uy]

  initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
  source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers

  # North band: context banks as two mirrored pairs against the north edge,
  # the ingress, swap and egress logic in the west, middle and east gaps
  set store_y [expr {$core_uy - $store_height}]
  set gaps    [expr {$core_width - 4 * $store_width - 2 * $store_channel}]
  set spare   [expr {$gaps - 3 * $min_gap}]
  if {$spare < 0} {
    error "floorplan: the store row leaves $gaps um for its three gaps"
  }

  # The egress merger and the engines' output FIFOs fit in the narrowest gap,
  # so the spare width goes to the west and middle gaps by their logic area.
  set shared     [expr {$ingress_area + $swap_area}]
  set west_gap   [snap [expr {$min_gap + $spare * $ingress_area / $shared}] $site_grid]
  set middle_gap [snap [expr {$min_gap + $spare * $swap_area / $shared}] $site_grid]
  if {$gaps - $west_gap - $middle_gap < $min_gap - 1e-6} {
    set west_gap [expr {$west_gap - $site_grid}]
  }
  set x0 [expr {$core_lx + $west_gap}]
  set x1 [snap [expr {$x0 + $store_width + $store_channel}] $site_grid]
  set x2 [snap [expr {$x1 + $store_width + $middle_gap}] $site_grid]
  set x3 [snap [expr {$x2 + $store_width + $store_channel}] $site_grid]
  set store_x [list $x0 $x1 $x2 $x3]
  dict set core gaps [list $west_gap [expr {$x2 - $x1 - $store_width}] \
    [expr {$core_ux - $x3 - $store_width}]]
  foreach bank {0 1 2 3} orient {MY R0 MY R0} {
    place_macro -macro_name [[dict get $stores $bank] getName] \
      -location [list [lindex $store_x $bank] $store_y] -orientation $orient -exact
  }

  # History pairs under the store row, one per engine column, pins facing.
  # A context bank's lowest M4 pin lies 0.048 um above its lower edge, and its
  # supply pin on that edge, so a history bank's M4 obstruction right below
  # them breaks the 0.072 um spacing of wide M4. The history row is lowered by
  # that spacing, rounded up to whole M4 tracks.
  set row_gap   [expr {ceil($wide_spacing / $m4_pitch - 1e-6) * $m4_pitch}]
  set history_y [expr {$store_y - $row_gap - $history_height}]
  if {$history_y < $core_ly} {
    error "floorplan: the history row does not fit under the store row"
  }
  set column [expr {$core_width / $engines}]
  for {set engine 0} {$engine < $engines} {incr engine} {
    set centre [expr {$core_lx + ($engine + 0.5) * $column}]
    set even_x [snap [expr {$centre - $history_channel / 2.0 - $history_width}] $site_grid]
    set odd_x  [snap [expr {$centre + $history_channel / 2.0}] $site_grid]
    place_macro -macro_name [[dict get $histories $engine even] getName] \
      -location [list $even_x $history_y] -orientation MY -exact
    place_macro -macro_name [[dict get $histories $engine odd] getName] \
      -location [list $odd_x $history_y] -orientation R0 -exact
  }

  # Soft keep-outs over the pin channels
  foreach {left right} {0 1 2 3} {
    set lx [expr {[lindex $store_x $left] + $store_width}]
    set ux [lindex $store_x $right]
    create_blockage -region [list $lx $store_y $ux $core_uy] -soft
  }
  for {set engine 0} {$engine < $engines} {incr engine} {
    set even [[dict get $histories $engine even] getBBox]
    set odd  [[dict get $histories $engine odd] getBBox]
    create_blockage -soft -region [list [expr {double([$even xMax]) / $dbu}] $history_y \
      [expr {double([$odd xMin]) / $dbu}] $store_y]
  }

  # Pins by edge, in the port table's order, bits ascending
  set west  {in_valid in_ready in_data in_ctx in_sop in_eop in_bytes in_stateless
             in_credit_valid in_credit_ctx}
  set east  {out_valid out_ready out_data out_ctx out_sop out_eop out_bytes out_error}
  set south {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready
             apb_pslverr apb_irq scan_mode scan_en scan_in scan_out clk rst_n pclk presetn}
  # West and east ports keep the places frozen with the outline, one M4 track
  # above the band's 2 um margins
  set band_low  [expr {$store_y + 2.0 + $m4_pitch}]
  set band_high [expr {$core_uy - 2.0 + $m4_pitch}]
  place_edge west  [ordered_ports $west]  $band_low $band_high
  place_edge east  [ordered_ports $east]  $band_low $band_high
  # The clock and reset pins close the south order and straddle the centre,
  # where the clock trunk starts, so the APB and scan pins lie west of it.
  set south_ports [ordered_ports $south]
  set south_step  1.0
  set south_high  [expr {$die_width / 2.0 + 1.5 * $south_step}]
  set south_low   [expr {$south_high - ([llength $south_ports] - 1) * $south_step}]
  place_edge south $south_ports $south_low $south_high

  # Taps, with the rows cut back by the halo around every macro
  cut_rows $halo
  tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
      set tap_area [expr {$tap_area + [area_um2 [$inst getMaster]]}]
    }
  }
  return $tap_area
}

# Removes every row section within the halo of a macro. The stock row cutter
# leaves rows under a store bank where its halo overlaps a history bank's in
# y, so the intervals are merged here first.
proc cut_rows {halo} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set margin [expr {round($halo * $dbu)}]
  set boxes  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    set cuts {}
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {$ly < [$area yMax] && $uy > [$area yMin] && $lx < [$area xMax] && $ux > [$area xMin]} {
        lappend cuts [list $lx $ux]
      }
    }
    if {![llength $cuts]} continue
    set site   [$row getSite]
    set width  [$site getWidth]
    set orient [$row getOrient]
    set name   [$row getName]
    set start  [$area xMin]
    set pieces {}
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut lx ux
      if {$lx > $start} { lappend pieces [list $start $lx] }
      set start [expr {max($start, $ux)}]
    }
    if {$start < [$area xMax]} { lappend pieces [list $start [$area xMax]] }
    set origin [$area xMin]
    set y      [$area yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece lx ux
      set first [expr {$origin + int(ceil(double($lx - $origin) / $width)) * $width}]
      set sites [expr {($ux - $first) / $width}]
      if {$sites < 20} continue
      odb::dbRow_create $block ${name}_$index $site $first $y $orient HORIZONTAL $sites $width
      incr index
    }
  }
}

# Ports named by base name, bits ascending
proc ordered_ports {names} {
  set block [ord::get_db_block]
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - bit]} {
        lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
      }
    }
    if {![llength $bits]} {
      error "floorplan: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] { lappend ports [lindex $bit 1] }
  }
  return $ports
}

# Spreads ports evenly from low to high along one edge, on track
proc place_edge {edge ports low high} {
  global m4_pitch m4_offset m5_pitch m5_offset core
  set count [llength $ports]
  set step  [expr {($high - $low) / max(1, $count - 1)}]
  set index 0
  foreach port $ports {
    set position [expr {$low + $index * $step}]
    switch $edge {
      west {
        set y [expr {$m4_offset + [snap [expr {$position - $m4_offset}] $m4_pitch]}]
        place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size {0.2 0.024} -force_to_die_boundary
      }
      east {
        set y [expr {$m4_offset + [snap [expr {$position - $m4_offset}] $m4_pitch]}]
        place_pin -pin_name $port -layer M4 -location [list [dict get $core die_width] $y] \
          -pin_size {0.2 0.024} -force_to_die_boundary
      }
      south {
        set x [expr {$m5_offset + [snap [expr {$position - $m5_offset}] $m5_pitch]}]
        place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.2} -force_to_die_boundary
      }
    }
    incr index
  }
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set tap_area [build_floorplan]

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

check_macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Core that the 52% definition gives for this netlist: cells and taps over
# the core less the macros
set placed_area    [expr {$cell_area + $scan_extra + $tap_area}]
set derived_area   [expr {$macro_area + $placed_area / $utilization}]
set derived_height [snap [expr {sqrt($derived_area / $aspect)}] $core_grid]
set derived_width  [snap [expr {$derived_area / $derived_height}] $site_grid]

set core_area [expr {[dict get $core width] * [dict get $core height]}]
set achieved  [expr {$placed_area / ($core_area - $macro_area)}]
set text ""
append text [format "%-34s %12s\n" "floorplan item" "value"]
append text [format "%-34s %12.1f\n" "netlist cell area (um2)" $cell_area]
append text [format "%-34s %12.1f\n" "scan twin extra area (um2)" $scan_extra]
append text [format "%-34s %12d\n" "flops to scan" $flops]
append text [format "%-34s %12.1f\n" "tap area (um2)" $tap_area]
append text [format "%-34s %12.1f\n" "macro area (um2)" $macro_area]
append text [format "%-34s %12s\n" "core at 52% utilization (um)" \
  [format "%.3f x %.3f" $derived_width $derived_height]]
append text [format "%-34s %12.3f\n" "core width, frozen (um)" [dict get $core width]]
append text [format "%-34s %12.3f\n" "core height, frozen (um)" [dict get $core height]]
append text [format "%-34s %12.3f\n" "die width, frozen (um)" [dict get $core die_width]]
append text [format "%-34s %12.3f\n" "die height, frozen (um)" [dict get $core die_height]]
append text [format "%-34s %12.1f\n" "die area (um2)" \
  [expr {[dict get $core die_width] * [dict get $core die_height]}]]
append text [format "%-34s %12.1f\n" "core area (um2)" $core_area]
append text [format "%-34s %12.2f\n" "utilization of the frozen core (%)" [expr {100 * $achieved}]]
append text [format "%-34s %12.2f\n" "utilization, macros counted (%)" \
  [expr {100 * ($placed_area + $macro_area) / $core_area}]]
append text [format "%-34s %12.3f\n" "store channel (um)" $store_channel]
append text [format "%-34s %12.3f\n" "history channel (um)" $history_channel]
append text [format "%-34s %12s\n" "west, middle, east gaps (um)" \
  [join [lmap gap [dict get $core gaps] {format %.3f $gap}] ", "]]
append text [format "%-34s %12.1f\n" "ingress area (um2)" $ingress_area]
append text [format "%-34s %12.1f\n" "swap area (um2)" $swap_area]
append text [format "%-34s %12.1f\n" "egress area (um2)" $egress_area]
append text [format "%-34s %12d\n" "engines" $engines]
write_report $reports/floorplan.rpt $text

write_db $build/floorplan.odb
