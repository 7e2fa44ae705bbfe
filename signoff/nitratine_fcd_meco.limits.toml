# ==============================================================================
# nitratine_fcd_meco.limits.toml    Specification limits of the metal-only revision
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 53000                        # planned logic cells at NUM_BANKS = 8, from synthesis at
                                     # RTL freeze; the estimate of about 31,000 held at no bank count

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer        = "Metal5"          # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"       # grid on Metal5 and TopMetal1, TopMetal2 is the chip's

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 8.474               # 118 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_fab"]
modes          = ["func"]
period_ns      = 13.333              # 75 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 40.0                # scan shift 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_fab"]
modes          = ["shift"]
period_ns      = 40.0                # scan shift 25 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["s_axis_*"]             # ingress stream, west edge
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["m_axis_*"]             # egress stream, east edge
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = ["ahb_*", "irq", "rst_fab_n"]  # AHB-Lite, bus reset, interrupt, north edge
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name       = ["scan_*"]              # scan outputs still toggle in functional mode
modes      = ["func"]
input_pct  = [0, 25]
output_pct = [0, 25]

# ------------------------------------------------------------------------------
# Port budgets, scan shift mode
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 25]
output_pct = [0, 25]

# ------------------------------------------------------------------------------
# Drivers and loads, every mode
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk_core", "clk_fab"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = ["m_axis_*"]
load_ff = 20.0                       # egress runs across the die

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_decode_cycles"       # 320 symbols of 256 bytes at 5% overhead
max    = 60000

[[goal]]
figure = "die_area_um2"              # outline at 53% starting utilization, fixed at RTL freeze
max    = 5906000
