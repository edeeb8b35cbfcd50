# ============================================================================
# func.sdc : functional mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1111 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional use keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_mode]

# Functional use keeps every scan flop on its D input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]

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

set ingress_inputs  [get_ports {in_valid in_data[*] in_ctx[*] in_sop in_eop in_bytes[*] in_stateless}]
set ingress_outputs [get_ports {in_ready in_credit_valid in_credit_ctx[*]}]
set egress_inputs   [get_ports {out_ready}]
set egress_outputs  [get_ports {out_valid out_data[*] out_ctx[*] out_sop out_eop out_bytes[*] out_error}]
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_controls   [get_ports {rst_n scan_mode scan_en}]

set_input_delay  {*}$core -max 500 [concat $ingress_inputs $egress_inputs $core_scan_in $core_controls]
set_input_delay  {*}$core -min 0   [concat $ingress_inputs $egress_inputs $core_scan_in $core_controls]
set_output_delay {*}$core -max 450 [concat $ingress_outputs $egress_outputs $core_scan_out]
set_output_delay {*}$core -min 0   [concat $ingress_outputs $egress_outputs $core_scan_out]

# ----------------------------------------------------------------------------
# APB ports (pclk)
# ----------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

set_input_delay  {*}$apb -max 2500 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# Chain 7 and the APB reset belong to pclk and keep the core port budget.
set_input_delay  {*}$apb -max 500 [get_ports {scan_in[7] presetn}]
set_input_delay  {*}$apb -min 0   [get_ports {scan_in[7] presetn}]
set_output_delay {*}$apb -max 450 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0   [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asserted without a clock and released through its synchronizer, so
# its paths get a bound in place of a single-cycle check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Assertion is asynchronous, so no hold relation exists at the synchronizer.
set_false_path -hold -from [get_ports rst_n]

# presetn is asserted without a clock and released through its synchronizer,
# so its paths get a bound in place of a single-cycle check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
# Assertion is asynchronous, so no hold relation exists at the synchronizer.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# Every crossing ends in a two-flop synchronizer on a four-phase handshake, so
# only the wire and gate delay into the first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# As above, for the APB-to-core direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists across them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# As above, for the APB-to-core direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
