# ============================================================================
# scan_skew.tcl : clk/pclk edge skew tolerated in scan shift
# ============================================================================

# One session times one corner, as check_clock.tcl does. The paths between
# the two clocks give the skew between the clock ports that the shift timing
# tolerates: with pclk's edge d later than clk's, a clk-to-pclk path gains d of
# setup and loses d of hold, and a pclk-to-clk path the reverse.

set database $::env(SKEW_DB)
set corner   $::env(SKEW_CORNER)
set spef     $::env(SKEW_SPEF)
set sdc      $::env(SKEW_SDC)
set report   $::env(SKEW_REPORT)
set text     ""
set faults   {}

proc line {message} {
  append ::text "$message\n"
}
proc fault {message} {
  lappend ::faults "FAIL scan skew: $message"
}
proc finish {} {
  foreach message $::faults { line $message }
  set file [open $::report w]
  puts -nonewline $file $::text
  close $file
  puts -nonewline $::text
  if {[llength $::faults]} {
    error "scan_skew: [llength $::faults] failures at $::corner"
  }
  exit 0
}

line "database $database"
line "corner $corner, parasitics $spef, constraints $sdc"
foreach path [list $database $spef $sdc] {
  if {![file readable $path]} {
    fault "$path cannot be read"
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
read_liberty $nldm/fakeram7_256x256.lib
read_liberty $nldm/fakeregfile_128x64.lib

read_db $database
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst paths between the clocks
# ----------------------------------------------------------------------------

# Register to register only: ports carry the tester's own timing.
proc worst {from to kind} {
  set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] \
               -to [all_registers -clock $to -data_pins] \
               -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fault "no $kind path from $from to $to"
    return ""
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  line [format "%-6s %-12s %10.1f ps   %s -> %s" $kind "$from->$to" $slack $start $end]
  return $slack
}

line ""
line "worst slack of the paths between the clocks (ps)"
set clk_pclk_setup [worst clk pclk max]
set clk_pclk_hold  [worst clk pclk min]
set pclk_clk_setup [worst pclk clk max]
set pclk_clk_hold  [worst pclk clk min]
if {[llength $faults]} { finish }

set pclk_late  [expr {min($clk_pclk_hold, $pclk_clk_setup)}]
set pclk_early [expr {min($pclk_clk_hold, $clk_pclk_setup)}]
line ""
line [format "tolerated skew: pclk up to %.1f ps after clk, up to %.1f ps before clk" \
        $pclk_late $pclk_early]
if {$pclk_late < 0 || $pclk_early < 0} {
  fault "the paths between the clocks fail under these constraints"
}
finish
