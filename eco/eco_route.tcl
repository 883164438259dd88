# ============================================================================
# eco_route.tcl   Detailed route of the touched nets and antennas
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist.tcl

read_db $build_dir/eco_place/eco_place.odb
set ::clock_tree_built 1
read_constraints $constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow's repair and final stages read the routed design from here
set out $build_dir/route
file mkdir $out

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Nets that kept their wires are left as they are unless a new wire must
# pass where they run
detailed_route -output_drc $out/drc.rpt -verbose 1
require_supplies eco_route

set antenna_faults [check_antennas -report_file $out/antenna.rpt]
if {$antenna_faults > 0} {
    error "eco_route: $antenna_faults antenna violations after the detailed route"
}

write_db  $out/route.odb
write_def $out/route.def
