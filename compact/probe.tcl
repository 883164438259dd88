# ============================================================================
# probe.tcl   Global route of a placed layout, for comparing floorplans
# ============================================================================

# Reads the legal placement of the build in FLOW_BUILD, routes it globally
# with the route stage's layers and adjustments, and reports the overflow
# and the slow-corner slack on the global routes. It changes no database
# and starts no detailed route. The congestion report goes beside the
# placement, for make congestion-probe.

source flow/settings.tcl
source flow/libraries.tcl
source flow/netlist.tcl

read_db $build_dir/detail_place/detail_place.odb
read_constraints $constraints
source $platform_dir/setRC.tcl

set out $build_dir/probe
file mkdir $out

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set overflowed [catch {
    global_route -congestion_report_file $out/congestion.rpt -verbose
} message]
if {$overflowed} {
    puts "probe: global route overflows ($message)"
    write_def $out/overflow.def
} else {
    puts "probe: global route without overflow"
    estimate_parasitics -global_routing
    puts "probe: slack on global routes, slow corner, ideal clocks:"
    report_worst_slack -max -digits 3
}
