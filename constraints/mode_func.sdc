# ============================================================================
# mode_func.sdc   Test inputs held for function mode
# ============================================================================

# Function mode: test logic is idle, resets are functional.
set_case_analysis 0 [get_ports test_mode]

# Function mode: no chain shifts and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
