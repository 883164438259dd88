# ============================================================================
# place.tcl   Port buffers, tie cells and timing-driven global placement
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/netlist.tcl

read_db $build_dir/pdn/pdn.odb
read_constraints $constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Netlist preparation
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Later repairs would take out a port buffer that does not pay for itself
# in time, but every switching port must keep one
set_opt_config -keep_port_buffers 1
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
require_supplies place

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -virtual_cts -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max

file mkdir $build_dir/place
write_db $build_dir/place/place.odb

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

# Scan data pins wait for stitching and have no net yet
require_constrained place
