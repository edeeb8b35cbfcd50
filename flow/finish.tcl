# ============================================================================
# finish.tcl : fill, final database, netlist and DEF
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build/eco_vt.odb
prepare_design

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the signal wires on M1. The placer matches each gap to its neighbours'
# implant, so every threshold flavour needs its own fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Views for the sign-off and the GDS
# ----------------------------------------------------------------------------

# The DEF and netlist are written before any extraction, which drops the
# router's patches.
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v
