# ============================================================================
# layer_rc.tcl : wire and via parasitics for the estimates
# ============================================================================

# ----------------------------------------------------------------------------
# Routing layers (kohm and fF per um)
# ----------------------------------------------------------------------------

# Fitted to R09's extraction, so that the estimate from global routing gives
# each net its routed load. Capacitance and resistance per um of global-route
# length were fitted by least squares over the 1386 nets on R09's paths within
# 50 ps of failing at SS. The resistance was then raised by 10%, since at the
# fitted values the routed paths were still slower than estimated. These are
# not physical wire values: the detailed route holds more M4 than the global
# route assigns, hence the high M4 figures. M1 carries pins only, and the cuts
# keep the kit's values.
set_layer_rc -layer M1 -resistance 70.4e-3 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 48.2e-3 -capacitance 0.186
set_layer_rc -layer M3 -resistance 40.0e-3 -capacitance 0.166
set_layer_rc -layer M4 -resistance 28.8e-3 -capacitance 0.238
set_layer_rc -layer M5 -resistance 20.9e-3 -capacitance 0.173
set_layer_rc -layer M6 -resistance 12.2e-3 -capacitance 0.188
set_layer_rc -layer M7 -resistance 12.9e-3 -capacitance 0.192

set_layer_rc -via V1 -resistance 17.2e-3
set_layer_rc -via V2 -resistance 17.2e-3
set_layer_rc -via V3 -resistance 17.2e-3
set_layer_rc -via V4 -resistance 11.8e-3
set_layer_rc -via V5 -resistance 11.8e-3
set_layer_rc -via V6 -resistance  8.2e-3
set_layer_rc -via V7 -resistance  8.2e-3
set_layer_rc -via V8 -resistance  6.3e-3

# ----------------------------------------------------------------------------
# Placement estimate
# ----------------------------------------------------------------------------

# The platform's values, not yet checked against a routed run
set_wire_rc -signal -resistance 32.3151e-3 -capacitance 0.173323
set_wire_rc -clock  -resistance 51.3971e-3 -capacitance 0.144549
