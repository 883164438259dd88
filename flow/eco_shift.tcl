# ============================================================================
# eco_shift.tcl   Repair of the last misses in scan shift
# ============================================================================

source flow/settings.tcl

set eco_mode  shift
set eco_input $build_dir/eco_func/eco_func.odb
set eco_sdc   $shift_constraints
source flow/eco.tcl
