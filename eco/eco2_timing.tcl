# ============================================================================
# eco2_timing.tcl   Timing of the metal-only change in both modes
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist.tcl

# A metal-only change adds no repair cell, so a miss here stops the flow
# and is mended in the change list: another spare buffer, or another spare.
# The function-mode round reads the routed design, and the shift-mode round
# its result.
set eco_mode $::env(ECO_MODE)
if {$eco_mode eq "func"} {
    read_db $build_dir/route/route.odb
    set eco_sdc $constraints
} else {
    read_db $build_dir/eco_func/eco_func.odb
    set eco_sdc $shift_constraints
}
set ::clock_tree_built 1
read_constraints $eco_sdc
source $platform_dir/setRC.tcl

set out $build_dir/eco_$eco_mode
file mkdir $out

proc worst_slack {delay} {
    with_output_to_variable text {
        report_worst_slack -$delay -digits 3
    }
    return [lindex $text end]
}

proc limit_misses {} {
    with_output_to_variable limits {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    return [regexp -all -line {\(VIOLATED\)} $limits]
}

extract_parasitics -for_timing -ext_model_file $rc_rules

set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
set limits      [limit_misses]
puts [format "eco2_timing: %s mode, setup %.3f ns, hold %.3f ns, %d limit misses" $eco_mode $setup_slack $hold_slack $limits]
if {$setup_slack < 0 || $hold_slack < 0 || $limits > 0} {
    error "eco2_timing: the routed change misses timing in $eco_mode mode"
}

write_db $out/eco_$eco_mode.odb
