# ============================================================================
# views.tcl : hand-off views of the block
# ============================================================================

set view    $::env(VIEWS_STEP)
set corner  [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow"}]
set out     $::env(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# One corner a session. With several loaded, a model takes the slow corner's
# clock-to-output at every corner.
set flow_corners $corner
source [file dirname [info script]]/setup.tcl

read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]

# Port budgets count from the registers' mean clock arrival once the tree is
# built, as at sign-off.
if {$::env(VIEWS_CLOCK_TREE)} {
  set ::clock_tree_built 1
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Taps, fill and decap are left out of the plain netlist, which simulation
# reads, and kept in the one with supplies for LVS.
if {$view eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
          [string match ENDCAP* [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_pg.v
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The extraction rules hold one RC model, so every corner's SPEF is the same
# extraction. A database without wires gets the placement estimate instead,
# only when asked for.
if {$view eq "spef"} {
  set corners {slow typical fast}
  if {$::env(VIEWS_PARASITICS) eq "extracted"} {
    define_process_corner -ext_model_index 0 rc
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach spef_corner $corners {
      write_spef $out/${design}_$spef_corner.spef
    }
  } elseif {$::env(VIEWS_PARASITICS) eq "estimated"} {
    source [file dirname [info script]]/layer_rc.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement -spef_file $out/${design}_slow.spef
    foreach spef_corner [lrange $corners 1 end] {
      file copy -force $out/${design}_slow.spef $out/${design}_$spef_corner.spef
    }
  } else {
    error "VIEWS_PARASITICS is extracted or estimated, not $::env(VIEWS_PARASITICS)"
  }

  # Extraction of a database without wires only warns, and write_spef then
  # writes nothing.
  foreach spef_corner $corners {
    if {![file exists $out/${design}_$spef_corner.spef]} {
      error "no parasitics were written for $spef_corner"
    }
  }
}

# ----------------------------------------------------------------------------
# Timing model, one corner
# ----------------------------------------------------------------------------

# The SPEF is read ahead of the constraints, because the port budgets take
# their reference register from the propagated clock arrivals.
if {$view eq "lib"} {
  read_spef $out/${design}_$corner.spef
  prepare_design
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

  # Read back, so that a model the timer cannot parse stops here
  read_liberty $out/${design}_$corner.lib
}

# ----------------------------------------------------------------------------
# Constraints as read on the database
# ----------------------------------------------------------------------------

if {$view eq "sdc"} {
  read_spef $out/${design}_slow.spef
  prepare_design
  report_worst_slack -max
  report_worst_slack -min
  write_sdc -no_timestamp $out/${design}_$::env(VIEWS_MODE).sdc
}

# The written file is read back in a session of its own, where any warning
# stops the read as in the flow's stages.
if {$view eq "sdc_read"} {
  read_spef $out/${design}_slow.spef
  prepare_design
  report_worst_slack -max
  report_worst_slack -min
}
