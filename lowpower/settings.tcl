# ============================================================================
# settings.tcl   Settings of the low-power respin (release 2.2)
# ============================================================================

# Sourced by flow/settings.tcl when FLOW_SETTINGS names this file. The
# respin keeps every compact setting and changes only what follows.
source compact/settings.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The 2.0 core, not sized again, so that macros and pins stand where they
# stand in 2.0 and 2.1
set core_size {1822.56 1285.20}

# The pins of the 2.1 abstract, so that a chip top takes 2.2 in its place
set pin_places views/2.1/batten_sqm.lef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

lappend constraints constraints/test_mode.sdc

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spare flops' gate takes its test enable from the test-mode input
set spare_clock_gate     sg13g2_slgcp_1
set spare_gate_test_port test_mode

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The unit gates stand between the trunk and each SRAM wrapper's gate, and
# left one lead under the window in the first layout
set sram_lead_steps 1

# A pin's own buffer takes a tap and size whose lead lies in the window
# before one nearest the aim, and may slow its branch a little more for it
set sram_lead_window_first 1
set branch_slowing         0.12

# The unit gates spread the gated branches further, and the first layouts
# ended 0.02 ns over the skew limit, so early branches are balanced to a
# closer aim
set clock_skew_aim 0.40
