# ============================================================================
# settings.tcl   Layout flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design_top   batten_sqm
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The layout tool's own commands stand behind the procedures of its hooks
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib     $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_cells {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set macro_corner slow_1p08V_125C

set constraints {
    constraints/clocks_func.sdc
    constraints/ports.sdc
}
set shift_constraints {
    constraints/mode_shift.sdc
    constraints/clocks_shift.sdc
    constraints/ports.sdc
}

# The function-mode clock file and port file on their own, which the checks
# and the hand-off views read beside the mode files, and the test top of the
# views' read-in check
set func_clocks     constraints/clocks_func.sdc
set func_ports      constraints/ports.sdc
set handoff_top_sdc scripts/handoff_top.sdc

set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_antennanp
    sg13g2_ebufn_*
    sg13g2_einvn_*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization 0.53
set die_aspect       1.4

# A fixed core width and height (um) in place of the utilization, for a
# layout that keeps an earlier outline
set core_size        {}
set core_margin      20.0
set site_name        CoreSite

# Routing tracks follow the cell grid: 0.48 um across and 0.42 um along rows
set track_pitch_x    0.48
set track_pitch_y    0.42

# Macro keep-out on every side, and the west column of the front end
set macro_halo       20.0
set west_column      240.0
set band_gap         10.0

# Share of the free height between the macro rows that lies south of the
# middle band: a half makes both channels equally high
set band_split       0.5

# Macro rows: instance, row, orientation, and how its x is found (the west
# column, flush east, after a neighbour with two halos between, or in line
# with a macro of another row); "edge" puts a macro one keep-out from the
# core's west edge
set macro_plan {
    u_fft_ram1     north R0 west  -
    u_welch_ram    north R0 east  -
    u_fft_ram0     upper MX west  -
    u_snapshot_ram upper MX align u_welch_ram
    u_fold_ram0    lower R0 west  -
    u_fold_ram1    lower R0 after u_fold_ram0
    u_eye_ram0     south MX west  -
    u_eye_ram1     south MX after u_eye_ram0
}

# Pins by edge, with the packet port under the gap in the north row
set west_pins  {core_clk core_rst_n smp_valid smp_i0* smp_q0* smp_i1* smp_q1*}
set north_pins {fabric_clk fabric_rst_n s_axis_* m_axis_*}
set east_pins  {test_mode scan_en scan_in* scan_out*}
set north_gap  {u_fft_ram1 u_welch_ram}
set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2

# A LEF whose pin shapes the layout takes over in place of placing its pins
# anew (none)
set pin_places           {}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width      0.44
set strap_layer     TopMetal1
set strap_width     2.2
set strap_pitch     75.6
set strap_offset    13.6

# Level straps over the SRAMs cross their upright Metal4 supply pins
set macro_layer     Metal5
set macro_width     2.0
set macro_pitch     20.0
set macro_offset    10.0
set macro_grid_halo 1.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers    Metal2-Metal5
set clock_layers     Metal2-Metal5
set top_signal_layer Metal5
set place_density    0.60
set layer_adjustment 0.30
set port_buffer      sg13g2_buf_4

# Units of the front end, placed in the south of the west column during
# global placement, in a region that they fill to this density
set front_end_units  {u_input u_wipeoff u_code_nco}
set front_density    0.50

# Macros whose keep-outs bound the front-end column on the east (every
# macro when the list is empty) and on the south (none: the core's south
# edge)
set front_east_macros  {}
set front_south_macros {}

# Distance in um within which each SRAM wrapper's clock gate is placed
# beside its macro's clock pins and held by the floorplan check (none: the
# gates are placed freely and their distances only reported)
set sram_gate_reach {}

# Macros whose read registers are placed at their output pins, with no
# cell ahead of them, as the floorplan check holds (none)
set sram_read_registers {}

# Spare cells made after global placement: groups of cells, and where they
# go (none here)
set spare_groups 0

# A clock gate of this cell, with its enable tied low, that stops the spare
# flops until a metal-only change ties it high (none: the flops take the
# clock port's net)
set spare_clock_gate {}
set spare_gate_test_port test_mode

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains     8
set scan_enable     scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out
set scan_out_gate   sg13g2_and2_1
set scan_stripe     20.0
set scan_tail       16
set lockup_cell     sg13g2_dllrq_1
set tie_high_cell   sg13g2_tiehi
set clock_gate_cell sg13g2_slgcp_1
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Modules whose first register stage must never end a chain
set synchronizer_modules {
    sqm_sync       stage[0]
    sqm_reset_sync first
}

# ----------------------------------------------------------------------------
# Corners after the clock tree
# ----------------------------------------------------------------------------

# Corner, cell view and SRAM view; the SRAMs are characterized at -55 C
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set rc_rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The cells' fanout limit of 8 holds on clock nets too
set cts_cluster_size        8
set cts_max_skew            0.12
set cts_buffers             {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Each SRAM clock pin leads its own wrapper registers by 0.3 to 0.5 ns at the
# slow corner. The aim sits low in that range because the lead counts into
# the 0.6-ns skew of core_clk.
set sram_clock_lead         {0.30 0.50}
set sram_clock_aim          0.34
# A pin buffer's tap and size chosen first by a lead inside the window
# (off: nearest the aim alone), and further delay steps on the register
# side for a lead still short once the pin buffers are chosen (none)
set sram_lead_window_first  0
set sram_lead_steps         0
set sram_lead_step_below    0.32
set sram_lead_step_room     0.15
set sram_lead_step_margin   0.03
set sram_clock_pins         {A_CLK B_CLK}
set sram_clock_buffer       sg13g2_buf_4
set sram_clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set branch_delay_buffer     sg13g2_buf_8
set branch_balance_buffer   sg13g2_buf_2
set branch_balance_steps    4
set clock_skew_aim          0.47
set branch_slowing          0.02

set setup_margin            0.05
set hold_margin             0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set antenna_cell     sg13g2_antennanp
set antenna_margin   30
set filler_cells     {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The SRAM layouts name bit-cell kit cells that carry no shapes of their own
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

# Corners of the hand-off timing views: cell view and SRAM view
set handoff_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# ----------------------------------------------------------------------------
# Settings of a derivative
# ----------------------------------------------------------------------------

# A derivative's settings file, named by FLOW_SETTINGS, sets its own values
# in place of these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
