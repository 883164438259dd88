# ============================================================================
# shift_hold.tcl   Hold repair in scan shift at two corners
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist.tcl

# In shift mode both clocks come from the tester in phase, so every path
# between the two trees is timed for hold. The function-mode constraints
# drop these paths, hence a session of its own with the shift constraints.
read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
read_constraints $shift_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_tns -min
require_supplies shift_hold

file mkdir $build_dir/shift_hold
write_db $build_dir/shift_hold/shift_hold.odb
