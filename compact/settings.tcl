# ============================================================================
# settings.tcl   Settings of the compact derivative (release 2.0)
# ============================================================================

# Sourced by flow/settings.tcl after its own values when FLOW_SETTINGS names
# this file. Only what differs from 1.0 is set here. The figures behind
# each value are derived in doc/specification.rst section 14 and by
# compact/plan.py.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 65% starting utilization of the 1.1 netlist with its spare cells
set core_utilization 0.65

# Macro rows: the Welch and snapshot memories face each other across the
# west of the transform channel, by the front-end column, the FFT banks
# across its east, with the butterfly between them, and the eye banks
# (middle band, pins south) and the fold banks (south row, pins north)
# across the chip-domain channel. The north and south rows start one
# keep-out from the core's west edge; the middle band starts after the
# front-end column, which runs between the fold row and the north row. The
# gap between the two macros of each half of the middle band is the
# passage between the channels.
set west_column      274.0
set band_split       0.41
set macro_plan {
    u_welch_ram    north R0 edge  -
    u_fft_ram1     north R0 east  -
    u_snapshot_ram upper MX west  -
    u_fft_ram0     upper MX east  -
    u_eye_ram0     lower R0 west  -
    u_eye_ram1     lower R0 east  -
    u_fold_ram0    south MX edge  -
    u_fold_ram1    south MX after u_fold_ram0
}

# The packet port stands over the gap between the north row's macros
set north_gap  {u_welch_ram u_fft_ram1}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.66

# The front-end column runs east to the middle band's keep-out and rises
# from the fold row's keep-out
set front_east_macros  {u_snapshot_ram u_eye_ram0}
set front_south_macros {u_fold_ram0}
set front_density      0.60

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# 32 groups of about 161 um2 (1.0% of the synthesized cell area): 24 on a
# grid of six by four over the core and 8 on a ring round the control unit.
# Each group holds these cells, a scan flop and three tie cells.
set spare_groups      32
set spare_grid        {6 4}
set spare_near_groups 8
set spare_near_unit   u_control
set spare_near_radius 60.0
set spare_cells {
    sg13g2_inv_1    2
    sg13g2_nand2_1  2
    sg13g2_nor2_1   2
    sg13g2_a21oi_1  1
    sg13g2_mux2_1   1
    sg13g2_buf_2    1
}
set spare_flop      sg13g2_sdfrbpq_1
set spare_tie_low   sg13g2_tielo
set spare_tie_high  sg13g2_tiehi
set spare_clock     core_clk

# Strip beyond each macro's keep-out on its pin side that spares keep clear
# of, and the length of row that one group takes
set spare_strip 30.0
set spare_span  44.0
