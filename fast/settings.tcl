# ============================================================================
# settings.tcl   Settings of the 135 MHz grade (release 2.3)
# ============================================================================

# Sourced by flow/settings.tcl when FLOW_SETTINGS names this file. The grade
# keeps every setting of the low-power respin (release 2.2), its outline,
# pins, gates and clock tree among them, and changes only what follows.
source lowpower/settings.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The grade's own clock file (7.407 ns, crossings bounded at 7.0 ns) and
# port file (resets bounded at 7.0 ns), and the 135 MHz test top of the
# views' read-in check. The shared files stay as the 120 MHz releases read
# them.
set func_clocks     constraints/clocks_func_fast.sdc
set func_ports      constraints/ports_fast.sdc
set handoff_top_sdc scripts/handoff_top_fast.sdc

set constraints [list $func_clocks $func_ports constraints/test_mode.sdc]
set shift_constraints [list constraints/mode_shift.sdc constraints/clocks_shift.sdc $func_ports]
