# ============================================================================
# worker_boundary.tcl : pins on the router's worker boundaries
# ============================================================================

# The detailed router's first three passes cut the die into workers of 7 x 7
# global-route cells, shifted by 0, -2 and -5 cells from the origin, and
# route again every wire inside each. A kept wire that ends on a pin's M2
# metal across a worker boundary from the pin's access points stops it with
# DRT-1231. These procedures find the nets with a pin whose metal above M1
# touches such a boundary.

set worker_cells   7
set worker_offsets {0 -2 -5}

proc worker_lines {coordinates} {
  set phases [lmap offset $::worker_offsets {expr {$offset % $::worker_cells}}]
  set lines {}
  set index 0
  foreach coordinate $coordinates {
    if {[expr {$index % $::worker_cells}] in $phases} { lappend lines $coordinate }
    incr index
  }
  return $lines
}

proc touches_line {low high lines} {
  foreach line $lines {
    if {$line >= $low && $line <= $high} { return 1 }
  }
  return 0
}

set routing_pins [dict create]
proc has_routing_metal {mterm} {
  global routing_pins
  set key "[[$mterm getMaster] getName]/[$mterm getName]"
  if {![dict exists $routing_pins $key]} {
    set found 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ne "M1"} { set found 1 }
      }
    }
    dict set routing_pins $key $found
  }
  return [dict get $routing_pins $key]
}

# The first pin of the net on a boundary, or "" when it has none
proc boundary_pin {net} {
  global worker_columns worker_rows
  if {![info exists worker_columns]} {
    set grid [[ord::get_db_block] getGCellGrid]
    set worker_columns [worker_lines [$grid getGridX]]
    set worker_rows    [worker_lines [$grid getGridY]]
  }
  foreach iterm [$net getITerms] {
    if {![has_routing_metal [$iterm getMTerm]]} continue
    set box [$iterm getBBox]
    if {[touches_line [$box xMin] [$box xMax] $worker_columns] ||
        [touches_line [$box yMin] [$box yMax] $worker_rows]} {
      return [$iterm getName]
    }
  }
  return ""
}
