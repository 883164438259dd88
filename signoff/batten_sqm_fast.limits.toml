# ============================================================================
# batten_sqm_fast.limits.toml   Sign-off limits of the 135 MHz grade
# ============================================================================

# The faster grade keeps the compact outline and every limit of the block,
# except the core clock's function-mode period and the bound on a crossing,
# which must stay below the shorter period.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                      # ceiling, twice the planned 31,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop on each supply net

[timing]
max_delay_ns = 7.0                 # bound on a crossing or asynchronous input,
                                   # below the 7.407 ns core period

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 7.407             # 135 MHz at the slow corner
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
figure = "die_area_um2"            # compact outline: 65% utilization of the
max    = 2490000.0                 # 1.1 netlist with its spare cells, 1.4:1,
                                   # at least 17% below the 1.0 outline
