# ============================================================================
# synth.tcl : hierarchical synthesis with inferred clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis, every module kept as a level
# ----------------------------------------------------------------------------

synth -run :coarse
yosys proc

# The top's own flops are the registered reset tree, one stage per unit. They
# all take the same D, so they are kept apart from the merge that would leave
# one flop driving every unit's reset.
simplemap $::env(DESIGN_NAME)/t:\$dff
setattr -set keep 1 $::env(DESIGN_NAME)/t:\$_DFF_P_

synth -run coarse:fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete {t:$print}

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

# Flops take the name of the bit they drive, so the netlist lines up with the
# RTL for equivalence and for the scan and floorplan scripts.
yosys rename -wire -suffix _reg
opt -purge

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The test enable is tied low here and moved to scan_en by the scan stage.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE
opt_clean

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# Combinational logic maps to LVT; SLVT is left to timing repair.
log_cmd abc {*}$abc_args -dont_use *_ASAP7_75t_SL

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
