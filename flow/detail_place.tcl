# ============================================================================
# detail_place.tcl   Electrical repair and legal placement
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/netlist.tcl

read_db $build_dir/scan_stitch/scan_stitch.odb
read_constraints $constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The scan enable and the stitched chains get their buffer trees here
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
require_constrained detail_place
require_supplies detail_place

file mkdir $build_dir/detail_place
write_db      $build_dir/detail_place/detail_place.odb
write_def     $build_dir/detail_place/detail_place.def
write_verilog $build_dir/detail_place/$design_top.v

# The proof of function compares this netlist without the scan outputs,
# which the RTL ties low
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$scan_out_port*" [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $build_dir/detail_place/${design_top}_function.v
