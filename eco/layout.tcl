# ============================================================================
# layout.tcl : stateless revision edited into the routed base
# ============================================================================

set flow_corners {slow fast}
source flow/setup.tcl

read_db $::env(ECO_LAYOUT_START)
set ::clock_tree_built 1
prepare_design
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(ECO_LAYOUT_EDITS)

# Cells of the routed base, to tell added, resized and moved cells later
set routed [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc timing_report {path} {
  set text [corner_slacks]
  append text [format "%-28s %10d\n" "setup violations" [sta::endpoint_violation_count max]]
  append text [format "%-28s %10d\n" "hold violations" [sta::endpoint_violation_count min]]
  append text [format "%-28s %10d\n" "slew violations" [sta::max_slew_violation_count]]
  write_report $path $text
  report_check_types -max_slew -max_capacitance -violators > [file rootname $path]_electrical.rpt
}

# ----------------------------------------------------------------------------
# Base timing
# ----------------------------------------------------------------------------

# The base is timed on its extracted wires, and again on global-route
# estimates, which the edited layout is timed on.
if {[info exists ::env(ECO_LAYOUT_SPEF)]} {
  foreach corner $flow_corners {
    read_spef -corner $corner $::env(ECO_LAYOUT_SPEF)
  }
  timing_report $reports/eco_layout_base_extracted.rpt
}
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
timing_report $reports/eco_layout_base_grt.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/eco_layout_base_setup.rpt

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

set nets    [dict create]
set touched [dict create]
set added   {}
set flops   {}
set removed {}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  return $iterm
}

# A symbol of the edit list names a net of the database, created at first use
proc net_of {symbol} {
  if {![dict exists $::nets $symbol]} {
    dict set ::nets $symbol [odb::dbNet_create $::block $symbol]
  }
  return [dict get $::nets $symbol]
}

proc connect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}

proc scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$iterm isOutputSignal]} { return 0 }
  foreach other [$inst getITerms] {
    if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
    foreach load [[$other getNet] getITerms] {
      if {[$load isInputSignal] && ![scan_load $load]} { return 0 }
    }
  }
  return 1
}

# Gate copies that the repair or the clock tree made of a cell take the same
# input as the cell.
set clones [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_clone\d+$} [$inst getName] -> original]} {
    dict lappend clones $original $inst
  }
}

# Loads that the edit hangs on nets of the base, by net
set base_symbols [dict create]
set new_loads [dict create]
foreach step $eco_edits {
  set rest [lassign $step kind]
  switch $kind {
    use {
      lassign $rest symbol name pin
      set net [[find_iterm $name $pin] getNet]
      if {$net eq "NULL"} { error "eco: $name/$pin has no net" }
      dict set nets $symbol $net
      dict set base_symbols $symbol 1
    }
    detach {
      # A register output keeps its scan chain: the scan input it drives,
      # directly or through a buffer of the chain, moves with it.
      lassign $rest old new name pin
      set iterm [find_iterm $name $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "eco: $name/$pin has no net" }
      dict set nets $old $net
      connect $iterm [net_of $new]
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[scan_load $load]} { connect $load [net_of $new] }
        }
      }
    }
    tie {
      lassign $rest symbol value near
      set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set inst [odb::dbInst_create $block $master "[file dirname [string map {\\[ [ \\] ]} $near]]/$symbol"]
      [$inst findITerm [expr {$value ? "H" : "L"}]] connect [net_of $symbol]
      lappend added $inst
    }
    connect {
      lassign $rest name pin symbol
      connect [find_iterm $name $pin] [net_of $symbol]
      if {[dict exists $base_symbols $symbol]} { dict lappend new_loads [[net_of $symbol] getName] [find_iterm $name $pin] }
      if {[dict exists $clones $name]} {
        foreach copy [dict get $clones $name] {
          connect [$copy findITerm $pin] [net_of $symbol]
        }
      }
    }
    cell {
      lassign $rest name master pins
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
      foreach {pin symbol} $pins {
        connect [$inst findITerm $pin] [net_of $symbol]
        if {[dict exists $base_symbols $symbol]} { dict lappend new_loads [[net_of $symbol] getName] [$inst findITerm $pin] }
      }
      lappend added $inst
    }
    flop {
      # A new register is a scan flop on its sibling's clock leaf and scan
      # enable, and enters the sibling's chain just ahead of it.
      lassign $rest name sibling pins
      set neighbour [find_inst $sibling]
      set inst [odb::dbInst_create $block [$neighbour getMaster] $name]
      if {$inst eq "NULL"} { error "eco: cannot create $name" }
      foreach pin {CLK SE SI} {
        connect [$inst findITerm $pin] [[$neighbour findITerm $pin] getNet]
      }
      foreach {pin symbol} $pins {
        connect [$inst findITerm $pin] [net_of $symbol]
      }
      connect [$neighbour findITerm SI] [[$inst findITerm QN] getNet]
      lappend added $inst
      lappend flops $inst
    }
    remove {
      # A removed register leaves its chain: the next link takes its scan
      # input. Only scan inputs and scan buffers may still read it.
      lassign $rest name
      set inst [find_inst $name]
      set input [[$inst findITerm SI] getNet]
      set output [[$inst findITerm QN] getNet]
      foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        if {[[$iterm getMTerm] getName] ne "SI" && ![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          error "eco: removed register $name still drives [$load getName]"
        }
        connect $iterm $input
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        touch $net
        $iterm disconnect
      }
      lappend removed $name
      odb::dbInst_destroy $inst
    }
    default { error "eco: unknown edit $step" }
  }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Cells that the edit left without a load, and then their own drivers. Only
# drivers of touched nets are looked at, so that cells that drive nothing by
# design (the clock tree's dummy loads) stay. Nets left empty are destroyed
# once the incremental global route has ended.
proc dead {inst} {
  if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [[$inst getMaster] getName]]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" || [$net getBTermCount] > 0 || [$net getITermCount] > 1} { return 0 }
  }
  return [expr {$outputs > 0}]
}

set empty_nets {}
set work {}
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend work [$iterm getInst] }
  }
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} { lappend empty_nets $net }
}
set swept 0
while {[llength $work]} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[lsearch -exact $added $inst] >= 0 || ![dead $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    touch $net
    $iterm disconnect
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} { lappend empty_nets $net }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { lappend work [$other getInst] }
    }
  }
  odb::dbInst_destroy $inst
  incr swept
}
puts "eco: [llength $added] cells and [llength $flops] registers added,\
  [llength $removed] registers and $swept dead cells removed"

# ----------------------------------------------------------------------------
# Placement of the added cells
# ----------------------------------------------------------------------------

# A register starts at its sibling, any other cell at the mean of the placed
# cells that it connects to, which places a chain of new cells inward from
# its ends.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getITermCount] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lappend points [$cell getLocation]
    }
  }
  return $points
}

foreach step $eco_edits {
  if {[lindex $step 0] ne "flop"} continue
  set inst [find_inst [lindex $step 1]]
  $inst setLocation {*}[[find_inst [lindex $step 2]] getLocation]
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set points [placed_neighbours $inst]
    if {[llength $points] == 0 && $pass < 7} continue
    if {[llength $points] == 0} { error "eco: [$inst getName] connects to no placed cell" }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}

# A base net whose new loads lie far from its driver gets a buffer at the
# driver that takes those loads, so that the driver, which keeps its size,
# sees one pin in place of the long wire. On R20 the edit hung two gates
# 50 um away on a NAND2x1 of the ingress queue count, which read -28.9 ps at
# SS on global-route estimates without it. The repair below may size the
# buffer.
set far_limit [expr {20 * [$block getDbUnitsPerMicron]}]
set far_buffers 0
dict for {name loads} $new_loads {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || [$driver getPlacementStatus] eq "NONE"} continue
  lassign [$driver getLocation] dx dy
  set far {}
  foreach iterm [lsort -unique $loads] {
    if {[$iterm getNet] ne $net} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $far_limit} { lappend far $iterm }
  }
  if {![llength $far]} continue
  incr far_buffers
  set prefix [file dirname [string map {\\[ [ \\] ]} [$driver getName]]]
  set prefix [expr {$prefix eq "." ? "" : "$prefix/"}]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "${prefix}eco_far_$far_buffers"]
  set far_net [net_of "eco_far_net_$far_buffers"]
  connect [$buffer findITerm A] $net
  connect [$buffer findITerm Y] $far_net
  foreach iterm $far { connect $iterm $far_net }
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  puts "eco: [$net getName]: [llength $far] new loads over 20 um from [$driver getName] moved behind [$buffer getName]"
}
puts "eco: $far_buffers buffers for far loads of base nets"

# Only added cells move: every cell of the base is locked while they are
# legalized into the free sites around their start.
proc legalize_added {} {
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {40 20}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

legalize_added

# ----------------------------------------------------------------------------
# Repair of the added logic
# ----------------------------------------------------------------------------

# The repair may size added cells and buffer the nets they drive, nothing
# else, so that it cannot spend cells on paths that the edit did not change.
# It works on placement estimates, inside the incremental global route.
set repaired 0
if {![info exists ::env(ECO_LAYOUT_REPAIR)] || $::env(ECO_LAYOUT_REPAIR)} {
  foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_L]
  }
  set free_nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend free_nets [$iterm getNet] }
    }
  }
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} { $inst setDoNotTouch 1 }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [lsearch -exact $free_nets $net] < 0} { $net setDoNotTouch 1 }
  }
  estimate_parasitics -placement
  set before [llength [$block getInsts]]
  repair_design -slew_margin 10 -cap_margin 10
  # On R16 the placement estimate saw no setup miss where the global routes
  # then read -11.7 ps (in_ctx through the added OR into asg_load), so the
  # margin covers that difference.
  repair_timing -setup -setup_margin 20 -max_passes 4
  repair_timing -hold -hold_margin 0 -setup_margin 0
  set repaired [expr {[llength [$block getInsts]] - $before}]
  foreach inst [$block getInsts] {
    if {![dict exists $routed [$inst getName]] && [lsearch -exact $added $inst] < 0} { lappend added $inst }
  }
  foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
  foreach net [$block getNets] { $net setDoNotTouch 0 }
  legalize_added
}
puts "eco: repair added $repaired cells"
foreach inst $added {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

global_route -end_incremental -congestion_report_file $reports/eco_layout_congestion.rpt
foreach net [lsort -unique $empty_nets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Timing on global-route estimates
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
timing_report $reports/eco_layout_grt.rpt

report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/eco_layout_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/eco_layout_hold.rpt
# Paths through the added cells' output nets. The new flops' pins would be
# named with escaped brackets, which get_pins does not find.
set eco_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend eco_nets [[$iterm getNet] getName] }
  }
}
report_checks -path_delay max -corner slow -through [get_nets $eco_nets] -group_path_count 5 \
  -format full_clock_expanded > $reports/eco_layout_setup_patch.rpt
report_checks -path_delay min -corner fast -through [get_nets $eco_nets] -group_path_count 5 \
  -format full_clock_expanded > $reports/eco_layout_hold_patch.rpt
# Paths through every signal net whose pins the edit changed, base nets that
# gained or lost a load included: a base net with a new load far away slows
# paths that pass no added cell.
set touched_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { lappend touched_nets [get_nets -quiet $name] }
}
report_checks -path_delay max -corner slow -through $touched_nets -group_path_count 5 \
  -format full_clock_expanded -fields {cap fanout} > $reports/eco_layout_setup_touched.rpt

# ----------------------------------------------------------------------------
# Cells added, removed and moved against the routed base
# ----------------------------------------------------------------------------

set counts [dict create added 0 resized 0 moved 0 removed 0]
set listed {}
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $routed $name]} {
    dict incr counts added
    lappend listed "added   $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $routed $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
    lappend listed "resized $name"
  }
  if {[list $x $y] ne [$inst getLocation]} {
    dict incr counts moved
    lappend listed "moved   $name"
  }
}
dict for {name -} $routed {
  if {![dict exists $now $name]} {
    dict incr counts removed
    lappend listed "removed $name"
  }
}
set file [open $reports/eco_layout_cells.txt w]
puts $file [join $listed \n]
close $file
set text ""
dict for {key value} $counts {
  append text [format "%-28s %10d\n" "cells $key" $value]
}
append text [format "%-28s %10d\n" "registers added" [llength $flops]]
append text [format "%-28s %10d\n" "registers removed" [llength $removed]]
append text [format "%-28s %10d\n" "nets touched" [dict size $touched]]
write_report $reports/eco_layout_cells.rpt $text

# ----------------------------------------------------------------------------
# Removed and added cells against the frozen exceptions
# ----------------------------------------------------------------------------

# Base repair cells that the edit removes are named by the rebuild of the
# base, so a stale list fails only at sign-off, after the route. Every
# removed cell must match an exception, and every exception a removed or an
# added cell, before anything is routed.
set config [open signoff/lzs_decomp_eco.toml]
set toml [read $config]
close $config
set section [lindex [split [string map [list "\n\[" \x01] [lindex [split [string map {"\n\[frozen\]\n" \x02} $toml] \x02] 1]] \x01] 0]
if {![regexp {(?:^|\n)except\s*=\s*\[(.*?)\]\s*\n} $section -> list]} {
  error "eco: no \[frozen\] except list in signoff/lzs_decomp_eco.toml"
}
set exceptions [regexp -all -inline {"[^"]*"} $list]
set exceptions [lmap item $exceptions {string trim $item \"}]
if {![llength $exceptions]} {
  error "eco: the \[frozen\] except list is empty"
}
proc sign_off_name {name} { string map {\\ "" / .} $name }
proc matches_exception {name pattern} {
  string match [string map {[ \\[ ] \\]} $pattern] [sign_off_name $name]
}
set unlisted {}
set used [dict create]
foreach line $listed {
  lassign $line change name
  if {$change ni {added removed}} continue
  set hit 0
  foreach pattern $exceptions {
    if {[matches_exception $name $pattern]} {
      dict set used $pattern 1
      set hit 1
    }
  }
  if {!$hit && $change eq "removed"} { lappend unlisted [sign_off_name $name] }
}
set stale [lmap pattern $exceptions {expr {[dict exists $used $pattern] ? [continue] : $pattern}}]
if {[llength $unlisted] || [llength $stale]} {
  error "eco: removed cells not in \[frozen\] except: [join $unlisted {, }]; exceptions that match no added or removed cell: [join $stale {, }]"
}
puts "eco: [llength $exceptions] frozen exceptions match the added and removed cells"

# New registers on their sibling's clock leaf and scan chain
set text ""
foreach inst $flops {
  set clock [[$inst findITerm CLK] getNet]
  set next  [lindex [lmap iterm [[[$inst findITerm QN] getNet] getITerms] {
    expr {[[$iterm getMTerm] getName] eq "SI" ? [[$iterm getInst] getName] : [continue]}}] 0]
  append text [format "%-36s clock %-28s scan into %s\n" [$inst getName] [$clock getName] $next]
}
write_report $reports/eco_layout_registers.rpt $text

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# The incremental global route drops the wires of the nets that it routes
# again. A touched net that still has one loses it here, so that the
# detailed route of the next stage routes every touched net from its new
# guide and keeps every other wire.
set rerouted 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr rerouted
}
puts "eco: wires of $rerouted nets removed"
global_connect

write_db $build/edit.odb
