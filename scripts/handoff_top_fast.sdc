# ============================================================================
# handoff_top_fast.sdc   Test top of two blocks, function mode, 135 MHz
# ============================================================================

# The read-in check of the 135 MHz grade's views (release 2.3) reads this
# file in place of handoff_top.sdc. It differs from that file only in the
# core period; scripts/compare_constraints.py holds it to that.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 7.407 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

# The timing view carries the block's own clock tree, which counts only
# with propagated clocks
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test inputs held for function mode
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_rst_n fabric_rst_n test_mode scan_en}]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets of each block
# ----------------------------------------------------------------------------

# The block's budgets count from its clock arrival at the reference pin of
# its own constraints, so a top that times from its clock ports adds that
# arrival: the early one to every input delay and to the latest output
# requirement, the late one to the earliest output requirement.
lassign [dict get $reference core_clk]   core_early   core_late
lassign [dict get $reference fabric_clk] fabric_early fabric_late

foreach antenna $antennas {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" "${antenna}_*"]
    set packet_outputs [get_ports "${antenna}_s_axis_tready ${antenna}_m_axis_tdata* ${antenna}_m_axis_tvalid ${antenna}_m_axis_tlast"]
    set_load 0.050 $packet_outputs

    # Sample bus
    set sample_inputs [get_ports "${antenna}_smp_*"]
    set_input_delay -clock core_clk -max [expr {3.3 + $core_early}] $sample_inputs
    set_input_delay -clock core_clk -min [expr {0.0 + $core_early}] $sample_inputs

    # Packet port
    set packet_inputs [get_ports "${antenna}_s_axis_tdata* ${antenna}_s_axis_tvalid ${antenna}_s_axis_tlast ${antenna}_m_axis_tready"]
    set_input_delay  -clock fabric_clk -max [expr {5.0 + $fabric_early}]  $packet_inputs
    set_input_delay  -clock fabric_clk -min [expr {0.0 + $fabric_early}] $packet_inputs
    set_output_delay -clock fabric_clk -max [expr {5.0 - $fabric_early}] $packet_outputs
    set_output_delay -clock fabric_clk -min [expr {0.0 - $fabric_late}]  $packet_outputs

    # Test port
    set_input_delay  -clock core_clk -max [expr {5.0 + $core_early}]  [get_ports "${antenna}_scan_in*"]
    set_input_delay  -clock core_clk -min [expr {0.0 + $core_early}] [get_ports "${antenna}_scan_in*"]
    set_output_delay -clock core_clk -max [expr {5.0 - $core_early}] [get_ports "${antenna}_scan_out*"]
    set_output_delay -clock core_clk -min [expr {0.0 - $core_late}]  [get_ports "${antenna}_scan_out*"]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is timed against its own clock here, unlike in the block, so
# that the recovery and removal arcs of the timing view are used.
set_input_delay -clock core_clk   0.0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0.0 [get_ports fabric_rst_n]
