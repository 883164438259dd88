# ============================================================================
# handoff_check.tcl   Read-in of the hand-off views, block or top
# ============================================================================

source flow/settings.tcl
source flow/netlist.tcl

set views  $::env(HANDOFF_VIEWS)
set part   $::env(CHECK_PART)
set corner $::env(CHECK_CORNER)
set result $::env(CHECK_RESULT)
lassign [dict get $handoff_views $corner] cell_view macro_view

set faults 0
proc fault {message} {
    incr ::faults
    puts "handoff_check: FAIL $message"
}

set results [open $result w]

# Ports compared between the flat STA and the timing view, by clock. Resets
# are bounded by set_max_delay only, and test_mode, scan_en and scan_out
# are constant in function mode.
set compared_ports {
    core_clk   {smp_valid smp_i0* smp_q0* smp_i1* smp_q1* scan_in*}
    fabric_clk {s_axis_* m_axis_*}
}

proc instance_of {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc held_register {instance} {
    set clock_pin [get_pins -quiet "$instance/CLK"]
    return [expr {[llength $clock_pin] && [sta::pin_sim_logic_value $clock_pin] in {0 1}}]
}

# The cell that drives a pin, through buffers and delay cells
proc launching_cell {pin_name} {
    set pin [get_pins -quiet $pin_name]
    for {set depth 0} {$depth < 16 && [llength $pin]} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            return ""
        }
        set instance [instance_of [get_full_name $driver]]
        if {![regexp {^sg13g2_(buf|dlygate|dlyb)} [get_property [get_cells $instance] ref_name]]} {
            return $instance
        }
        set pin [get_pins -quiet "$instance/A"]
    }
    return ""
}

proc worst_slack {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Port names of the block's netlist, bit by bit, with their direction
proc netlist_ports {file top} {
    set handle [open $file]
    set text ""
    while {[gets $handle line] >= 0} {
        append text $line "\n"
        if {[regexp {^\s*(wire|sg13g2_|RM_IHPSG13_)} $line]} {
            break
        }
    }
    close $handle
    set ports {}
    foreach {whole direction range name} [regexp -all -inline {\m(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $text] {
        if {$range eq ""} {
            dict set ports $name $direction
            continue
        }
        regexp {\[(\d+):(\d+)\]} $range whole high low
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    return $ports
}

set ports [netlist_ports $views/$design_top.v $design_top]
if {![dict size $ports]} {
    fault "no port found in $views/$design_top.v"
}

# ============================================================================
# Block: netlist, parasitics and constraints of one mode
# ============================================================================

if {$part eq "block"} {
    set mode $::env(CHECK_MODE)

    # ------------------------------------------------------------------------
    # Kit and netlist
    # ------------------------------------------------------------------------

    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macro_cells {
        read_lef $sram_dir/lef/$macro.lef
    }
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
    foreach macro $macro_cells {
        read_liberty $sram_dir/lib/${macro}_$macro_view.lib
    }
    read_verilog $views/$design_top.v
    link_design $design_top

    set boxes {}
    foreach cell [get_cells *] {
        if {[get_property $cell liberty_cell] eq ""} {
            lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    if {[llength $boxes]} {
        fault "[llength $boxes] instances have no timing view, first ones: [lrange $boxes 0 4]"
    }
    puts "handoff_check: [llength [get_cells *]] instances, [llength $boxes] without a timing view"

    # ------------------------------------------------------------------------
    # Constraints, then parasitics once the loads are set
    # ------------------------------------------------------------------------

    if {[catch {read_constraints [list $views/${design_top}_$mode.sdc]} message]} {
        fault "$mode constraints: $message"
    }
    read_spef $views/${design_top}_$corner.spef

    # Drivers that load nothing (unused SRAM outputs, open spare gates)
    # carry no parasitics
    with_output_to_variable report {
        report_parasitic_annotation -report_unannotated
    }
    set bare {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        # An open output, such as a spare gate's, has no net at all
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || $net eq "NULL"} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend bare $name
        }
    }
    if {![regexp {Found (\d+) partially} $report whole partial]} {
        fault "the annotation report could not be read"
    } elseif {$partial > 0} {
        fault "$partial drivers are annotated in part"
    }
    if {[llength $bare]} {
        fault "[llength $bare] loaded nets have no parasitics, first ones: [lrange $bare 0 4]"
    }
    puts "handoff_check: [llength $bare] loaded nets without parasitics at $corner"

    # ------------------------------------------------------------------------
    # Timing of the mode
    # ------------------------------------------------------------------------

    # A register whose clock the mode holds still (the 2.2 spare flops in
    # function mode) has no timing there, nor has the scan input that it
    # drives through buffers; any other untimed endpoint fails
    set loose {}
    set stopped {}
    foreach endpoint [unconstrained_endpoints] {
        if {[held_register [instance_of $endpoint]] || [held_register [launching_cell $endpoint]]} {
            lappend stopped $endpoint
        } else {
            lappend loose $endpoint
        }
    }
    if {[llength $loose]} {
        fault "[llength $loose] endpoints are unconstrained in $mode, first ones: [lrange $loose 0 4]"
    }
    if {[llength $stopped]} {
        puts "handoff_check: [llength $stopped] endpoints of registers whose clock $mode holds still, first ones: [lrange $stopped 0 4]"
    }

    set setup [worst_slack max]
    set hold  [worst_slack min]
    if {$setup eq "" || $hold eq ""} {
        fault "no timed path in $mode at $corner"
    } else {
        puts $results [format "sta %s %s %s setup %.6f hold %.6f" $mode $corner $cell_view $setup $hold]
        puts [format "handoff_check: %s at %s, worst setup %.4f ns, worst hold %.4f ns" $mode $corner $setup $hold]
    }

    # ------------------------------------------------------------------------
    # Port slacks and clock reference, for the timing view
    # ------------------------------------------------------------------------

    if {$mode eq "func"} {
        foreach {clock patterns} $compared_ports {
            set reference ""
            set handle [open $views/${design_top}_$mode.sdc]
            foreach line [split [read $handle] "\n"] {
                if {[regexp "set_input_delay .*get_clocks \\{$clock\\}.*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}" $line whole reference]} {
                    break
                }
            }
            close $handle
            if {$reference eq ""} {
                fault "the $mode constraints give $clock no reference pin"
                continue
            }
            with_output_to_variable text {
                report_arrival -digits 6 [get_pins $reference]
            }
            if {![regexp "\\($clock \\^\\) r +(-?\[0-9.\]+):(-?\[0-9.\]+)" $text whole early late]} {
                fault "no arrival of $clock at $reference"
                continue
            }
            puts $results [format "reference %s %s early %.6f late %.6f" $corner $clock $early $late]

            foreach port [get_ports $patterns] {
                set name [get_full_name $port]
                if {[get_property $port direction] eq "input"} {
                    set setup [worst_slack max -from $port]
                    set hold  [worst_slack min -from $port]
                } else {
                    set setup [worst_slack max -to $port]
                    set hold  [worst_slack min -to $port]
                }
                if {$setup eq "" || $hold eq ""} {
                    fault "port $name has no timed path"
                    continue
                }
                puts $results [format "port %s flat %s %.6f %.6f" $corner $name $setup $hold]
            }
        }
    }
}

# ============================================================================
# Top: two instances linked against the LEF and the timing view
# ============================================================================

if {$part eq "top"} {
    set work [file dirname $result]
    set instances {u_antenna0 a0 u_antenna1 a1}
    set shared {core_clk core_rst_n fabric_clk fabric_rst_n test_mode scan_en}

    # ------------------------------------------------------------------------
    # Test top
    # ------------------------------------------------------------------------

    set handle [open $work/handoff_top.v w]
    set names $shared
    foreach {instance prefix} $instances {
        dict for {port direction} $ports {
            set base [regsub {\[.*} $port ""]
            if {$base ni $shared && "${prefix}_$base" ni $names} {
                lappend names ${prefix}_$base
            }
        }
    }
    puts $handle "module handoff_top ([join $names {, }]);"
    set declared {}
    dict for {port direction} $ports {
        set base [regsub {\[.*} $port ""]
        if {$base in $declared} {
            continue
        }
        lappend declared $base
        set bits [lmap bit [dict keys $ports "$base\\\[*"] { regsub {.*\[(\d+)\]} $bit {\1} }]
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        if {$base in $shared} {
            puts $handle "  $direction $range$base;"
        } else {
            foreach {other antenna} $instances {
                puts $handle "  $direction $range${antenna}_$base;"
            }
        }
    }
    foreach {instance prefix} $instances {
        set connections {}
        foreach base $declared {
            lappend connections [expr {$base in $shared ? ".${base}(${base})" : ".${base}(${prefix}_${base})"}]
        }
        puts $handle "  $design_top $instance ([join $connections {, }]);"
    }
    puts $handle "endmodule"
    close $handle

    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $views/$design_top.lef
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
    read_liberty $views/${design_top}_$corner.lib
    read_verilog $work/handoff_top.v
    link_design handoff_top

    # ------------------------------------------------------------------------
    # Links and pins
    # ------------------------------------------------------------------------

    foreach {instance prefix} $instances {
        set cell [get_cells -quiet $instance]
        if {![llength $cell] || [get_property $cell liberty_cell] eq ""} {
            fault "$instance is not linked to a timing view"
        }
    }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $design_top} {
            fault "[$inst getName] is linked to [[$inst getMaster] getName]"
        }
    }

    set master [[ord::get_db] findMaster $design_top]
    set lef_pins {}
    set supplies {}
    if {$master eq "NULL"} {
        fault "the LEF holds no $design_top"
    } else {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies [$mterm getName]
            } else {
                lappend lef_pins [$mterm getName]
            }
        }
    }
    set lib_pins [lmap pin [get_lib_pins -quiet ${design_top}_$corner/$design_top/*] { get_name $pin }]
    set net_pins [dict keys $ports]

    foreach {name list} [list LEF $lef_pins Liberty $lib_pins netlist $net_pins] {
        foreach {other other_list} [list LEF $lef_pins Liberty $lib_pins netlist $net_pins] {
            if {$name eq $other} {
                continue
            }
            set missing {}
            foreach pin $list {
                if {$pin ni $other_list} {
                    lappend missing $pin
                }
            }
            if {[llength $missing]} {
                fault "[llength $missing] $name pins are missing from the $other view: [lrange $missing 0 4]"
            }
        }
    }
    if {[lsort $supplies] ne {VDD VSS}} {
        fault "the LEF supply pins are {$supplies}, not VDD and VSS"
    }
    puts "handoff_check: [llength $lef_pins] LEF, [llength $lib_pins] Liberty and [llength $net_pins] netlist pins, supplies $supplies"

    # ------------------------------------------------------------------------
    # Top constraints through the block arcs
    # ------------------------------------------------------------------------

    # Budgets count from the block's clock arrival at its reference pin,
    # which the flat STA of the same corner measured
    set reference {}
    set handle [open $::env(CHECK_FLAT)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp "^reference $corner (\\S+) early (\\S+) late (\\S+)" $line whole clock early late]} {
            dict set reference $clock [list $early $late]
        }
    }
    close $handle
    if {[dict size $reference] != 2} {
        fault "the flat results of $corner give no clock reference"
    } else {
        set antennas [dict values $instances]
        if {[catch {read_constraints [list $handoff_top_sdc]} message]} {
            fault "top constraints: $message"
        }

        set loose [unconstrained_endpoints]
        if {[llength $loose]} {
            fault "[llength $loose] endpoints are unconstrained at the top, first ones: [lrange $loose 0 4]"
        }

        foreach {instance prefix} $instances {
            foreach {clock patterns} $compared_ports {
                foreach pin [get_pins -quiet [lmap pattern $patterns { string cat $instance/$pattern }]] {
                    set name [regsub {^[^/]*/} [get_full_name $pin] ""]
                    set setup [worst_slack max -through $pin]
                    set hold  [worst_slack min -through $pin]
                    if {$setup eq "" || $hold eq ""} {
                        fault "no path at the top through $instance/$name"
                        continue
                    }
                    puts $results [format "port %s %s %s %.6f %.6f" $corner $name $instance $setup $hold]
                }
            }
        }
        set setup [worst_slack max]
        set hold  [worst_slack min]
        puts [format "handoff_check: top at %s, worst setup %.4f ns, worst hold %.4f ns" $corner $setup $hold]
    }
}

close $results

if {$faults} {
    puts "handoff_check: FAIL $part $corner, $faults faults"
    exit 1
}
puts "handoff_check: PASS $part $corner"
