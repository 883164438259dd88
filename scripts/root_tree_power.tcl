# ============================================================================
# root_tree_power.tcl   The ungated core_clk tree of a layout and its power
# ============================================================================

# Walks the core_clk tree from its port through buffers and inverters to
# the first clock gate or register, which is the part that toggles in the
# idle run, and reports its buffers, the gates and registers it clocks, and
# its buffers' power at the typical corner with propagated clocks and the
# clocks' own activity. It also reports the buffers that drive spare flops
# alone. CHECK_LAYOUT names the layout without its suffix (.def, .spef).

source scripts/layout_views.tcl

set layout [require_env CHECK_LAYOUT]
read_layout typ [require_file $layout.def] [require_file $layout.spef]
read_constraints [list constraints/mode_func.sdc $func_clocks]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc buffer_output {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        return "NULL"
    }
    set out [$inst findITerm X]
    if {$out eq "NULL"} {
        set out [$inst findITerm Y]
    }
    return $out
}

proc power_of {names} {
    if {![llength $names]} {
        return 0.0
    }
    with_output_to_variable lines { report_power -instances [get_cells $names] -digits 6 }
    set total 0.0
    set counted 0
    foreach line [split $lines "\n"] {
        if {[regexp {^\s*\S+\s+\S+\s+\S+\s+([-+0-9.eE]+)\s+\S+$} $line whole value]} {
            set total [expr {$total + $value}]
            incr counted
        }
    }
    if {$counted != [llength $names]} {
        error "power of $counted of [llength $names] cells read"
    }
    return $total
}

set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no core_clk net"
}
set queue [list [$port getNet]]
set buffers {}
set gates 0
set registers 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set out [buffer_output $inst]
        if {$out ne "NULL"} {
            lappend buffers [$inst getName]
            if {[$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        } elseif {[string match *lgcp* [[$inst getMaster] getName]]} {
            incr gates
        } else {
            incr registers
        }
    }
}

# Buffers whose every load is a spare flop or such a buffer
set spare_only {}
set changed 1
while {$changed} {
    set changed 0
    foreach name $buffers {
        if {$name in $spare_only} {
            continue
        }
        set out [buffer_output [$block findInst $name]]
        set loads 0
        set other 0
        foreach iterm [[$out getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set load [[$iterm getInst] getName]
            if {![string match spare_*_flop $load] && $load ni $spare_only} {
                incr other
            }
        }
        if {$loads && !$other} {
            lappend spare_only $name
            set changed 1
        }
    }
}

puts [format "root_tree_power: %d buffers, %d clock gates and %d other clock pins on the ungated tree, buffers %.3f mW" \
    [llength $buffers] $gates $registers [expr {[power_of $buffers] * 1e3}]]
puts [format "root_tree_power: %d of the buffers drive spare flops alone, %.3f mW" \
    [llength $spare_only] [expr {[power_of $spare_only] * 1e3}]]
