# ============================================================================
# arrangement_b.tcl   Trial arrangement B of the compact floorplan
# ============================================================================

# The compact settings with the transform channel mirrored: the FFT banks
# face each other in its west, by the front-end column, and the Welch and
# snapshot memories in its east. Compared with the chosen arrangement in
# runs/017; run with FLOW_SETTINGS=compact/arrangement_b.tcl.

source compact/settings.tcl

set macro_plan {
    u_fft_ram1     north R0 edge  -
    u_welch_ram    north R0 east  -
    u_fft_ram0     upper MX west  -
    u_snapshot_ram upper MX east  -
    u_eye_ram0     lower R0 west  -
    u_eye_ram1     lower R0 east  -
    u_fold_ram0    south MX edge  -
    u_fold_ram1    south MX after u_fold_ram0
}
set north_gap         {u_fft_ram1 u_welch_ram}
set front_east_macros {u_fft_ram0 u_eye_ram0}
