# ============================================================================
# pin_order.tcl : block pins by edge and position
# ============================================================================

set database [expr {[info exists ::env(PIN_ORDER_DB)] ? $::env(PIN_ORDER_DB) : "build/flow/6_final.odb"}]
set output   [expr {[info exists ::env(PIN_ORDER_FILE)] ? $::env(PIN_ORDER_FILE) : "doc/pin_order.rst"}]

if {![file readable $database]} {
  error "pin_order: $database cannot be read"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Die sides that a shape touches
proc sides_of {box} {
  global die
  set sides {}
  if {[$box xMin] == [$die xMin]} { lappend sides west }
  if {[$box xMax] == [$die xMax]} { lappend sides east }
  if {[$box yMin] == [$die yMin]} { lappend sides south }
  if {[$box yMax] == [$die yMax]} { lappend sides north }
  return $sides
}

# Edges in the order of the tables
set edge_rank {west 0 east 1 south 2 north 3 die 4}

# Rows are ordered along their edge, and straps over the die across them

proc pin_row {name direction edge box} {
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set along    [expr {$edge in {west east} ? $centre_y : $centre_x}]
  if {$edge eq "die" && [$box getDX] > [$box getDY]} {
    set along $centre_y
  }
  list [dict get $::edge_rank $edge] $along $name $direction $edge \
    [[$box getTechLayer] getName] [um $centre_x] [um $centre_y] \
    "[um [expr {[$box xMax] - [$box xMin]}]] x [um [expr {[$box yMax] - [$box yMin]}]]"
}

# ----------------------------------------------------------------------------
# Signal and supply pins
# ----------------------------------------------------------------------------

set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name      [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set boxes     {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    error "pin_order: $name has no pin shape"
  }

  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      set sides [sides_of $box]
      # A strap from the south to the north edge is a pin over the whole die
      if {[llength $sides] == 2 && [lsort $sides] in {{north south} {east west}}} {
        set sides die
      }
      if {[llength $sides] != 1} {
        error "pin_order: a shape of $name touches the die sides {$sides}"
      }
      lappend supplies [pin_row $name $direction $sides $box]
    }
    continue
  }

  if {[llength $boxes] != 1} {
    error "pin_order: $name has [llength $boxes] pin shapes"
  }
  set box   [lindex $boxes 0]
  set sides [sides_of $box]
  if {[llength $sides] != 1} {
    error "pin_order: $name touches the die sides {$sides}"
  }
  lappend signals [pin_row $name $direction $sides $box]
}

if {![llength $signals]} {
  error "pin_order: no signal pins in $database"
}
set signals  [lsort -real -index 1 [lsort -dictionary -index 2 $signals]]
set signals  [lsort -integer -index 0 $signals]
set supplies [lsort -real -index 1 [lsort -dictionary -index 2 $supplies]]
set supplies [lsort -integer -index 0 $supplies]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# reStructuredText simple table, columns as wide as their longest entry
proc simple_table {header rows} {
  set widths {}
  foreach column $header { lappend widths [string length $column] }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths { lappend rule [string repeat = $width] }
  set rule [join $rule " "]

  set lines [list $rule [format_row $header $widths] $rule]
  foreach row $rows { lappend lines [format_row $row $widths] }
  lappend lines $rule
  return [join $lines \n]
}
proc format_row {cells widths} {
  set text {}
  foreach cell $cells width $widths { lappend text [format "%-*s" $width $cell] }
  string trimright [join $text " "]
}

# Order along each edge, counted from 1
proc numbered {pins} {
  set rows  {}
  set edge  ""
  set order 0
  foreach pin $pins {
    lassign $pin - - name direction pin_edge layer x y size
    if {$pin_edge ne $edge} {
      set edge  $pin_edge
      set order 0
    }
    incr order
    lappend rows [list $pin_edge $order "``$name``" $direction $layer $x $y $size]
  }
  return $rows
}

set counts [dict create]
foreach pin $signals {
  lassign $pin - - - - edge layer
  dict incr counts "$edge $layer"
}
set summary {}
dict for {key count} $counts {
  lappend summary [list {*}$key $count]
}

set columns {Edge Order Pin Direction Layer "x (um)" "y (um)" "Size (um)"}

set text [list \
  ".. Generated by scripts/pin_order.tcl (make pin-order) from $database. Do not edit by hand." \
  ".. ===========================================================================" \
  ".. pin_order.rst : block pins by edge and position" \
  ".. ===========================================================================" \
  "" \
  "=======================" \
  "lzs_decomp Pin Order" \
  "=======================" \
  "" \
  "The die is [um [$die dx]] x [um [$die dy]] um, with its origin at the south-west" \
  "corner. Every position is the centre of a pin shape, and every size is its" \
  "width by its height." \
  "" \
  "1. Signal Pins" \
  "==============" \
  "" \
  "The signal pins on each edge and their layers are listed in the following" \
  "table." \
  "" \
  [simple_table {Edge Layer Pins} $summary] \
  "" \
  "Every signal pin is listed in the following table, by edge and in order along" \
  "it, from south to north on the west and east edges and from west to east on" \
  "the south edge." \
  "" \
  [simple_table $columns [numbered $signals]] \
  "" \
  "2. Supply Pins" \
  "==============" \
  "" \
  "Every supply pin shape is listed in the following table. A strap that runs" \
  "across the whole die, from the south edge to the north edge, is listed with" \
  "the edge \"die\"." \
  "" \
  [simple_table $columns [numbered $supplies]] \
  ""]

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file [join $text \n]
close $file
puts "pin_order: [llength $signals] signal pins, [llength $supplies] supply shapes, $output"
