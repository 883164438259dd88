# ============================================================================
# settings.tcl   Settings of the long-code derivative (release 3.0)
# ============================================================================

# Sourced by flow/settings.tcl when FLOW_SETTINGS names this file. The
# derivative keeps 2.2's flow (clock gates, the spare flops' gate, the SRAM
# lead steps and the 32 spare groups) and takes an outline and floorplan of
# its own. The figures behind each value are derived by long/plan.py.
source lowpower/settings.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 65% starting utilization of the version 4 netlist with its spare cells,
# and pins placed anew on their edges
set core_utilization 0.65
set die_aspect       1.4
set core_size        {}
set pin_places       {}

lappend macro_cells RM_IHPSG13_1P_1024x64_c2_bm_bist

# The FFT banks (137 um high) stand side by side in the middle band, pins
# north, so that the four rows take 884 um of the core's height in place of
# 939. The Welch and snapshot memories face them from the north row, with
# the packet port over the gap between the two, and the eye and fold banks
# face each other across the chip-domain channel. In the chosen arrangement
# F the fold row starts after the front-end column, which then runs from
# the core's south edge to the north row. Trial E starts the fold row at the
# core's west edge and leaves its rows free at the fold row's east end, and
# trial D keeps 2.0's rows.
set arrangement [expr {[info exists ::env(LONG_ARRANGEMENT)] && $::env(LONG_ARRANGEMENT) ne "" ?
                       $::env(LONG_ARRANGEMENT) : "F"}]

set west_column 274.0
set band_split  0.35
set north_gap   {u_snapshot_ram u_welch_ram}
set macro_plan {
    u_snapshot_ram north R0 edge  -
    u_welch_ram    north R0 east  -
    u_fft_ram0     upper MX west  -
    u_fft_ram1     upper MX east  -
    u_eye_ram0     lower R0 west  -
    u_eye_ram1     lower R0 east  -
    u_fold_ram0    south MX west  -
    u_fold_ram1    south MX after u_fold_ram0
}

switch $arrangement {
    E {
        set macro_plan [string map {"u_fold_ram0    south MX west" "u_fold_ram0    south MX edge"} $macro_plan]
    }
    D {
        set band_split 0.41
        set north_gap  {u_welch_ram u_fft_ram1}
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
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The front-end column runs east to the keep-outs of the band's west
# macros, and rises from the core's south edge (F) or from the fold row's
# keep-out (E and D)
set front_east_macros  [expr {$arrangement eq "D" ? {u_snapshot_ram u_eye_ram0} : {u_fft_ram0 u_eye_ram0}}]
set front_south_macros [expr {$arrangement eq "F" ? {} : {u_fold_ram0}}]

# Each SRAM wrapper's gate stands by its macro's clock pins, so that the
# lead is made on one short branch (in 2.3 the gate of u_fft_ram0 stood
# 538 um from its clock pin and the skew reached its limit)
set sram_gate_reach 100.0

# The fold banks' read access is 7.27 ns at the slow corner, so their read
# registers stand at the output pins. Left to the timing-driven placement,
# five of them in trial E ended far from their pins behind buffers
# (run 033).
set sram_read_registers {u_fold_ram0 u_fold_ram1}
