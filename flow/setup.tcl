# ============================================================================
# setup.tcl : libraries, layers and constraints for every stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(FLOW_BUILD)
set reports  $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Liberty, slow corner
# ----------------------------------------------------------------------------

# Standard cells are read first, so their units (ps, fF) are the SDC's.
source $platform/liberty_suppressions.tcl
suppress_message PPL 70
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
# Clock gates only; every other RVT cell is barred
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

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
  source $platform/setRC.tcl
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
