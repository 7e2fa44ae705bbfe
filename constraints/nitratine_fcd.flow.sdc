# =============================================================================
# nitratine_fcd.flow.sdc    Functional constraints for the flow, scan free
# =============================================================================

source $::env(FUNC_SDC_FILE)

# -----------------------------------------------------------------------------
# Scan control
# -----------------------------------------------------------------------------

# The flow times the functional mode with scan_mode and scan_en left free, so
# that repair buffers the scan enable and reset bypass nets within the fanout
# limit and later hold repair sees the shift paths. Sign-off reads each mode
# with its own case analysis.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# Input delays at the edge of either clock
set core_arrival   [at_mean_arrival clk_core]
set fabric_arrival [at_mean_arrival clk_fab]
foreach port {scan_mode scan_en} {
    set_input_delay {*}$core_arrival   -max 0.0 [get_ports $port]
    set_input_delay {*}$core_arrival   -min 0.0 [get_ports $port]
    set_input_delay {*}$fabric_arrival -max 0.0 -add_delay [get_ports $port]
    set_input_delay {*}$fabric_arrival -min 0.0 -add_delay [get_ports $port]
}

# Sign-off never times these two at a functional period. Func holds both at 0,
# and shift times them against its 40 ns period after 10 ns of input delay.
# Their setup and recovery paths are bounded here by the 30 ns that leaves, so
# the placed slack is the functional figure and setup repair does not work on
# their trees. Hold keeps the clocked input delays above.
set_max_delay 30.0 -from [get_ports {scan_mode scan_en}]

# -----------------------------------------------------------------------------
# Repair targets
# -----------------------------------------------------------------------------

# Data edges are held to 1.0 ns at the slow corner, far below the kit's own
# limit. With the SRAM launch flops held at the macros, single-stage gates
# drove 0.1 to 0.18 pF across the die at 1.2 to 1.6 ns, and setup repair
# strung 30 or more buffers on a side path instead of buffering them.
set_max_transition 1.0 [current_design]
