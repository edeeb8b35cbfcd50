# ============================================================================
# unit_cells.tcl : cell counts by unit and by flow stage
# ============================================================================

set database $::env(UNIT_CELLS_DB)
set report   $::env(UNIT_CELLS_REPORT)

if {![file readable $database]} {
  error "unit_cells: $database cannot be read"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
if {![llength [$block getInsts]]} {
  error "unit_cells: no instances in $database"
}

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

# Cells that a flow stage added are counted in that stage's row wherever the
# repair put them in the hierarchy, so that a unit's row holds its own logic
# alone and does not change from placement to route.
proc stage_of {leaf master} {
  set cell [$master getName]
  if {[regexp {^spare_g\d+_} $leaf]} {
    return "spare cells"
  }
  if {[regexp {^(clk_(root|hub|repeater|sector|tap|trunk|region|cluster|leaf)(_|$)|clkbuf_|clkload\d|delaybuf_)} $leaf]
      || [regexp {_delay_(g)?\d+_\d+$} $leaf]} {
    return "clock tree buffers"
  }
  if {[regexp {__clone\d+$} $leaf] && [string match ICG* $cell]} {
    return "clock-gate copies"
  }
  if {[regexp {^scan_en_(branch|leaf)_\d+$} $leaf]} {
    return "scan-enable tree"
  }
  if {[regexp {^port_buffer} $leaf]} {
    return "port buffers"
  }
  # Hold repair names the buffer that splits a net's loads split, split1 and
  # so on, with the hold cells' masters.
  if {[regexp {^hold\d+$} $leaf]
      || ([regexp {^split\d*$} $leaf] && [string match HB* $cell])} {
    return "hold buffers"
  }
  if {[regexp {^(place|wire|rebuffer|load_slew|split|clone)\d+$} $leaf]} {
    return "repair buffers"
  }
  return ""
}

# Unit of a cell, from its hierarchical name. Engines are split into their
# sub-units, and the engine's own logic is its shell.
proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] /]
  if {[llength $parts] == 1} {
    if {[regexp {_reg$} $name]} { return "top level: reset tree" }
    if {[regexp {^_\d+_$} $name]} { return "top level: glue and ties" }
    error "unit_cells: no row for the top-level cell $name"
  }
  set unit [lindex $parts 0]
  if {[string match g_engine* $unit]} {
    if {[llength $parts] > 2} {
      set sub [lindex $parts 1]
      if {[string match u_hist_* $sub]} { set sub u_hist_* }
      return "$unit/$sub"
    }
    return "$unit shell"
  }
  return $unit
}

proc value_or {values key default} {
  expr {[dict exists $values $key] ? [dict get $values $key] : $default}
}

set cells  [dict create]
set area   [dict create]
set inside [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  set leaf   [lindex [split $name /] end]
  set type   [$master getType]

  if {$type eq "BLOCK"} {
    set row "SRAM macros"
  } elseif {$type eq "CORE_SPACER"} {
    set row "fill"
  } elseif {$type eq "CORE_WELLTAP"} {
    set row [expr {[string match PHY_EDGE_* $name] ? "row end caps" : "well taps"}]
  } else {
    set row [stage_of $leaf $master]
    if {$row eq ""} {
      # A name that synthesis would not give stops the count, so that no
      # added cell passes as a unit's logic.
      if {![regexp {^_\d+_$|_reg$|^u_} $leaf]} {
        error "unit_cells: no row for the cell $name"
      }
      set row [unit_of $name]
    } elseif {[string first / $name] > 0 && $row in {"repair buffers" "hold buffers"}} {
      dict incr inside [unit_of $name]
    }
  }
  dict incr cells $row
  dict set area $row [expr {[value_or $area $row 0.0] \
    + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stages {"clock tree buffers" "clock-gate copies" "scan-enable tree" "port buffers"
            "repair buffers" "hold buffers" "spare cells"}
set physical_rows {"well taps" "row end caps" "fill" "SRAM macros"}
set units {}
foreach row [dict keys $cells] {
  if {$row ni $stages && $row ni $physical_rows} { lappend units $row }
}
set units [lsort -dictionary $units]

set lines {}
set rule  [string repeat - 78]
proc add_row {name count area {extra ""}} {
  lappend ::lines [format "%-38s %9s %12s %15s" $name $count $area $extra]
}
proc add_total {name rows} {
  set count 0
  set sum   0.0
  foreach row $rows {
    if {[dict exists $::cells $row]} {
      incr count [dict get $::cells $row]
      set sum [expr {$sum + [dict get $::area $row]}]
    }
  }
  lappend ::lines $::rule
  add_row $name $count [format %.1f $sum]
  lappend ::lines ""
}

lappend lines "database $database"
lappend lines ""
lappend lines "A unit holds the logic cells of its RTL, without the buffers of synthesis,"
lappend lines "which global placement takes out. Buffers and gate copies that a flow stage"
lappend lines "added are counted in that stage's row, wherever their names put them, and"
lappend lines "the repair and hold buffers found inside a unit are shown beside it."
lappend lines ""
add_row unit cells "area um2" "repair, hold"
lappend lines $rule
foreach row $units {
  add_row $row [dict get $cells $row] [format %.1f [dict get $area $row]] [value_or $inside $row ""]
}
add_total "units" $units

add_row "added by the flow" cells "area um2"
lappend lines $rule
foreach row $stages {
  add_row $row [value_or $cells $row 0] [format %.1f [value_or $area $row 0.0]]
}
add_total "added by the flow" $stages

set placed [concat $units $stages]
lappend lines "Spare cells are not part of the planned size. Taps, fill and macros are"
lappend lines "left out of both totals."
add_total "placed cells without spares" [lsearch -all -inline -exact -not $placed "spare cells"]
add_total "placed cells with spares" $placed

add_row "physical and macros" cells "area um2"
lappend lines $rule
foreach row $physical_rows {
  add_row $row [value_or $cells $row 0] [format %.1f [value_or $area $row 0.0]]
}
add_total "instances" [dict keys $cells]

file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
