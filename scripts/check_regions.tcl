# ============================================================================
# check_regions.tcl : region density and hold cells per SRAM
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/regions.tcl

set database     $::env(METRICS_DB)
set report       $::env(METRICS_REPORT)
set region_limit $::env(METRICS_REGION_LIMIT)
set hold_factor  $::env(METRICS_HOLD_FACTOR)
set text         ""
set faults       {}

proc line {message} {
  append ::text "$message\n"
}
proc fault {check message} {
  lappend ::faults "FAIL $check: $message"
}

if {![file readable $database]} {
  write_report $report "FAIL database: $database cannot be read\n"
  error "check_regions: no database"
}
read_db $database
set block [ord::get_db_block]
line "database $database"

# ----------------------------------------------------------------------------
# Region density
# ----------------------------------------------------------------------------

line ""
line "Cell density of each floorplan region: the area of the placed standard"
line "cells whose centre lies in the region (taps and spare cells included, fill"
line "and decap excluded) over its row area. The spare cells' share of the cell"
line "area is given beside it. Soft-blocked channels count apart from the regions"
line "around them. Every region, channels included, is held to"
line [format "%.0f%%." [expr {100 * $region_limit}]]
line ""
line [format "%-22s %10s %10s %10s %8s" region "rows um2" "cells um2" "spares um2" density]

set worst      0.0
set worst_name ""
set spare_sum  0.0
foreach item [region_densities $block [floorplan_regions $block]] {
  lassign $item name rows cells density spares
  set spare_sum [expr {$spare_sum + $spares}]
  set mark [expr {$density > $region_limit ? "  over" : ""}]
  line [format "%-22s %10.1f %10.1f %10.1f %7.1f%%%s" $name $rows $cells $spares [expr {100 * $density}] $mark]
  if {$density > $region_limit} {
    fault density [format "%s at %.1f%%, limit %.0f%%" $name [expr {100 * $density}] [expr {100 * $region_limit}]]
  }
  if {$density > $worst} {
    set worst $density
    set worst_name $name
  }
}
line [format "%-22s %21s %10.1f" "spares in the regions" "" $spare_sum]
line [format "%-22s %40.1f%% (%s)" worst [expr {100 * $worst}] $worst_name]

# ----------------------------------------------------------------------------
# Hold cells at the SRAM inputs
# ----------------------------------------------------------------------------

# A hold cell is an HB1xp67 to HB4xp67, or a buffer that hold repair added
# (repair_timing names those hold<N>). Each SRAM input is traced back through
# buffers and hold cells to the logic that drives it; the hold cells found on
# the way are counted once each.
proc is_hold_cell {inst} {
  set leaf [lindex [split [$inst getName] /] end]
  expr {[regexp {^HB[1-4]xp67_} [[$inst getMaster] getName]] || [regexp {^hold\d+$} $leaf]}
}
proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc is_clock_input {master pin} {
  set name [$master getName]
  if {![info exists ::clock_pins($name)]} {
    set ::clock_pins($name) {}
    foreach port [get_lib_pins -quiet $name/*] {
      if {[get_property $port is_clock]} { lappend ::clock_pins($name) [get_property $port name] }
    }
    if {![llength $::clock_pins($name)]} { error "regions: $name has no clock pin in its Liberty view" }
  }
  expr {$pin in $::clock_pins($name)}
}

line ""
line "Hold cells on the inputs of each SRAM, clock pins excluded. Inputs driven"
line "by a tie cell need no hold cell. The budget is one hold cell per input"
line "that does (the specification's 2,216 in all). A cell on a net shared by"
line "two SRAMs counts in both rows and once in the total."
line [format "The total fails only above %g times the budget. One HB4xp67 (30 to 40 ps" $hold_factor]
line "at FF) is expected to cover the shortfall of about 35 ps at each input, but"
line "that shortfall is an estimate on typical-only SRAM views, so up to two cells"
line "per input are accepted. Without the hold cells, hold repair needs three to"
line "five buffers per input, so a total above twice the budget shows that case."
line "The space that the cells take is judged by the region densities above."
line ""
line [format "%-46s %7s %7s %10s" SRAM inputs budget "hold cells"]

set counted [dict create]
set total_budget 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set inputs 0
  set budget 0
  set found [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    if {[is_clock_input $master [$mterm getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr inputs
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^TIE} [[$driver getMaster] getName]]} continue
    incr budget
    while {$driver ne "" && [is_repeater $driver]} {
      if {[is_hold_cell $driver]} {
        dict set found [$driver getName] 1
        dict set counted [$driver getName] 1
      }
      set input [lindex [lmap term [$driver getITerms] {
        expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      if {$input eq "" || [$input getNet] eq "NULL"} break
      set driver [driver_of [$input getNet]]
    }
  }
  incr total_budget $budget
  line [format "%-46s %7d %7d %10d" [string map {\\ ""} [$inst getName]] $inputs $budget [dict size $found]]
}

set hold_cells [dict size $counted]
set hold_limit [expr {$hold_factor * $total_budget}]
line [format "%-46s %7s %7d %10d" total "" $total_budget $hold_cells]
line [format "hold cells per budgeted input: %.2f, limit %g" \
  [expr {$total_budget ? double($hold_cells) / $total_budget : 0.0}] $hold_factor]
if {!$total_budget} {
  fault "hold cells" "no SRAM input found to count against"
} elseif {$hold_cells > $hold_limit} {
  fault "hold cells" "$hold_cells at the SRAM inputs, above [format %g $hold_factor] x $total_budget"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

line ""
foreach message $faults { line $message }
if {![llength $faults]} { line "pass: every region within its limit, hold cells within budget" }
write_report $report $text
if {[llength $faults]} {
  error "check_regions: [llength $faults] failures in $database"
}
