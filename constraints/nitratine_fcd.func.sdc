# =============================================================================
# nitratine_fcd.func.sdc    Functional mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 8.474  [get_ports clk_core]
create_clock -name clk_fab  -period 13.333 [get_ports clk_fab]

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

# Scan is off in functional mode. The clock gates follow their enables and
# rst_core_n goes through its synchronizer.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Ingress stream
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core_arrival -max 3.4 $ingress_inputs
set_input_delay  {*}$core_arrival -min 0.0 $ingress_inputs
set_output_delay {*}$core_arrival -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports s_axis_tready]

# Egress stream
set egress_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_arrival -max 4.2 $egress_outputs
set_output_delay {*}$core_arrival -min 0.0 $egress_outputs
set_input_delay  {*}$core_arrival -max 4.2 [get_ports m_axis_tready]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports m_axis_tready]

# Scan chains 0 to 7, a quarter of the period
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_arrival -max 2.119 [get_ports {scan_mode scan_en}]
set_input_delay  {*}$core_arrival -min 0.0   [get_ports {scan_mode scan_en}]
set_input_delay  {*}$core_arrival -max 2.119 $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0.0   $core_scan_inputs
set_output_delay {*}$core_arrival -max 2.119 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0   $core_scan_outputs

# Core reset
# rst_core_n is asynchronous and reaches only reset synchronizers, so it has
# no input delay. Its assertion is bounded to one core period, and hold is not
# checked against clocks that the reset has no phase relation to.
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# -----------------------------------------------------------------------------
# Fabric clock interfaces
# -----------------------------------------------------------------------------

set fabric_arrival [at_mean_arrival clk_fab]

# AHB-Lite slave, bus reset and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fab_n}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay  {*}$fabric_arrival -max 6.0 $ahb_inputs
set_input_delay  {*}$fabric_arrival -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 6.0 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0.0 $ahb_outputs

# Scan chain 8, a quarter of the period
set_input_delay  {*}$fabric_arrival -max 3.333 -add_delay [get_ports {scan_mode scan_en}]
set_input_delay  {*}$fabric_arrival -min 0.0   -add_delay [get_ports {scan_mode scan_en}]
set_input_delay  {*}$fabric_arrival -max 3.333 [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric_arrival -min 0.0   [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_arrival -max 3.333 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_arrival -min 0.0   [get_ports {scan_out[8]}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# clk_core and clk_fab are asynchronous. Every crossing goes through a two-flop
# synchronizer or is payload held stable under the toggle handshake, so each
# path is bounded to one core period from launch to capture, which lets the
# payload settle before the synchronized control can select it. Hold has no
# meaning between unrelated clocks and is dropped.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk_fab]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab]  -to [get_clocks clk_core]
