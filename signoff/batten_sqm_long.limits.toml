# ============================================================================
# batten_sqm_long.limits.toml   Sign-off limits of the long-code derivative
# ============================================================================

# The long-code derivative holds 2,048 fold bins in two 1024x64 banks and
# needs a larger outline than the compact one. Every other limit of the
# block stays as it is.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                      # ceiling, twice the planned 31,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop on each supply net

[timing]
max_delay_ns = 8.0                 # bound on a crossing or asynchronous input

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.333             # 120 MHz at the slow corner
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["func"]
period_ns      = 10.0              # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 40.0              # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.30]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["smp_*"]               # sample bus, west edge
modes    = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]   # packet port, north edge
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff   = 50.0                   # route to the host link across the die

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_frame_cycles"      # workload run, FIGURE frame_cycles
max    = 4000

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.39
max    = 1.41

[[goal]]
figure = "die_area_um2"            # 65% utilization of the version 4 netlist
max    = 2880000.0                 # with its spare cells and the 1024x64 fold
                                   # banks, 1.4:1, and 1% for the new logic
