# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 block pins
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build/scan.odb

set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell area and die mesh
# ----------------------------------------------------------------------------

# M8 and M9 form the mesh over the whole die and M9 is the block pin layer.
# M7 is kept to sparse straps that carry M6 up to M8, because it is the top
# signal layer.
define_pdn_grid -name core -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.700
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.500 -pitch 21.6 -offset 5.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 4.184 -pitch 21.6 -offset 2.044 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 5.000 -pitch 21.6 -offset 5.000 -extend_to_boundary

# Above M6 the default via arrays break the cut spacing rules, so the cut
# pitch is given (V6 and V7 0.078, V8 0.114).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids on the M4 supply pins
# ----------------------------------------------------------------------------

# Context banks reach the die mesh through the core's M7 straps, which every
# bank is wide enough to meet.
define_pdn_grid -name stores -macro -cells fakeram7_256x256 -halo {0.27 0.27 0.27 0.27} -grid_over_boundary
add_pdn_stripe -grid stores -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid stores -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.500
add_pdn_connect -grid stores -layers {M4 M5}
add_pdn_connect -grid stores -layers {M5 M6}
add_pdn_connect -grid stores -layers {M6 M7} -cut_pitch 0.078

# History banks are narrower than the core's M7 pitch, so each carries its
# own M7 straps up to M8.
define_pdn_grid -name histories -macro -cells fakeregfile_128x64 -halo {0.27 0.27 0.27 0.27} -grid_over_boundary
add_pdn_stripe -grid histories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid histories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.500
add_pdn_stripe -grid histories -layer M7 -width 0.544 -spacing 0.500 -pitch 4.32 -offset 1.000
add_pdn_connect -grid histories -layers {M4 M5}
add_pdn_connect -grid histories -layers {M5 M6}
add_pdn_connect -grid histories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid histories -layers {M7 M8} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
