# ============================================================================
# route_repair_selftest.tcl : marker reading of eco/route_repair.tcl
# ============================================================================

# Reads a report in the router's form, which must give both markers with
# their nets (backslashes kept), and one with a marker whose box is missing,
# and a missing report, which must both fail.
source [file dirname [info script]]/route_repair.tcl
set cases tests/cases/route_repair

set markers [route_markers $cases/two_markers.rpt]
set expected [list \
  [list 91.6050 22.6630 91.6200 22.6970 M3 [list {g_engine\[2\].u_engine/u_parser/_1646_} VSS]] \
  [list 91.8130 20.5920 91.8590 20.6100 M2 [list {g_engine\[2\].u_engine/u_parser/_1756_} \
                                                {g_engine\[2\].u_engine/u_parser/_1799_}]]]
if {$markers ne $expected} {
  error "route repair selftest: two_markers.rpt read as $markers"
}
if {[route_violations $cases/two_markers.rpt] != 2} {
  error "route repair selftest: two_markers.rpt counted as [route_violations $cases/two_markers.rpt]"
}
foreach bad [list $cases/box_missing.rpt $cases/no_such_report.rpt] {
  if {![catch {route_markers $bad} message]} {
    error "route repair selftest: $bad was read as $message"
  }
  puts "route repair selftest: $bad fails as it must: $message"
}
set output "\[ERROR DRT-1231\] Pin u_ingress/queue_slots\\\[113\\\]_reg/D does not have access point\n"
append output "\[INFO DRT-0199\]   Number of violations = 2.\n"
set pins [access_pins $output]
if {$pins ne [list {u_ingress/queue_slots\[113\]_reg/D}]} {
  error "route repair selftest: DRT-1231 pins read as $pins"
}
if {[llength [access_pins "\[ERROR DRT-0001\] something else\n"]]} {
  error "route repair selftest: a pin was read from another message"
}
puts "route repair selftest: pass"
