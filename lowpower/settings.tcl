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
# Spare cells
# ----------------------------------------------------------------------------

set spare_clock_gate sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The unit gates stand between the trunk and each SRAM wrapper's gate, and
# left one lead under the window in the first layout
set sram_lead_steps 1
