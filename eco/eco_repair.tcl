# ============================================================================
# eco_repair.tcl   Repair of the ECO's own cells on the routed design
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist.tcl

# The function-mode round reads the routed design, and the shift-mode round
# its result
set eco_mode $::env(ECO_MODE)
if {$eco_mode eq "func"} {
    set eco_input $build_dir/route/route.odb
    set eco_sdc   $constraints
} else {
    set eco_input $build_dir/eco_func/eco_func.odb
    set eco_sdc   $shift_constraints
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

proc limit_misses {} {
    with_output_to_variable limits {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    return [regexp -all -line {\(VIOLATED\)} $limits]
}

extract_parasitics -for_timing -ext_model_file $rc_rules
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
set misses      [limit_misses]
puts [format "eco_repair: %s mode, setup %.3f ns, hold %.3f ns, %d limit misses" $eco_mode $setup_slack $hold_slack $misses]

# ----------------------------------------------------------------------------
# Repair confined to the new cells and the nets that they touch
# ----------------------------------------------------------------------------

# Every 1.0 cell and every net that the edits left alone is held, so that
# the repair can size and buffer only the ECO's own logic. The hold margin
# is zero because padding hold elsewhere is not part of this change.
if {$setup_slack < 0 || $hold_slack < 0 || $misses > 0} {
    set block [ord::get_db_block]
    set handle [open $::env(ECO_NEW_CELLS)]
    set new_cells {}
    foreach name [split [string trim [read $handle]] "\n"] {
        dict set new_cells $name 1
    }
    close $handle
    source $::env(ECO_NETS)
    set free_nets {}
    foreach name $eco_touched_nets {
        dict set free_nets $name 1
    }
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_cells [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set free_nets [[$iterm getNet] getName] 1
                }
            }
        } elseif {![string match FILLER* [$inst getName]]} {
            lappend held_cells [$inst getName]
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $free_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
            lappend held_nets [$net getName]
        }
    }
    set_dont_touch [get_cells $held_cells]
    set_dont_touch [get_nets $held_nets]

    remove_fillers
    hook_repair_routed 3 0.0 0.0 $rc_rules
    unset_dont_touch [get_cells $held_cells]
    unset_dont_touch [get_nets $held_nets]
    filler_placement $filler_cells
    detailed_route -output_drc $out/drc.rpt -verbose 1
    require_supplies eco_repair
    set antenna_faults [check_antennas -report_file $out/antenna.txt]
    if {$antenna_faults > 0} {
        error "eco_repair: $antenna_faults antenna violations"
    }
    extract_parasitics -for_timing -ext_model_file $rc_rules
    puts [format "eco_repair: after repair setup %.3f ns, hold %.3f ns, %d limit misses" \
        [worst_slack max] [worst_slack min] [limit_misses]]
}

write_db $out/eco_$eco_mode.odb
