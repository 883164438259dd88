# ============================================================================
# eco.tcl   Repair of the last misses on the routed design
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist.tcl

# The function-mode round reads the routed design; eco_shift.tcl runs the
# same round in shift mode on its result
if {![info exists eco_mode]} {
    set eco_mode  func
    set eco_input $build_dir/route/route.odb
    set eco_sdc   $constraints
}
read_db $eco_input
set ::clock_tree_built 1
read_constraints $eco_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set out $build_dir/eco_$eco_mode
file mkdir $out

# ----------------------------------------------------------------------------
# Misses on extracted wires
# ----------------------------------------------------------------------------

proc worst_slack {delay} {
    with_output_to_variable text {
        report_worst_slack -$delay -digits 3
    }
    return [lindex $text end]
}

extract_parasitics -for_timing -ext_model_file $rc_rules
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set limit_misses [regexp -all -line {\(VIOLATED\)} $limits]
puts [format "eco: %s mode, setup %.3f ns, hold %.3f ns, %d limit misses" $eco_mode $setup_slack $hold_slack $limit_misses]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# A clean route passes through unchanged; otherwise each round repairs on
# extracted wires, routes the touched nets again and extracts anew
if {$setup_slack < 0 || $hold_slack < 0 || $limit_misses > 0} {
    remove_fillers
    hook_repair_routed 3 0.0 0.05 $rc_rules
    filler_placement $filler_cells
    detailed_route -output_drc $out/drc.rpt -verbose 1
    require_supplies eco
    check_antennas -report_file $out/antenna.txt
    extract_parasitics -for_timing -ext_model_file $rc_rules
    puts [format "eco: after repair setup %.3f ns, hold %.3f ns" [worst_slack max] [worst_slack min]]
}

write_db $out/eco_$eco_mode.odb
