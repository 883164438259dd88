# ============================================================================
# ports_fast.sdc   Port budgets, drivers, loads and derates, 135 MHz grade
# ============================================================================

# The 135 MHz grade (release 2.3) reads this file in place of ports.sdc,
# which the 120 MHz releases keep. It differs from that file only in the
# bound on the reset inputs, which stays below the shorter core period;
# scripts/compare_constraints.py holds it to that.

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set packet_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_load 0.050 $packet_outputs

# ----------------------------------------------------------------------------
# Budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference   [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fabric_clk]

# Sample bus, west edge
set sample_inputs [get_ports {smp_valid smp_i0* smp_q0* smp_i1* smp_q1*}]
set_input_delay {*}$core_reference -max 3.3 $sample_inputs
set_input_delay {*}$core_reference -min 0.0 $sample_inputs

# Packet port, north edge
set packet_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay  {*}$fabric_reference -max 5.0 $packet_inputs
set_input_delay  {*}$fabric_reference -min 0.0 $packet_inputs
set_output_delay {*}$fabric_reference -max 5.0 $packet_outputs
set_output_delay {*}$fabric_reference -min 0.0 $packet_outputs

# Test port, east edge, timed against the core clock like the tester
set scan_inputs  [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay  {*}$core_reference -max 5.0 $scan_inputs
set_input_delay  {*}$core_reference -min 0.0 $scan_inputs
set_output_delay {*}$core_reference -max 5.0 $scan_outputs
set_output_delay {*}$core_reference -min 0.0 $scan_outputs

# The scan enable settles a whole test cycle before capture. It is timed
# from the clock edge only so that the layout builds and repairs its tree.
set_input_delay {*}$core_reference -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and enter through synchronizers, so the wire
# to each is bounded instead of timed against a clock.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]

# An asynchronous input has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
