# ============================================================================
# clocks_func_fast.sdc   Function-mode clocks and their crossings, 135 MHz grade
# ============================================================================

# The 135 MHz grade (release 2.3) reads this file in place of
# clocks_func.sdc, which the 120 MHz releases keep. It differs from that file
# in the core period and in the two crossing bounds, which stay below the
# shorter period; scripts/compare_constraints.py holds it to that.

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 7.407 [get_ports core_clk]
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
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The same bound for fabric-to-core paths.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Hold between asynchronous clocks has no meaning, core to fabric.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Hold between asynchronous clocks has no meaning, fabric to core.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
