# ============================================================================
# clocks_func.sdc   Function-mode clocks and their crossings
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# fabric_clk
# ----------------------------------------------------------------------------

create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every core-to-fabric path ends in a synchronizer
# or reads a FIFO word that one qualifies, so its wire is bounded instead.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The same bound for fabric-to-core paths.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Hold between asynchronous clocks has no meaning, core to fabric.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Hold between asynchronous clocks has no meaning, fabric to core.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
