# ============================================================================
# detail_route.tcl : detailed routing on M2 to M7
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build/grt.odb
prepare_design

if {![grt::have_routes]} {
  error "the database has no global routes"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The layers come from set_routing_layers (M2 to M7) in prepare_design.
detailed_route \
  -droute_end_iter 64 \
  -output_drc $reports/drt_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# ASAP7's technology LEF carries no antenna rules, so an antenna finding here
# would mean a changed LEF.
if {[check_antennas -report_file $reports/drt_antennas.rpt]} {
  error "antenna violations after routing, see $reports/drt_antennas.rpt"
}
if {![design_is_routed]} {
  error "unrouted nets after detailed routing"
}

write_db $build/route.odb
