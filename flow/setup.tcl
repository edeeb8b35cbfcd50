# ============================================================================
# setup.tcl : libraries, layers and constraints for every stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(FLOW_BUILD)
set reports  $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Stages up to placement time the slow corner alone. From the clock tree on, a
# stage sets flow_corners to {slow fast} before sourcing this file, so that
# setup is repaired at SS and hold at FF in one session. The SRAMs have one
# view, read for every corner.
if {![info exists flow_corners]} {
  set flow_corners slow
}
set corner_libs {slow SS fast FF typical TT}

source $platform/liberty_suppressions.tcl
suppress_message PPL 70
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
foreach corner $flow_corners {
  set tag [dict get $corner_libs $corner]
  set to  [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  # Standard cells first, so their units (ps, fF) are the SDC's
  foreach vt {LVT SLVT} {
    read_liberty {*}$to $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$to $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$to $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$to $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty {*}$to $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  # Clock gates only; every other RVT cell is barred
  read_liberty {*}$to $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  read_liberty {*}$to $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty {*}$to $platform/lib/NLDM/fakeregfile_128x64.lib
}

# ----------------------------------------------------------------------------
# Layers and parasitics
# ----------------------------------------------------------------------------

# M1 carries cell pins only; M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers  M4-M7

# ----------------------------------------------------------------------------
# Shared procedures
# ----------------------------------------------------------------------------

# Cell restrictions, parasitics, layers and functional constraints, once the
# design is loaded. A get_* that matches nothing stops the stage.
proc prepare_design {} {
  global platform signal_layers clock_layers
  foreach pattern $::env(FLOW_DONT_USE) {
    set_dont_use [get_lib_cells $pattern]
  }
  source flow/layer_rc.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }

  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} { error "STA-$id $message" }
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "constraints: $message"
  }
}

# The reset synchronizers have asynchronous flops and stay out of scan.
set reset_synchronizers {u_core_reset u_apb_reset u_core_reset_pclk}

proc in_reset_synchronizer {name} {
  expr {[lindex [split $name /] 0] in $::reset_synchronizers}
}

# The scan twin of a flop, or "" for a cell that stays
proc scan_twin {inst} {
  if {[in_reset_synchronizer [$inst getName]]} {
    return ""
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# The pin channels carry soft blockages, so that hold and repair buffers may
# go there later. The placers treat a soft blockage as free space, though, so
# the channels are made hard while cells are placed and soft again after.
proc set_channel_blockages {kind} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} continue
    set box [$blockage getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    set blockage [odb::dbBlockage_create $block {*}$bounds]
    if {$kind eq "soft"} { $blockage setSoft }
  }
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

# Macros inside the core, on the manufacturing grid, with their M4 pins on
# track, in N or FN, and clear of each other
proc check_macros {} {
  set block  [ord::get_db_block]
  set grid   [[[ord::get_db] getTech] getManufacturingGrid]
  set track  [expr {round(0.048 * [$block getDefUnits])}]
  set core   [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set faults {}
  foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name orientation [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name off the manufacturing grid"
    }
    if {[$box yMin] % $track} {
      lappend faults "$name pins off the M4 tracks"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    foreach other $macros {
      if {[$other getName] <= $name} continue
      set b [$other getBBox]
      if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] &&
          [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
}

# Every supply pin on its net
proc check_supply_pins {} {
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins]} {
    error "[llength $open_pins] supply pins off their net, first [lrange $open_pins 0 4]"
  }
}

# No timing endpoint without a constraint
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set file [open $report]
  set listing [string trim [read $file]]
  close $file
  if {$listing ne ""} {
    error "unconstrained endpoints, see $report"
  }
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Setup endpoints below a slack (ps), grouped by the units of their start and
# end points. A unit is the instance path less the cell, with engine and bank
# indices folded, so that the RTL owners see their own modules.
proc unit_of {pin} {
  set parts [split [string map {\\ ""} [get_full_name $pin]] /]
  if {[llength $parts] <= 2} {
    return [expr {[llength $parts] == 1 ? "port" : "top"}]
  }
  regsub -all {\[\d+\]} [join [lrange $parts 0 end-2] /] {[*]} unit
  return $unit
}

proc units_report {slack_max} {
  set pairs [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $slack_max] {
    set key [list [unit_of [get_property $path startpoint]] [unit_of [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $pairs $key]} { dict set pairs $key [list $slack 0 0.0] }
    lassign [dict get $pairs $key] worst count total
    dict set pairs $key [list [expr {min($worst, $slack)}] [expr {$count + 1}] \
      [expr {$total + min(0.0, $slack)}]]
  }
  set text [format "%-34s %-34s %9s %9s %10s\n" start end "worst ps" endpoints "TNS ps"]
  set rows [lmap {key value} $pairs {list {*}$key {*}$value}]
  foreach row [lsort -real -index 2 $rows] {
    append text [format "%-34s %-34s %9.1f %9d %10.1f\n" {*}$row]
  }
  return $text
}

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc write_report {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts -nonewline $text
}

# Worst setup and hold slack at each corner of a multi-corner stage
proc corner_slacks {} {
  set text ""
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    append text [format "%-8s worst setup %8.1f ps   worst hold %8.1f ps\n" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return $text
}

# The enable's hold as the shift mode times it, in a functional session.
# In the shift mode scan_en carries a second input delay, on pclk, and clk
# and pclk are timed together, so the enable reaches clk's registers with
# pclk's reference register as its origin. pclk's tree is the shorter one,
# so that is the harder hold check (R14: -35.0 ps at FF into the registers
# that clk's tree reaches latest, none of them seen by the functional
# stages). The functional constraints leave hold between the two clocks
# out, so here the enable's minimum input delay on clk moves by the
# difference of the two reference registers' early arrivals. The clk
# reference is the one that the constraints chose, found in the written
# constraints since OpenSTA does not report an input delay's reference pin.
proc early_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  return [sta::time_sta_ui [$path arrival]]
}

proc time_enable_as_shift {} {
  set path [file join $::reports enable_shift.sdc]
  write_sdc -no_timestamp $path
  set file [open $path]
  set text [read $file]
  close $file
  set pattern {set_input_delay \S+ -clock \[get_clocks \{clk\}\] -min (?:-add_delay )?-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{scan_en\}\]}
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] != 2} {
    error "time_enable_as_shift: [expr {[llength $found] / 2}] minimum input delays of scan_en on clk in $path, one expected"
  }
  set core [get_pins [lindex $found 1]]
  set apb  [lindex [at_mean_arrival pclk] end]
  set offset [expr {min(0.0, [early_clock_arrival $apb] - [early_clock_arrival $core])}]
  set_input_delay -clock clk -reference_pin $core -min $offset [get_ports scan_en]
  puts [format "scan_en hold timed as in the shift mode: %.1f ps, %s against %s" $offset \
    [get_full_name $apb] [get_full_name $core]]
  return $offset
}
