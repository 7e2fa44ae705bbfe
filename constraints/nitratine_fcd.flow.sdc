# =============================================================================
# nitratine_fcd.flow.sdc    Functional constraints for the flow, scan free
# =============================================================================

source $::env(FUNC_SDC_FILE)

# The flow times the functional mode with scan_mode and scan_en left free, so
# that repair buffers the scan enable and reset bypass nets within the fanout
# limit and later hold repair sees the shift paths. Sign-off reads each mode
# with its own case analysis.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# scan_en need only settle within a 40 ns shift cycle, so here it starts at
# the clock edge and its buffer tree gets the whole functional period.
set_input_delay {*}[at_mean_arrival clk_core] -max 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_fab]  -max 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_fab]  -min 0.0 -add_delay [get_ports scan_en]
