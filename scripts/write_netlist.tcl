# ============================================================================
# write_netlist.tcl : flat Verilog netlist of a database
# ============================================================================

read_db $::env(CHECKS_DB)
write_verilog $::env(CHECKS_NETLIST)
