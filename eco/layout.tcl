# ============================================================================
# layout.tcl : stateless revision applied to the routed base
# ============================================================================

set flow_corners {slow fast}
source flow/setup.tcl

read_db $::env(ECO_LAYOUT_START)
set ::clock_tree_built 1
prepare_design
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_L]
}

set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(ECO_LAYOUT_EDITS)

# Cells of the routed base, to tell added, resized and moved cells later
set routed [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

set touched [dict create]
set added   {}

# Nets left without a connection are destroyed only after the incremental
# global route has ended, because the router still holds them until then
# (destroying them earlier crashed it in updateDirtyRoutes).
set empty_nets {}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc connect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A tie cell for every constant input, so that no tie net spans the block
set tie_count 0
proc tie_net {value} {
  set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set name "eco_tie_[incr ::tie_count]"
  set inst [odb::dbInst_create $::block $master $name]
  set net  [odb::dbNet_create $::block "${name}_net"]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::added $inst
  return $net
}

# A reference of the edit list as a net of the database
proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    pin   { return [output_net [find_inst $name] $pin] }
    port  {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      return [$bterm getNet]
    }
    const { return [tie_net $name] }
  }
  error "eco: unknown reference $reference"
}

# Copied cells, created first so that their outputs can be referred to
foreach cell $eco_cells {
  lassign $cell name master output pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
  set net [odb::dbNet_create $block "${name}_$output"]
  [$inst findITerm $output] connect $net
  lappend added $inst
}

# Added registers become scan flops on their sibling's clock leaf and
# enable, and enter the sibling's chain just ahead of it.
set flops_added {}
foreach flop $eco_flops {
  lassign $flop name master sibling pins
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    error "eco: no scan twin for $master"
  }
  set neighbour [find_inst $sibling]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {$inst eq "NULL"} { error "eco: cannot create $name" }
  set output [odb::dbNet_create $block "${name}_QN"]
  [$inst findITerm QN] connect $output
  foreach pin {CLK SE} {
    connect [$inst findITerm $pin] [[$neighbour findITerm $pin] getNet]
  }
  connect [$inst findITerm SI] [[$neighbour findITerm SI] getNet]
  connect [$neighbour findITerm SI] $output
  lappend added $inst
  lappend flops_added $inst
}

foreach cell $eco_cells {
  lassign $cell name master output pins
  set inst [find_inst $name]
  foreach pair $pins {
    lassign $pair pin reference
    connect [$inst findITerm $pin] [reference_net $reference]
  }
}
foreach flop $eco_flops {
  lassign $flop name master sibling pins
  set inst [find_inst $name]
  foreach pair $pins {
    lassign $pair pin reference
    connect [$inst findITerm $pin] [reference_net $reference]
  }
}

# Gate copies that the repair or the clock tree made of a cell
set clones [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_clone\d+$} [$inst getName] -> original]} {
    dict lappend clones $original $inst
  }
}

proc copies {name} {
  if {[dict exists $::clones $name]} { return [dict get $::clones $name] }
  return {}
}

# Changed inputs of registers, clock gates, macros and the cells that read
# a changed net of another module. Copies of a cell take the same input.
foreach edit $eco_pins {
  lassign $edit name pin reference
  set inst [find_inst $name]
  set net  [reference_net $reference]
  foreach cell [list $inst {*}[copies $name]] {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$cell getName] has no pin $pin" }
    connect $iterm $net
  }
}

# Changed nets between modules keep their loads and get a new driver. Gate
# copies that the repair made of the old driver lose their loads as well.
foreach edit $eco_redrives {
  lassign $edit target reference
  set source [reference_net $reference]
  lassign $target kind name pin
  set targets {}
  if {$kind eq "pin"} {
    lappend targets [output_net [find_inst $name] $pin]
    foreach copy [copies $name] {
      lappend targets [output_net $copy $pin]
    }
  } elseif {$kind eq "port"} {
    lappend targets [[$block findBTerm $name] getNet]
  } else {
    error "eco: cannot redrive $target"
  }
  foreach net $targets {
    if {$net eq $source} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      connect $iterm $source
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $source
    }
    touch $net
  }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

proc is_register {inst} {
  regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

# Cells that the edit left without a load, and then their own drivers.
# Only drivers of changed nets are looked at, so that cells that drive
# nothing by design (the clock tree's dummy loads) stay.
proc dead {inst} {
  if {[[$inst getMaster] isBlock] || [is_register $inst]} { return 0 }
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

proc sweep {} {
  set removed 0
  set gone [dict create]
  set work {}
  dict for {name -} $::touched {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend work [$iterm getInst] }
    }
  }
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $gone $inst] || ![dead $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      touch $net
      $iterm disconnect
      if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        lappend ::empty_nets $net
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend work [$other getInst] }
      }
    }
    dict set gone $inst 1
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}

# A removed register's own input cone may hold its output alive, so its
# data input is cut before the sweep.
foreach name $eco_removed_flops {
  set iterm [[find_inst $name] findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
}
set swept [sweep]

# Removed registers leave their chain: the next link takes their scan input.
set flops_removed 0
foreach name $eco_removed_flops {
  set inst [find_inst $name]
  set input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set load [$iterm getInst]
    set scan [expr {[[$iterm getMTerm] getName] eq "SI" || [regexp {^(BUF|HB)} [[$load getMaster] getName]]}]
    if {!$scan} { error "eco: removed register $name still drives [$load getName]" }
    connect $iterm $input
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    touch $net
    $iterm disconnect
  }
  lappend empty_nets $output
  odb::dbInst_destroy $inst
  incr flops_removed
}
incr swept [sweep]

puts "eco: [llength $added] cells and [llength $flops_added] registers added,\
  $swept cells and $flops_removed registers removed"

# ----------------------------------------------------------------------------
# Placement of the added cells
# ----------------------------------------------------------------------------

# Each added cell starts at the mean of the placed cells it connects to,
# a register at its neighbour in the chain.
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

foreach flop $eco_flops {
  lassign $flop name master sibling
  set inst [find_inst $name]
  [find_inst $sibling] getLocation
  $inst setLocation {*}[[find_inst $sibling] getLocation]
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set points [placed_neighbours $inst]
    if {[llength $points] == 0 && $pass < 3} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set count [llength $points]
    if {$count == 0} { error "eco: [$inst getName] connects to no placed cell" }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
}

# Only added and changed cells move.
proc lock_unchanged {} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $::routed $name] && [dict get $::routed $name] eq $now} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc unlock {} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}

set changed [lock_unchanged]
detailed_placement -max_displacement {60 60}
unlock
check_placement -verbose
foreach inst $changed {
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
# Timing and repair
# ----------------------------------------------------------------------------

# Parasitics are estimated from placement. The routed base keeps guides that
# do not reach every pin, which stops repair_design on global-route
# parasitics (RSZ-0074) on nets that the edit did not touch.
estimate_parasitics -placement
set text [corner_slacks]
append text [format "%-28s %10d\n" "setup violations" [sta::endpoint_violation_count max]]
append text [format "%-28s %10d\n" "hold violations" [sta::endpoint_violation_count min]]
write_report $reports/eco_layout_slack_before.rpt $text
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $reports/eco_layout_setup_before.rpt

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 0
set changed [lock_unchanged]
detailed_placement -max_displacement {60 60}
unlock
check_placement -verbose
foreach inst $changed {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
global_route -end_incremental -congestion_report_file $reports/eco_layout_congestion.rpt

estimate_parasitics -placement
set text [corner_slacks]
append text [format "%-28s %10d\n" "setup violations" [sta::endpoint_violation_count max]]
append text [format "%-28s %10d\n" "hold violations" [sta::endpoint_violation_count min]]
write_report $reports/eco_layout_slack_placed.rpt $text

# ----------------------------------------------------------------------------
# Cells added, removed and moved against the routed base
# ----------------------------------------------------------------------------

# Cells that the repair added are renamed like the copied ones, so that one
# pattern (*eco_*) names every added cell.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] || [string match *eco_* $name]} continue
  set path [file dirname $name]
  $inst rename [expr {$path eq "." ? "eco_$name" : "$path/eco_[file tail $name]"}]
}

set counts [dict create added 0 resized 0 moved 0 removed 0]
set listed {}
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $routed $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $routed $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
    lappend listed "resized $name"
  }
  if {[list $x $y] ne [$inst getLocation]} {
    dict incr counts moved
    lappend listed "moved $name"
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
append text [format "%-28s %10d\n" "registers added" [llength $flops_added]]
append text [format "%-28s %10d\n" "registers removed" $flops_removed]
append text [format "%-28s %10d\n" "nets touched" [dict size $touched]]
write_report $reports/eco_layout_cells.rpt $text

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# The detailed route of the next stage routes the nets without a wire from
# their new guides and keeps every other wire.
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
