# ============================================================================
# eco_route.tcl   Routed ECO database from the spliced DEF
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist.tcl

# The patched DEF with the new wiring of the touched nets, and of any free
# neighbour that the router moved, spliced in from the held route
read_def $::env(ECO_SPLICED_DEF)
set ::clock_tree_built 1
read_constraints $constraints
source $platform_dir/setRC.tcl

# The flow's repair and final stages read the routed design from here
set out $build_dir/route
file mkdir $out

# ----------------------------------------------------------------------------
# Checks of the spliced layout
# ----------------------------------------------------------------------------

check_placement -verbose
require_supplies eco_route

set antenna_faults [check_antennas -report_file $out/antenna.rpt]
if {$antenna_faults > 0} {
    error "eco_route: $antenna_faults antenna violations after the route"
}

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "eco_route: $unrouted nets have no wires"
}

write_db  $out/route.odb
write_def $out/route.def
