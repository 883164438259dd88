# ============================================================================
# clocks_shift.sdc   Scan-shift clocks from the tester
# ============================================================================

# Both clocks come from the tester at 25 MHz in phase, so they are timed
# together and the chains cross between them through lockup latches.

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# fabric_clk
# ----------------------------------------------------------------------------

create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]
