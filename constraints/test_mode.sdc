# ============================================================================
# test_mode.sdc   Test-mode input of the 2.2 layout
# ============================================================================

source /opt/signoff/sdc.tcl

set core_reference [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# The input holds still in every mode, and sign-off holds it by case
# analysis in both. The 2.2 layout flow, which times without the modes,
# reads this file: the input is the enable of the spare flops' clock gate,
# whose enable check needs a budget, so it is timed as a static port like
# the scan enable, and its hold paths into the reset bypass are dropped, as
# those of the resets are.
set_input_delay {*}$core_reference -max 0.0 [get_ports test_mode]
set_input_delay {*}$core_reference -min 0.0 [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
