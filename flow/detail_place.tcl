# ============================================================================
# detail_place.tcl : electrical repair and legal placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/ports.tcl
source [file dirname [info script]]/scan_enable.tcl

read_db $build/global_place.odb
prepare_design

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_channel_blockages hard

# Port buffers go in before repair, so that repair sees their delay. The
# scan controls are held by case analysis, which does not matter here.
set buffered [buffer_bare_ports]
puts "port buffers: [llength $buffered]"

build_scan_enable_tree

estimate_parasitics -placement

# The functional constraints hold scan_en by case analysis, which keeps repair
# off its net. It is released for repair so that its tree is checked too.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The failing endpoints before repair tell the RTL owners where the logic is
# too deep.
write_report $reports/place_units_before_repair.rpt [units_report 0]

# Setup only; hold waits for the clock tree. SLVT swaps count against the
# specification's 28% share, which the placement report gives.
repair_timing -setup -setup_margin 0

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells that global placement left in a pin channel can be 80 um from the
# nearest free row, beyond the default reach of the legalizer.
detailed_placement -max_displacement {100 100}
optimize_mirroring
set_channel_blockages soft
check_placement -verbose

# Repair buffers need their supplies.
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/place.odb
