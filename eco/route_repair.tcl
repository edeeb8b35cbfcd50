# ============================================================================
# route_repair.tcl : local reroute of the detailed router's last markers
# ============================================================================

# The router can end on a few markers that its later passes clear slowly or
# never: on R17's edit, two in engine 2's bit parser (a short on M2 and a
# spacing to VSS on M3) from the 15th pass, and one from the 29th to the
# 43rd. eco/route_fix.tcl removes the wires of the nets that a marker names
# and of every signal net with a pin on a cell within a halo around a
# marker, and routes them again from their guides, with every other wire
# kept. These are its procedures, read by its self-test as well.

# Markers of the router's report, as {x0 y0 x1 y1 layer nets} in um. A
# missing report or one with markers that cannot be read is an error.
proc route_markers {path} {
  if {![file exists $path]} {
    error "route repair: the router wrote no marker report $path"
  }
  set report [open $path]
  set text [read $report]
  close $report
  set markers {}
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^violation type:} $line]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # split, not a list: the names hold backslashes
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> net]} { lappend nets $net }
      }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $x0 $y0 $x1 $y1 $layer $nets]
    }
  }
  set count [regexp -all -line {^violation type:} $text]
  if {[llength $markers] != $count} {
    error "route repair: $count markers in $path, of which [llength $markers] could be read"
  }
  return $markers
}

# Markers in the router's report; none when it wrote no report
proc route_violations {path} {
  if {![file exists $path]} { return 0 }
  set report [open $path]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

# Signal nets to reroute around the markers, by name
proc repair_nets {block markers halo} {
  set dbu  [$block getDefUnits]
  set nets [dict create]
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 layer named
    foreach name $named {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
      if {$net eq "NULL"} {
        error "route repair: marker net $name is not in the design"
      }
      if {[$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
    set left   [expr {round($x0 * $dbu) - $halo}]
    set bottom [expr {round($y0 * $dbu) - $halo}]
    set right  [expr {round($x1 * $dbu) + $halo}]
    set top    [expr {round($y1 * $dbu) + $halo}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Pins that the router found without an access point, from its output
proc access_pins {output} {
  set pins {}
  foreach line [split $output "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The net on a pin named as the router names it (backslashes kept)
proc pin_net {block pin} {
  set cut  [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} { error "route repair: no cell for the pin $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route repair: no net on the pin $pin" }
  return [$iterm getNet]
}
