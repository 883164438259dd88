# ============================================================================
# route.tcl   Global route, antennas, fill and detailed route
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist.tcl

read_db $build_dir/shift_hold/shift_hold.odb
set ::clock_tree_built 1
read_constraints $constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set out $build_dir/route
file mkdir $out

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# An overflow stops the stage with the crowded places written out, for the
# picture that make congestion draws
if {[catch {
    global_route -congestion_report_file $out/congestion.rpt -verbose
} message]} {
    write_def $out/overflow.def
    error "route: global route overflows, see $out/congestion.rpt ($message)"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# Fill cells alone: the decap cells break the kit's rule M1.b
filler_placement $filler_cells
require_supplies route

detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt
require_supplies route

write_db  $out/route.odb
write_def $out/route.def
