# ============================================================================
# check_clock.tcl : insertion delay, skew and clock slew at one corner
# ============================================================================

# One session times one corner in one mode, so the Liberty of that corner
# alone is read here instead of the slow corner that flow/setup.tcl reads.

set database $::env(METRICS_DB)
set corner   $::env(METRICS_CORNER)
set mode     $::env(METRICS_MODE)
set sdc      $::env(METRICS_SDC)
set report   $::env(METRICS_REPORT)
set text     ""
set faults   {}

proc line {message} {
  append ::text "$message\n"
}
proc fault {check message} {
  lappend ::faults "FAIL $check: $message"
}
proc finish {} {
  line ""
  foreach message $::faults { line $message }
  set file [open $::report w]
  puts -nonewline $file $::text
  close $file
  puts -nonewline $::text
  if {[llength $::faults]} {
    error "check_clock: [llength $::faults] failures at $::corner, $::mode"
  }
  exit 0
}

source [file dirname [info script]]/../flow/spare_cells.tcl

line "database $database"
line "corner $corner, mode $mode ($sdc)"
foreach path [list $database $sdc] {
  if {![file readable $path]} {
    fault input "$path cannot be read"
    finish
  }
}

# ----------------------------------------------------------------------------
# Liberty of the corner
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
# The SRAMs have one typical view, read at every corner
read_liberty $nldm/fakeram7_256x256.lib
read_liberty $nldm/fakeregfile_128x64.lib

read_db $database
set block [ord::get_db_block]

# A cell without a view here would time as a black box
set missing {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[get_lib_cells -quiet $name] eq ""} { dict set missing $name 1 }
  }
}
set used {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $missing $name]} { dict set used $name 1 }
}
if {[dict size $used]} {
  fault liberty "no $letters view of [join [dict keys $used] {, }]"
  finish
}

# ----------------------------------------------------------------------------
# Spare flops and clock gates
# ----------------------------------------------------------------------------

# An idle spare has its clock pin on its group's tie net, so the tree walk
# and the register latencies below never reach it.
set spare_flops 0
set spare_gates 0
foreach inst [$block getInsts] {
  if {![is_spare $inst]} continue
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} { incr spare_flops }
  if {[string match ICG* $name]} { incr spare_gates }
}
set spare_faults [spare_faults $block]
foreach message [lrange $spare_faults 0 19] { fault spares $message }
if {[llength $spare_faults] > 20} {
  fault spares "[expr {[llength $spare_faults] - 20}] more spare faults"
}
line ""
line "Spare flops and clock gates are idle when every input is on their group's"
line "tie net. They are then outside the tree and are not counted below."
line [format "%-40s %8d" "spare flops" $spare_flops]
line [format "%-40s %8d" "spare clock gates" $spare_gates]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
if {[llength [$block getTrackGrids]]} {
  # The flow's own layers
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Clock slew limits are caught as the SDC sets them, since OpenSTA keeps no
# query for them.
set clock_slew_limits [dict create]
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_plain
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set name [sta::get_name $clock]
    if {![dict exists $::clock_slew_limits $name] || $slew < [dict get $::clock_slew_limits $name]} {
      dict set ::clock_slew_limits $name $slew
    }
  }
  ::sta::set_slew_limit_clk_plain $clock $rise_fall $path_type $min_max $slew
}
read_sdc $sdc
rename ::sta::set_slew_limit_clk {}
rename ::sta::set_slew_limit_clk_plain ::sta::set_slew_limit_clk
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, which leaves every gated register without a clock arrival. scan_en
# reaches only the gates' test enables and the scan flops' SE pins, so any
# case analysis on it is lifted. The clock paths stay the same.
unset_case_analysis [get_ports scan_en]
line "scan_en is left free, so that every clock gate passes the clock"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

proc clock_pins {master} {
  set name [$master getName]
  if {![info exists ::clock_pins($name)]} {
    set ::clock_pins($name) {}
    foreach port [get_lib_pins -quiet $name/*] {
      if {[get_property $port is_clock]} { lappend ::clock_pins($name) [get_property $port name] }
    }
  }
  return $::clock_pins($name)
}

# The tree is walked from each clock port through buffers, inverters and
# clock gates. Its pins are {instance pin} pairs: every buffer's and gate's
# input and output, and every sink's clock pin.
set tree_pins  {}
set macro_pins {}
set repeaters  0
set gates      0
set sinks      0
set widest     0
set built      1
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set nets [list [[$block findBTerm [get_full_name $source]] getNet]]
    set level 0
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst   [$iterm getInst]
          set master [$inst getMaster]
          set pin    [[$iterm getMTerm] getName]
          if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName] -> kind]} {
            if {$kind eq "ICG"} {
              if {$pin ni [clock_pins $master]} continue
              incr gates
            } else {
              incr repeaters
            }
            if {$level == 0 && $kind eq "ICG"} { set built 0 }
            lappend tree_pins [list [$inst getName] $pin]
            set output [$inst getFirstOutput]
            if {$output ne "NULL"} {
              lappend tree_pins [list [$inst getName] [[$output getMTerm] getName]]
              if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
          } elseif {$pin in [clock_pins $master]} {
            if {$level == 0} { set built 0 }
            incr sinks
            incr loads
            lappend tree_pins [list [$inst getName] $pin]
            if {[$master isBlock]} { lappend macro_pins [list [$inst getName] $pin] }
          }
        }
        set widest [expr {max($widest, $loads)}]
      }
      set nets $next
      incr level
    }
  }
}

line ""
line "The clock tree counts as built once every clock port drives only buffers"
line "or inverters."
line [format "%-40s %8d" "buffers and inverters" $repeaters]
line [format "%-40s %8d" "clock gates" $gates]
line [format "%-40s %8d" "sink clock pins" $sinks]
line [format "%-40s %8d" "most sinks on one net" $widest]
if {!$built} {
  fault "clock tree" "no clock tree: a clock port drives sinks or gates directly"
  finish
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef_dir [string trim $::env(METRICS_SPEF_DIR)]
set guides 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} { set guides 1; break }
}
line ""
if {$spef_dir ne ""} {
  # A file is found by the corner's name (SS.spef, slow.spef) or by design
  # and corner, as the hand-off views name theirs (lzs_decomp_slow.spef).
  set spef [lindex [concat [glob -nocomplain $spef_dir/$letters.spef $spef_dir/$corner.spef] \
    [glob -nocomplain $spef_dir/*_$corner.spef]] 0]
  if {$spef eq ""} {
    fault parasitics "no $letters.spef, $corner.spef or *_$corner.spef in $spef_dir"
    finish
  }
  read_spef $spef
  line "parasitics from $spef"
} elseif {$guides} {
  estimate_parasitics -global_routing
  line "parasitics estimated from the global routing guides, no SPEF given"
} else {
  estimate_parasitics -placement
  line "parasitics estimated from placement, no SPEF and no routing guides"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# The latency of one pin is the mean of its early and late arrival of the
# active clock edge, which leaves out the SDC's symmetric 5% derates.
proc latency {pin clock edge} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL"} { return "" }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] ||
        $name ne $clock} {
      return ""
    }
    set origin [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    lappend times [expr {[$path arrival] - $origin}]
  }
  sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc summary {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

sta::worst_slack_cmd max

set insertion_limit $::env(METRICS_INSERTION_LIMIT)
set skew_limit      $::env(METRICS_SKEW_LIMIT)
line ""
line "Clock latency in ps at the register (flop) clock pins. The latency of a pin"
line "is the mean of its early and late arrival of the active edge, so the 5%"
line "derates drop out. Skew is the latest less the earliest register. The limits"
line "hold for every clock in every mode. Insertion (the latest register) may be at"
line "most $insertion_limit ps at the slow corner, and skew at most $skew_limit ps at every corner."
line "SRAM clock pins are given for information."
line [format "%-8s %-10s %8s %8s %8s %8s %8s" clock sinks count mean min max skew]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  set lost 0
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set master [get_property $cell ref_name]
    set edge [expr {[regexp {^(DFFL|SDFL)} $master] ? "fall" : "rise"}]
    set value [latency $pin $name $edge]
    if {$value eq ""} { incr lost } else { lappend values $value }
  }
  if {![llength $values]} {
    fault insertion "$name reaches no register with a propagated arrival"
    continue
  }
  if {$lost} { fault insertion "$lost register clock pins of $name have no arrival of $name" }
  lassign [summary $values] mean low high
  set skew [expr {$high - $low}]
  line [format "%-8s %-10s %8d %8.1f %8.1f %8.1f %8.1f" $name registers [llength $values] $mean $low $high $skew]

  set values {}
  foreach item $macro_pins {
    lassign $item inst pin
    set value [latency [get_pins $inst/$pin] $name rise]
    if {$value ne ""} { lappend values $value }
  }
  if {[llength $values]} {
    lassign [summary $values] macro_mean macro_low macro_high
    line [format "%-8s %-10s %8d %8.1f %8.1f %8.1f %8.1f" $name SRAMs [llength $values] \
      $macro_mean $macro_low $macro_high [expr {$macro_high - $macro_low}]]
  }

  if {$corner eq "slow" && $high > $insertion_limit} {
    fault insertion [format "%s reaches its latest register at %.1f ps, limit %s ps" $name $high $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fault skew [format "%s has %.1f ps of skew, limit %s ps" $name $skew $skew_limit]
  }
}

# ----------------------------------------------------------------------------
# Clock-tree slew
# ----------------------------------------------------------------------------

set worst      0.0
set worst_pin  ""
set slews      {}
foreach item $tree_pins {
  lassign $item inst pin
  set sta_pin [get_pins $inst/$pin]
  set slew [get_property $sta_pin slew_max]
  lappend slews [list [get_full_name $sta_pin] $slew]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $sta_pin]
  }
}
line ""
line [format "%-40s %8d" "clock-tree pins" [llength $tree_pins]]
line [format "%-40s %8.1f ps at %s" "worst slew" $worst $worst_pin]

if {[dict size $clock_slew_limits]} {
  set limit [sta::time_sta_ui [tcl::mathfunc::min {*}[dict values $clock_slew_limits]]]
  line [format "The SDC limits the clock-path slew. Every tree pin is held to the tightest limit, %.1f ps." $limit]
  set over [lmap item $slews {expr {[lindex $item 1] > $limit ? $item : [continue]}}]
  if {[llength $over]} {
    fault "clock slew" [format "%d tree pins over %.1f ps, worst %.1f ps at %s" \
      [llength $over] $limit $worst $worst_pin]
  }
} elseif {$corner eq "typical"} {
  set bar $::env(METRICS_TYPICAL_SLEW)
  line "The SDC sets no clock-path slew limit. The worst slew is compared with"
  line "the $bar ps bar at the typical corner for information and does not fail."
  line [format "information: worst clock-tree slew %.1f ps against %s ps, %s" $worst $bar \
    [expr {$worst > $bar ? "over" : "within"}]]
} else {
  line "The SDC sets no clock-path slew limit, so the slew is not judged here."
}

finish
