# ============================================================================
# flow_checks_selftest.tcl : the flow's own checks on bad inputs
# ============================================================================

# Each stage check of the flow must stop on its fault. This script breaks a
# copy of the placed design in memory, one fault at a time, and fails unless
# every check fails.

source [file dirname [info script]]/../flow/setup.tcl

read_db $::env(FLOW_CHECK_SOURCE)

set block [ord::get_db_block]
set seen  {}

proc expect_failure {label script} {
  if {[catch {uplevel #0 $script} message]} {
    lappend ::seen "failed as it must, $label: [lindex [split $message \n] 0]"
  } else {
    error "flow check self-test: $label passed a bad input"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# Clean with the functional constraints, then without the APB clock.
prepare_design
check_constrained $reports/selftest_constrained.rpt
delete_clock [get_clocks pclk]
expect_failure "unconstrained endpoints" {
  check_constrained $reports/selftest_unconstrained.rpt
}

# ----------------------------------------------------------------------------
# Illegal macro placement
# ----------------------------------------------------------------------------

# Context bank 1 moved 1 um west onto bank 0's channel and 1 nm off its track
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq {g_store[1].u_store/u_ram}} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] - 5000}] [expr {[lindex $location 1] + 1}]
  }
}
expect_failure "macro placement" { check_macros }

# ----------------------------------------------------------------------------
# Supply pin off its net
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
expect_failure "supply pins" { check_supply_pins }

# ----------------------------------------------------------------------------
# Constraint that names nothing
# ----------------------------------------------------------------------------

set file [open $::env(FLOW_SDC)]
set constraints [read $file]
close $file
set bad_sdc $build/selftest/unmatched.sdc
file mkdir [file dirname $bad_sdc]
set file [open $bad_sdc w]
puts $file $constraints
puts $file "set_false_path -hold -to \[get_ports out_vaild\]"
close $file
set ::env(FLOW_SDC) $bad_sdc
expect_failure "unmatched constraint" { prepare_design }

foreach line $seen { puts $line }
puts "flow check self-test: all [llength $seen] checks failed on their bad inputs"
