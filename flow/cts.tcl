# ============================================================================
# cts.tcl   Clock trees, SRAM clock lead and repair at two corners
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist.tcl

read_db $build_dir/detail_place/detail_place.odb
read_constraints $constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# No limit asks for buffers against crosstalk, which the repair would add
hook_no_noise_repair

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set out   $build_dir/cts
file mkdir $out

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The builder would put the SRAM clock pins on a macro tree of their own.
# They are taken off here and joined to their own gate's branch afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sram_pins [list $inst $pin [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew

set ::clock_tree_built 1
read_constraints $constraints
estimate_parasitics -placement
clock_spread $out/clock_spread_tree.txt

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

proc pin_latency {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 6 $pin
    }
    if {[regexp {\(\w+ \^\) r +(-?[0-9.]+):(-?[0-9.]+)} $text whole early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc is_tree_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set cell [lindex [get_lib_cells [$master getName]] 0]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# The gate's branch: every net below the gate's output through tree cells,
# with the register clock pins at its leaves and the SRAM pins left out
proc branch_of {net} {
    set nets [list $net]
    set sinks {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {![[$inst getMaster] isBlock]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [list $nets $sinks]
}

proc net_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

lassign $sram_clock_lead least_lead most_lead
set aim_lead $sram_clock_aim
set lead_report [open $out/sram_lead.txt w]
puts $lead_report [format "%-40s %-6s %8s %8s %8s %8s" sram pin mean_ns sram_ns lead_ns fast_ns]

proc mean_latency {sinks corner} {
    set latencies {}
    foreach sink $sinks {
        set latency [pin_latency $sink $corner]
        if {$latency ne ""} {
            lappend latencies $latency
        }
    }
    if {![llength $latencies]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Each SRAM clock pin gets a buffer of its own on its gate's output. Where
# the gate's branch is too shallow for the lead, buffers are put between the
# gate and its registers, which delays them alone. A weak gate output slows
# its whole branch under even a small load, which would pass for lead, so
# these buffers also take that load off the gate.
foreach entry $sram_pins {
    lassign $entry inst pin net_name
    dict lappend pins_of_gate $net_name [list $inst $pin]
}

dict for {net_name pins} $pins_of_gate {
    set gate_net [$block findNet $net_name]
    set sram_buffers {}

    # The buffers stand beside the gate, whose weak output would otherwise
    # drive the long wires to the SRAM clock pins and slow its whole branch
    lassign [[driver_of $gate_net] getAvgXY] found x y
    foreach entry $pins {
        lassign $entry inst pin
        set pin_name "[$inst getName]/$pin"
        set name [plain_name [$inst getName]]_${pin}_lead
        [$inst findITerm $pin] connect $gate_net
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $pin_name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name $name]
        lappend sram_buffers [get_full_name $buffer]
    }
    lassign [branch_of $gate_net] nets sinks
    if {[mean_latency $sinks slow] eq ""} {
        error "cts: no registers below $net_name"
    }

    for {set step 0} {$step < 3} {incr step} {
        estimate_parasitics -placement
        set mean [mean_latency $sinks slow]
        if {$mean eq ""} {
            error "cts: no clock arrival at the [llength $sinks] sinks below $net_name, first [lrange $sinks 0 2], nets [llength $nets]"
        }
        set lead 1e9
        foreach entry $pins {
            lassign $entry inst pin
            set arrival [pin_latency "[$inst getName]/$pin" slow]
            if {$arrival eq ""} {
                error "cts: no clock arrival at [$inst getName]/$pin"
            }
            set lead [expr {min($lead, $mean - $arrival)}]
        }
        if {$lead >= $sram_clock_aim} {
            break
        }
        set register_side {}
        foreach iterm [$gate_net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $sram_buffers} {
                lappend register_side "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        set name [plain_name $net_name]_delay_$step
        insert_buffer -buffer_cell $branch_delay_buffer -load_pins $register_side \
            -buffer_name $name -net_name $name
        lassign [branch_of $gate_net] nets sinks
    }

    # The level and size of each pin's own buffer that bring its lead
    # nearest the aim are kept, as long as they slow the branch by no more
    # than a trace; a lead that is still too large is taken up by buffers
    estimate_parasitics -placement
    set tree_mean [mean_latency $sinks slow]
    foreach entry $pins buffer_name $sram_buffers {
        lassign $entry inst pin
        set pin_name "[$inst getName]/$pin"
        set buffer_inst [$block findInst $buffer_name]
        set input [$buffer_inst findITerm A]
        set best [list [$input getNet] [[$buffer_inst getMaster] getName]]
        set best_gap 1e9
        foreach net $nets {
            if {[[[driver_of $net] getInst] getName] in $sram_buffers} {
                continue
            }
            if {[net_load_count $net] >= $cts_cluster_size && $net ne [$input getNet]} {
                continue
            }
            $input disconnect
            $input connect $net
            foreach size $sram_clock_buffer_sizes {
                $buffer_inst swapMaster [[ord::get_db] findMaster $size]
                estimate_parasitics -placement
                set arrival [pin_latency $pin_name slow]
                set mean [mean_latency $sinks slow]
                set gap [expr {abs($mean - $arrival - $sram_clock_aim)}]
                # Where the settings ask, a lead outside the window loses to
                # every lead inside it
                if {$sram_lead_window_first && ($mean - $arrival < $least_lead + $sram_lead_step_margin
                                               || $mean - $arrival > $most_lead - $sram_lead_step_margin)} {
                    set gap [expr {$gap + 1.0}]
                }
                if {$arrival ne "" && $mean - $tree_mean < $branch_slowing && $gap < $best_gap} {
                    set best [list $net $size]
                    set best_gap $gap
                }
            }
        }
        $input disconnect
        $input connect [lindex $best 0]
        $buffer_inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        estimate_parasitics -placement
        set mean [mean_latency $sinks slow]
        set arrival [pin_latency $pin_name slow]
        for {set step 0} {$step < 4 && $mean - $arrival > $most_lead} {incr step} {
            insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $pin_name] \
                -buffer_name [plain_name [$inst getName]]_${pin}_trim -net_name [plain_name [$inst getName]]_${pin}_trim
            estimate_parasitics -placement
            set arrival [pin_latency $pin_name slow]
        }
    }

    # A lead still short of the aim takes more delay on the register side,
    # where the settings allow further steps. Each step delays the loads of
    # the net that feeds the shortest pin's own buffer, so that the pin keeps
    # its arrival, and only while the longest lead has room for it.
    for {set step 0} {$step < $sram_lead_steps} {incr step} {
        estimate_parasitics -placement
        set mean [mean_latency $sinks slow]
        set shortest 1e9
        set longest -1e9
        foreach entry $pins buffer_name $sram_buffers {
            lassign $entry inst pin
            set lead [expr {$mean - [pin_latency "[$inst getName]/$pin" slow]}]
            if {$lead < $shortest} {
                set shortest $lead
                set tap [[[$block findInst $buffer_name] findITerm A] getNet]
            }
            set longest [expr {max($longest, $lead)}]
        }
        if {$shortest >= $sram_lead_step_below || $longest + $sram_lead_step_room > $most_lead} {
            break
        }
        set register_side {}
        foreach iterm [$tap getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $sram_buffers} {
                lappend register_side "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {![llength $register_side]} {
            break
        }
        set name [plain_name [$tap getName]]_register_delay_$step
        set delay_buffer [get_full_name [insert_buffer -buffer_cell $branch_delay_buffer -load_pins $register_side \
            -buffer_name $name -net_name $name]]
        lassign [branch_of $gate_net] nets sinks
        estimate_parasitics -placement

        # The step buffer takes the size that brings the shortest lead nearest
        # the aim with the longest still in the window, and is undone when no
        # size does
        set step_inst [$block findInst $delay_buffer]
        set best_size ""
        set best_gap 1e9
        foreach size $sram_clock_buffer_sizes {
            $step_inst swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set mean [mean_latency $sinks slow]
            set shortest 1e9
            set longest -1e9
            foreach entry $pins {
                lassign $entry inst pin
                set lead [expr {$mean - [pin_latency "[$inst getName]/$pin" slow]}]
                set shortest [expr {min($shortest, $lead)}]
                set longest [expr {max($longest, $lead)}]
            }
            if {$longest <= $most_lead - $sram_lead_step_margin && abs($shortest - $sram_clock_aim) < $best_gap} {
                set best_size $size
                set best_gap [expr {abs($shortest - $sram_clock_aim)}]
            }
        }
        if {$best_size ne ""} {
            $step_inst swapMaster [[ord::get_db] findMaster $best_size]
            estimate_parasitics -placement
            continue
        }
        set buffer [$block findInst $delay_buffer]
        set delayed [[$buffer findITerm X] getNet]
        foreach iterm [$delayed getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $tap
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed
        lassign [branch_of $gate_net] nets sinks
        estimate_parasitics -placement
        puts [format "cts: lead step below %s undone, longest lead %.3f ns" $net_name $longest]
        break
    }

    set mean      [mean_latency $sinks slow]
    set fast_mean [mean_latency $sinks fast]
    foreach entry $pins {
        lassign $entry inst pin
        set arrival [pin_latency "[$inst getName]/$pin" slow]
        set fast_lead [expr {$fast_mean - [pin_latency "[$inst getName]/$pin" fast]}]
        puts $lead_report [format "%-40s %-6s %8.3f %8.3f %8.3f %8.3f" \
            [plain_name [$inst getName]] $pin $mean $arrival [expr {$mean - $arrival}] $fast_lead]
    }
}
close $lead_report

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The skew limit counts the SRAM clock pins too, and the builder balances the
# gated branches only coarsely. A branch whose SRAM pins arrive earlier than
# the latest register less the aim is delayed as a whole, ahead of its gate,
# so that its SRAM lead stays as it is.
estimate_parasitics -placement
set latest 0.0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
        continue
    }
    set latency [pin_latency [get_full_name $pin] slow]
    if {$latency ne "" && $latency > $latest} {
        set latest $latency
    }
}

set balance_report [open $out/branch_balance.txt w]
puts $balance_report [format "%-24s %8s %8s %6s" gate latest_ns sram_ns steps]
dict for {net_name pins} $pins_of_gate {
    set gate [[driver_of [$block findNet $net_name]] getInst]
    set gate_name [$gate getName]
    for {set step 0} {$step <= $branch_balance_steps} {incr step} {
        estimate_parasitics -placement
        set earliest 1e9
        foreach entry $pins {
            lassign $entry inst pin
            set earliest [expr {min($earliest, [pin_latency "[$inst getName]/$pin" slow])}]
        }
        if {$latest - $earliest <= $clock_skew_aim || $step == $branch_balance_steps} {
            break
        }
        set name [plain_name $gate_name]_balance_$step
        insert_buffer -buffer_cell $branch_balance_buffer -load_pins [list "$gate_name/CLK"] \
            -buffer_name $name -net_name $name
    }
    puts $balance_report [format "%-24s %8.3f %8.3f %6d" [plain_name $gate_name] $latest $earliest $step]
}
close $balance_report
clock_spread $out/clock_spread_lead.txt

# Port budgets follow the tree, so the constraints are read once more
read_constraints $constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

report_clock_skew -setup
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner [dict keys $corner_views] {
    report_clock_skew -setup -corner $corner
    report_clock_latency -corner $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
clock_spread $out/clock_spread.txt

set enable_net [[$block findBTerm $scan_enable] getNet]
if {[net_load_count $enable_net] > $cts_cluster_size} {
    error "cts: $scan_enable drives [net_load_count $enable_net] loads with no buffer tree"
}
puts "cts: $scan_enable drives [net_load_count $enable_net] loads at its port"

require_constrained cts
require_supplies cts

write_db  $out/cts.odb
write_def $out/cts.def
