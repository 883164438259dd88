# ============================================================================
# sram_read_paths.tcl   Read paths of chosen SRAMs with lead and wire
# ============================================================================

# One line for each output pin of the listed wrappers' macros: its first
# register, the Manhattan distance from the pin to that register, the clock
# lead of the macro against the register and the setup slack of the read.
# On a layout before the tree the clocks are ideal and the lead is 0.

source scripts/layout_views.tcl

set def         [require_env CHECK_DEF]
set parasitics  [require_env CHECK_PARASITICS]
set report_file [require_env CHECK_REPORT]
set wrappers    [require_env CHECK_WRAPPERS]
set propagated  [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED) eq "1"}]

read_layout slow $def $parasitics
if {$propagated} {
    set ::clock_tree_built 1
}
read_constraints [list constraints/mode_func.sdc $func_clocks $func_ports]
if {$parasitics ne "placement"} {
    read_spef $parasitics
}
if {$propagated} {
    set_propagated_clock [all_clocks]
}

set block   [ord::get_db_block]
set microns [$block getDefUnits]

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at $pin"
    }
    return $value
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set handle [open $report_file w]
puts $handle [format "%-24s %-12s %-36s %8s %8s %8s" wrapper pin register wire_um lead_ns slack_ns]
set summary {}
set count 0
foreach wrapper $wrappers {
    set macro ""
    foreach instance [$block getInsts] {
        if {[string match "$wrapper.*" [$instance getName]] && [[$instance getMaster] isBlock]} {
            set macro $instance
        }
    }
    if {$macro eq ""} {
        error "no macro below $wrapper"
    }
    set macro_name [$macro getName]
    set clock_arrival [arrival $macro_name/A_CLK]
    set slacks {}
    set wires  {}
    set leads  {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set sinks [lsearch -all -inline -not [lmap sink [[$iterm getNet] getITerms] {
            expr {[$sink isInputSignal] ? $sink : ""}
        }] ""]
        if {[llength $sinks] != 1} {
            error "$macro_name/$pin drives [llength $sinks] inputs"
        }
        set sink [lindex $sinks 0]
        set register [[$sink getInst] getName]
        if {[[[$sink getInst] getMaster] getName] ni $scan_twins} {
            error "$macro_name/$pin reaches [[[$sink getInst] getMaster] getName] $register before a register"
        }
        set box  [[$sink getInst] getBBox]
        set wire [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)) / $microns}]
        set lead [expr {[arrival $register/CLK] - $clock_arrival}]
        set path [find_timing_paths -through [get_pins $macro_name/$pin] -path_delay max]
        if {[llength $path] != 1} {
            error "no timed read path through $macro_name/$pin"
        }
        set slack [get_property $path slack]
        puts $handle [format "%-24s %-12s %-36s %8.1f %8.3f %8.3f" $wrapper $pin $register $wire $lead $slack]
        lappend slacks $slack
        lappend wires $wire
        lappend leads $lead
        incr count
    }
    lappend summary [format "%-24s %4d pins, wire %.1f to %.1f um (mean %.1f), lead %.3f to %.3f ns, slack %.3f to %.3f ns" \
        $wrapper [llength $slacks] [tcl::mathfunc::min {*}$wires] [tcl::mathfunc::max {*}$wires] \
        [expr {[tcl::mathop::+ {*}$wires] / [llength $wires]}] [tcl::mathfunc::min {*}$leads] \
        [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks]]
}
puts $handle ""
foreach line $summary {
    puts $handle $line
}
close $handle
puts "sram_read_paths: $count read paths, clocks [expr {$propagated ? "propagated" : "ideal"}], $parasitics"
foreach line $summary {
    puts "sram_read_paths: $line"
}
