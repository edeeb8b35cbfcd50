# ============================================================================
# clock_levels.tcl : clk insertion delay by tree level
# ============================================================================

# One corner is read, as in check_clock.tcl. The latest and the earliest
# register of clk are traced back to the clock port, and every stage on the
# way (a cell and the wire it drives) is added to the level its driver
# belongs to. The worst slew at a register clock pin and the spread of the
# ingress and egress port registers about the mean latency follow.

set database $::env(METRICS_DB)
set corner   $::env(METRICS_CORNER)
set sdc      $::env(METRICS_SDC)
set report   $::env(METRICS_REPORT)
set clock    clk

foreach path [list $database $sdc] {
  if {![file readable $path]} { error "clock_levels: $path cannot be read" }
}

# ----------------------------------------------------------------------------
# Liberty, database and constraints
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
set letters  [dict get {slow SS fast FF typical TT} $corner]

source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${letters}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${letters}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${letters}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${letters}_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${letters}_nldm_211120.lib.gz
}
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_${letters}_nldm_220123.lib
read_liberty $nldm/fakeram7_256x256.lib
read_liberty $nldm/fakeregfile_128x64.lib

read_db $database
set block [ord::get_db_block]

# Idle spares have their clock pins on tie nets, so no trace reaches them.
# Any spare fault stops the report.
source [file dirname [info script]]/../flow/spare_cells.tcl
set spares [llength [idle_spares $block clock_levels]]

source $platform/setRC.tcl
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
read_sdc $sdc
set_propagated_clock [all_clocks]
# A clock gate whose test enable is held at 1 passes no rising edge
unset_case_analysis [get_ports scan_en]

set spef_dir [string trim [expr {[info exists ::env(METRICS_SPEF_DIR)] ? $::env(METRICS_SPEF_DIR) : ""}]]
set guides 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} { set guides 1; break }
}
if {$spef_dir ne ""} {
  set spef [lindex [concat [glob -nocomplain $spef_dir/$letters.spef $spef_dir/$corner.spef] \
    [glob -nocomplain $spef_dir/*_$corner.spef]] 0]
  if {$spef eq ""} { error "clock_levels: no SPEF of $corner in $spef_dir" }
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$guides} {
  estimate_parasitics -global_routing
  set parasitics "global routing estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Mean of the early and late arrival of one edge at a pin, so that the 5%
# derates drop out, as check_clock.tcl counts latency
proc latency {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL"} { return "" }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] ||
        $name ne $::clock} {
      return ""
    }
    set origin [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    lappend times [expr {[$path arrival] - $origin}]
  }
  sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc register_edge {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  expr {[regexp {^(DFFL|SDFL)} $master] ? "fall" : "rise"}
}

set latest   ""
set earliest ""
set register_latency [dict create]
set pin_slew {"" 0.0}
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $pin_slew 1]} { set pin_slew [list [get_full_name $pin] $slew] }
  set value [latency $pin [register_edge $pin]]
  if {$value eq ""} continue
  dict set register_latency [get_full_name $pin] $value
  if {$latest eq "" || $value > [lindex $latest 1]}     { set latest   [list $pin $value] }
  if {$earliest eq "" || $value < [lindex $earliest 1]} { set earliest [list $pin $value] }
}
if {$latest eq ""} { error "clock_levels: no register of $clock has a propagated arrival" }

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Levels by instance name. The trunk buffer at the pin is the root, and a
# trunk buffer that drives a single other trunk buffer is a repeater.
proc level_of {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {_delay_g?\d+_\d+$} $name]} { return "balancing delay" }
  if {[string match ICG* $master]}        { return gate }
  if {[string match clk_leaf_* $name]}    { return leaf }
  if {[string match clk_cluster_* $name]} { return cluster }
  if {[string match clk_region_* $name]}  { return region }
  if {[string match clk_tap_* $name]}     { return tap }
  if {[string match clk_sector_* $name]}  { return sector }
  if {[string match clk_quadrant_* $name]} { return quadrant }
  if {[string match clk_repeater_* $name]} { return repeater }
  if {[string match clk_hub* $name]}      { return hub }
  if {$name in {clk_root clk_trunk_0}}    { return root }
  if {[string match clk_trunk_* $name]} {
    set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength $loads] == 1 && [string match clk_trunk_* [lindex $loads 0]]} { return repeater }
    return trunk
  }
  return other
}

set levels {port root repeater hub trunk quadrant sector tap region "balancing delay" cluster gate leaf other}

proc net_loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Wire length of a net's global route in um, from gcell centre to gcell
# centre along each guide, or "-" without guides
proc route_length {net} {
  if {!$::guides} { return - }
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {abs([$box dx] - [$box dy])}]
  }
  format %.1f [expr {$length / double([[ord::get_db_block] getDefUnits])}]
}

# Stages from the port to one register clock pin: {level driver master delay
# loads route} where delay runs from the driver's input to the next stage's
# input, and loads and route belong to the net the driver drives
proc trace {pin edge} {
  set stages {}
  set iterm [sta::sta_to_db_pin $pin]
  set end   [latency $pin $edge]
  while 1 {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} {
      lappend stages [list port $::clock - $end [net_loads $net] [route_length $net]]
      break
    }
    set inst  [$driver getInst]
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" &&
          [[$other getNet] getSigType] eq "CLOCK"} { set input $other }
    }
    if {$input eq ""} {
      foreach name {A CLK} {
        set other [$inst findITerm $name]
        if {$other ne "NULL"} { set input $other; break }
      }
    }
    set start [latency [get_pins [$inst getName]/[[$input getMTerm] getName]] $edge]
    lappend stages [list [level_of $inst] [$inst getName] [[$inst getMaster] getName] \
                    [expr {$end - $start}] [net_loads $net] [route_length $net]]
    set end   $start
    set iterm $input
  }
  lreverse $stages
}

set text ""
append text "database $database\n"
append text "corner $corner ($letters), $parasitics, clock $clock\n"
append text "$spares idle spare cells, none on a clock net\n\n"

set traces {}
foreach {label item} [list latest $latest earliest $earliest] {
  lassign $item pin value
  set stages [trace $pin [register_edge $pin]]
  dict set traces $label $stages
  append text [format "%s register %s at %.1f ps\n" $label [get_full_name $pin] $value]
  append text [format "  %-16s %-44s %-22s %7s %6s %8s\n" level driver cell ps loads "route um"]
  foreach stage $stages {
    lassign $stage level name master delay loads route
    append text [format "  %-16s %-44s %-22s %7.1f %6d %8s\n" $level $name $master $delay $loads $route]
  }
  append text "\n"
}

append text [format "%-16s %8s %10s %8s %10s %8s\n" level stages latest stages earliest difference]
foreach level $levels {
  set row {}
  foreach label {latest earliest} {
    set count 0
    set sum   0.0
    foreach stage [dict get $traces $label] {
      if {[lindex $stage 0] eq $level} {
        incr count
        set sum [expr {$sum + [lindex $stage 3]}]
      }
    }
    lappend row $count $sum
  }
  lassign $row late_count late_sum early_count early_sum
  if {!$late_count && !$early_count} continue
  append text [format "%-16s %8d %10.1f %8d %10.1f %8.1f\n" $level $late_count $late_sum \
    $early_count $early_sum [expr {$late_sum - $early_sum}]]
}
append text [format "%-16s %8s %10.1f %8s %10.1f %8.1f\n" total "" [lindex $latest 1] "" \
  [lindex $earliest 1] [expr {[lindex $latest 1] - [lindex $earliest 1]}]]

append text [format "\nworst slew at a register clock pin %.1f ps at %s\n" \
  [lindex $pin_slew 1] [lindex $pin_slew 0]]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that capture an ingress port or launch an egress port, against
# the mean latency of every register of the clock
set mean [expr {[tcl::mathop::+ {*}[dict values $register_latency]] / [dict size $register_latency]}]
append text [format "\nport registers against the mean register latency of %.1f ps\n" $mean]
append text [format "%-8s %8s %10s %10s %-s\n" ports count earliest latest "furthest register"]
set ingress [lmap end [find_timing_paths -from [get_ports in_*] -group_path_count 5000 \
  -endpoint_path_count 1] {get_property $end endpoint}]
set egress  [lmap end [find_timing_paths -to [get_ports out_*] -group_path_count 5000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {get_property $end startpoint}]
foreach {label pins} [list ingress $ingress egress $egress] {
  set values {}
  set furthest {"" 0.0}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    foreach clock_pin [get_pins -quiet -of_objects $cell] {
      set name [get_full_name $clock_pin]
      if {![dict exists $register_latency $name]} continue
      set offset [expr {[dict get $register_latency $name] - $mean}]
      lappend values $offset
      if {abs($offset) > abs([lindex $furthest 1])} { set furthest [list $name $offset] }
    }
  }
  if {![llength $values]} {
    append text [format "%-8s %8d\n" $label 0]
    continue
  }
  append text [format "%-8s %8d %+10.1f %+10.1f %s\n" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [lindex $furthest 0]]
}

set file [open $report w]
puts -nonewline $file $text
close $file
puts -nonewline $text
