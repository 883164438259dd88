# ============================================================================
# mode_shift.sdc   Test inputs held for scan shift
# ============================================================================

# Shift mode: internal resets are held off and SRAM enables are forced low.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
