# =============================================================================
# nitratine_fcd.shift.sdc    Scan shift and capture constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fab  -period 40.0 [get_ports clk_fab]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.40 [get_clocks clk_fab]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_fab}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan mode forces every clock gate on and hands both resets to the tester.
# scan_en stays free so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fab}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_*]

# -----------------------------------------------------------------------------
# Core clock interfaces
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

# Streams, core reset and chains 0 to 7, a quarter of the period
set core_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready rst_core_n scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_arrival -max 10.0 $core_inputs
set_input_delay  {*}$core_arrival -min 0.0  $core_inputs
set_output_delay {*}$core_arrival -max 10.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0  $core_outputs

# -----------------------------------------------------------------------------
# Fabric clock interfaces
# -----------------------------------------------------------------------------

set fabric_arrival [at_mean_arrival clk_fab]

# AHB-Lite, bus reset, interrupt and chain 8, a quarter of the period
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fab_n scan_in[8]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq scan_out[8]}]
set_input_delay  {*}$fabric_arrival -max 10.0 $fabric_inputs
set_input_delay  {*}$fabric_arrival -min 0.0  $fabric_inputs
set_output_delay {*}$fabric_arrival -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0.0  $fabric_outputs
set_input_delay  {*}$fabric_arrival -max 10.0 -add_delay [get_ports {scan_mode scan_en}]
set_input_delay  {*}$fabric_arrival -min 0.0  -add_delay [get_ports {scan_mode scan_en}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# Chains stay within one clock, so only functional crossings remain in
# capture. They keep their synchronizers, and each path is bounded to one
# test period with hold dropped, as the tester gives the two clocks no fixed
# phase.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_fab]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab]  -to [get_clocks clk_core]
