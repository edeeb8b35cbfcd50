# ============================================================================
# held_route.tcl : reroute of listed nets with every other wire held
# ============================================================================

# Sourced by a stage that has the routed database loaded, its edit made and
# the listed nets' guides in place (global_route -end_incremental), then
#   held_route $nets $reports/NAME
# which writes NAME_roundN.rpt (router markers) and NAME_checkN.rpt (check
# with the held wires back). Run on its own, it reads HELD_DB, routes the
# nets named one a line in HELD_NETS and writes HELD_OUTPUT, with the
# reports beside it.

# Release rule, in database units: held metal on these layers within the
# halo of a blocked pin is released, and a stored access point is clear when
# no held metal comes within the access size of it.
set held_release_layers {M1 M2}
set held_release_halo   36
set held_access_size    20
set held_bin            2000
set held_check_margin   1000
set held_rounds         3

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Shapes of a wire as drawn, segment ends extended, sorted
proc held_shapes {wire} {
  set shapes {}
  set iterator [odb::new_dbWirePathItr]
  set path     [odb::dbWirePath]
  set item     [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list [$via getName] {*}[$shape getViaXY] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  return [lsort $shapes]
}

# Held nets with binned metal overlapping a box
proc held_near {bins box} {
  global held_bin
  lassign $box x0 y0 x1 y1
  set nets {}
  for {set x [expr {$x0 / $held_bin}]} {$x <= $x1 / $held_bin} {incr x} {
    for {set y [expr {$y0 / $held_bin}]} {$y <= $y1 / $held_bin} {incr y} {
      if {![dict exists $bins $x,$y]} continue
      foreach entry [dict get $bins $x,$y] {
        lassign $entry net a0 b0 a1 b1
        if {$a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0 && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

# Stored access points of a pin, in block coordinates
proc held_access_points {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width  [$master getWidth]
  set height [$master getHeight]
  set points {}
  foreach point [$iterm getPrefAccessPoints] {
    lassign [$point getPoint] x y
    switch [$inst getOrient] {
      R0      { lappend points [list [expr {$x0 + $x}] [expr {$y0 + $y}]] }
      MX      { lappend points [list [expr {$x0 + $x}] [expr {$y0 + $height - $y}]] }
      MY      { lappend points [list [expr {$x0 + $width - $x}] [expr {$y0 + $y}]] }
      R180    { lappend points [list [expr {$x0 + $width - $x}] [expr {$y0 + $height - $y}]] }
    }
  }
  return $points
}

# One round: the listed nets and those that the release rule adds are
# routed, every other wire is held
proc held_round {nets drc_report release} {
  global held_release_layers held_release_halo held_access_size held_bin
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]

  # Nets to route
  set route [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "held route: no net $name" }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      error "held route: $name is a supply or special net"
    }
    dict set route $name $net
  }

  # Held M1 and M2 metal, binned
  set held [dict create]
  set bins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[dict exists $route [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [held_shapes $wire]
    dict set held [$net getName] $shapes
    foreach shape $shapes {
      if {[llength $shape] == 5} {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni $held_release_layers} continue
      } else {
        lassign $shape - - - x0 y0 x1 y1 bottom top
        if {$bottom ni $held_release_layers && $top ni $held_release_layers} continue
      }
      for {set x [expr {$x0 / $held_bin}]} {$x <= $x1 / $held_bin} {incr x} {
        for {set y [expr {$y0 / $held_bin}]} {$y <= $y1 / $held_bin} {incr y} {
          dict lappend bins $x,$y [list [$net getName] $x0 $y0 $x1 $y1]
        }
      }
    }
  }

  # Release rule
  # A pin keeps its held neighbours when the access point that the last
  # route stored for it is clear of held metal, as it is where the pin's own
  # wire was removed. A pin without one (a new or resized cell, an open
  # output) or with a covered one releases every held net with M1 or M2
  # metal over the pin or within the halo, because the router cannot move
  # a held wire that covers its access points and leaves shorts on M2.
  set released [dict create]
  if {$release} {
    dict for {name net} $route {
      foreach iterm [$net getITerms] {
        set clear 0
        foreach point [held_access_points $iterm] {
          lassign $point x y
          set box [list [expr {$x - $held_access_size}] [expr {$y - $held_access_size}] \
                        [expr {$x + $held_access_size}] [expr {$y + $held_access_size}]]
          if {[llength [held_near $bins $box]] == 0} { set clear 1 }
        }
        if {$clear} continue
        set box [$iterm getBBox]
        set box [list [expr {[$box xMin] - $held_release_halo}] [expr {[$box yMin] - $held_release_halo}] \
                      [expr {[$box xMax] + $held_release_halo}] [expr {[$box yMax] + $held_release_halo}]]
        foreach other [held_near $bins $box] {
          dict set released $other [$iterm getName]
        }
      }
    }
  }
  dict for {name pin} $released {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      error "held route: $name, released for $pin, has no guides"
    }
    odb::dbWire_destroy [$net getWire]
    dict unset held $name
    dict set route $name $net
    puts "held route: $name released, held shapes near $pin"
  }
  dict for {name net} $route {
    if {[llength [$net getGuides]] == 0} { error "held route: $name has no guides" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }

  # Held nets as special wires
  # The router removes the wire of every net that it reads, special ones
  # too, so each held wire is detached and attached again after the route.
  # Guides of a special net stop the router (DRT-0218) and are kept aside.
  # Access points that the last route stored on a held pin crash the
  # router's write-back (dbITerm::setAccessPoint), so they are cleared.
  set wires  [dict create]
  set guides [dict create]
  dict for {name shapes} $held {
    set net   [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[llength $shape] == 5} {
        lassign $shape layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      } else {
        lassign $shape via_name x y
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} { set via [$block findVia $via_name] }
        odb::dbSBox_create $swire $via $x $y NONE
      }
    }
    set kept {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    dict set guides $name $kept
    set wire [$net getWire]
    $wire detach
    dict set wires $name $wire
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm clearPrefAccessPoints }
  }

  # Route
  puts "held route: [dict size $route] nets to route ([dict size $released] released),\
        [dict size $held] held"
  file delete -force $drc_report
  set start [clock seconds]
  # The router keeps the design that pin_access or check_drc read in the
  # last round, held nets regular, unless pin_access reads it again.
  if {!$release} { pin_access }
  set failed [catch {
    detailed_route \
      -droute_end_iter 64 \
      -output_drc $drc_report \
      -drc_report_iter_step 10 \
      -verbose 1
  } message]
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  if {$failed} { error "held route: the router stopped after [format %.1f $minutes] minutes: $message" }

  # Held wires back
  dict for {name wire} $wires {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
    foreach guide [dict get $guides $name] {
      lassign $guide layer via box jumper terminal
      set new [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$box] $jumper]
      $new setIsConnectedToTerm $terminal
    }
  }

  # Held wires unchanged, listed nets routed, no marker
  set changed {}
  dict for {name shapes} $held {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [held_shapes $wire] ne $shapes} { lappend changed $name }
  }
  if {[llength $changed]} {
    error "held route: [llength $changed] held wires changed: [lrange $changed 0 9]"
  }
  dict for {name net} $route {
    if {[$net getWire] eq "NULL"} { error "held route: $name has no wire after the route" }
  }
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  if {$markers > 0} { error "held route: $markers markers, see $drc_report" }

  puts [format "held route: %d nets routed, %d released, %d held unchanged, %.1f minutes" \
    [dict size $route] [dict size $released] [dict size $held] $minutes]
  return [dict create routed [dict keys $route] released [dict keys $released] minutes $minutes]
}

# Rounds until the new wires break no rule against held ones
proc held_route {nets report_prefix} {
  global held_rounds held_check_margin
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL" || [$net getName] in $nets} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "held route: [$net getName] has no wire and is not listed"
    }
  }

  # The router checks no corner spacing or end-of-line keep-out against a
  # special wire, so the routed area is checked again with the held wires
  # back. check_drc reuses the design that the router read, held nets
  # special, until pin_access reads the database again. Nets of a marker
  # that names a net of the round are routed in the next round, without the
  # release rule, since their pins had wires.
  set routed   {}
  set released {}
  set minutes  0.0
  for {set round 1} {1} {incr round} {
    set result [held_round $nets ${report_prefix}_round$round.rpt [expr {$round == 1}]]
    set minutes [expr {$minutes + [dict get $result minutes]}]
    lappend released {*}[dict get $result released]
    set this_round [dict get $result routed]
    foreach name $this_round {
      if {$name ni $routed} { lappend routed $name }
    }

    # Check of the round's wires
    set die [$block getDieArea]
    set xs {}
    set ys {}
    foreach name $this_round {
      foreach shape [held_shapes [[$block findNet $name] getWire]] {
        lassign [lrange $shape end-3 end] x0 y0 x1 y1
        if {[llength $shape] == 9} { lassign [lrange $shape 3 6] x0 y0 x1 y1 }
        lappend xs $x0 $x1
        lappend ys $y0 $y1
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set box [list [expr {max([lindex $xs 0] - $held_check_margin, [$die xMin])}] \
                  [expr {max([lindex $ys 0] - $held_check_margin, [$die yMin])}] \
                  [expr {min([lindex $xs end] + $held_check_margin, [$die xMax])}] \
                  [expr {min([lindex $ys end] + $held_check_margin, [$die yMax])}]]
    set check ${report_prefix}_check$round.rpt
    set start [clock seconds]
    pin_access
    drt::check_drc -box $box -output_file $check
    set minutes [expr {$minutes + ([clock seconds] - $start) / 60.0}]

    set file [open $check]
    set text [read $file]
    close $file
    set markers 0
    set next {}
    foreach marker [regexp -all -inline -line {^\s*srcs:.*$} $text] {
      set names [lmap {- name} [regexp -all -inline {net:(\S+)} $marker] {set name}]
      set ours 0
      foreach name $names {
        if {$name in $this_round} { set ours 1 }
      }
      if {!$ours} continue
      incr markers
      foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {$name ni $next} { lappend next $name }
      }
    }
    if {$markers == 0} break
    if {$round == $held_rounds} {
      error "held route: $markers markers against held wires after round $round, see $check"
    }
    puts "held route: round $round leaves $markers markers against held wires,\
          round [expr {$round + 1}] routes [llength $next] nets"
    foreach name $next {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set nets $next
  }
  if {![design_is_routed]} { error "held route: unrouted nets" }

  puts [format "held route: %d nets routed, %d released, in %d rounds, %.1f minutes" \
    [llength $routed] [llength $released] $round $minutes]
  return [dict create routed $routed released $released rounds $round minutes $minutes]
}

# ----------------------------------------------------------------------------
# Run on its own
# ----------------------------------------------------------------------------

if {[info exists ::env(HELD_DB)]} {
  read_db $::env(HELD_DB)
  set_routing_layers -signal M2-M7 -clock M4-M7
  set file [open $::env(HELD_NETS)]
  set nets [split [string trim [read $file]] \n]
  close $file
  held_route $nets [file rootname $::env(HELD_OUTPUT)]
  check_placement -verbose
  write_db $::env(HELD_OUTPUT)
}
