# ============================================================================
# shift.sdc : scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clocks with one waveform, so paths between them are
# timed as single-cycle paths in this mode.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers from the reset ports.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at the typical corner only, so they carry twice the
# cell derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Core ports (clk)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

set core_inputs  [get_ports {in_valid in_data[*] in_ctx[*] in_sop in_eop in_bytes[*] in_stateless
                             out_ready scan_mode
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready in_credit_valid in_credit_ctx[*]
                             out_valid out_data[*] out_ctx[*] out_sop out_eop out_bytes[*] out_error
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# APB ports and chain 7 (pclk)
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[7]}]

set_input_delay  {*}$apb -max 3000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan enable (both clocks)
# ----------------------------------------------------------------------------

# scan_en is left free rather than held at 1, so that its paths to the scan
# flops and clock gates of both clocks are timed, and capture is timed at the
# test clock too. A gate whose SE is held at 1 passes no clock edge in OpenSTA.
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0    [get_ports scan_en]
set_input_delay {*}$apb  -max 3000 [get_ports scan_en] -add_delay
set_input_delay {*}$apb  -min 0    [get_ports scan_en] -add_delay

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The resets keep their functional input delays, which fit inside the bound
# below. The shift budget of 3 ns would not.
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0   [get_ports rst_n]
set_input_delay {*}$apb  -max 500 [get_ports presetn]
set_input_delay {*}$apb  -min 0   [get_ports presetn]

# rst_n is asserted without a clock, and in test mode it also reaches the
# reset tree through the bypass, so its paths get a bound in place of a
# single-cycle check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Assertion is asynchronous, so no hold relation exists at the synchronizer.
set_false_path -hold -from [get_ports rst_n]

# presetn is asserted without a clock, so its paths get a bound in place of a
# single-cycle check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
# Assertion is asynchronous, so no hold relation exists at the synchronizer.
set_false_path -hold -from [get_ports presetn]
