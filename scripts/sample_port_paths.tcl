# ============================================================================
# sample_port_paths.tcl   The sample ports' paths to their registers
# ============================================================================

# For each smp_* input port, follows its net through the port's buffer and
# any chain of buffers and delay cells to the first other cell (the sample
# register) and gives the port buffer's cell, the delay cells on the way
# (those named hold<N>, which the hold repair inserted, and the port buffer
# itself when the repair resized it to a delay cell), the placed distance
# from the port buffer to the register, and the register's place. A
# summary gives the means against the ports' place. Reads the DEF only.

source scripts/layout_views.tcl

set def         [require_env CHECK_DEF]
set report_file [require_env CHECK_REPORT]

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $def
set block [ord::get_db_block]

proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

proc is_chain_cell {instance} {
    set master [[$instance getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# The single input sink of an instance's output, or "" when there are
# several or none
proc next_cell {instance} {
    set sinks {}
    foreach iterm [$instance getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lappend sinks [$sink getInst]
            }
        }
    }
    return [expr {[llength $sinks] == 1 ? [lindex $sinks 0] : ""}]
}

set rows {}
set ports 0
set resized 0
set hold_total 0
set distance_total 0.0
set port_y_total 0.0
set register_y_total 0.0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    if {![string match smp_* $name]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found port_x port_y
    set sinks {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {[llength $sinks] != 1} {
        error "port $name has [llength $sinks] sinks, not one buffer"
    }
    set buffer [lindex $sinks 0]
    set buffer_cell [[$buffer getMaster] getName]
    if {[string match sg13g2_dlygate* $buffer_cell]} {
        incr resized
    }
    set hold 0
    set cell [next_cell $buffer]
    while {$cell ne "" && [regexp {^hold\d+$} [$cell getName]] && [is_chain_cell $cell]} {
        incr hold
        set cell [next_cell $cell]
    }
    if {$cell eq ""} {
        error "the chain from port $name branches before a register"
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [$cell getLocation] register_x register_y
    set distance [um [expr {abs($register_x - $buffer_x) + abs($register_y - $buffer_y)}]]
    incr ports
    incr hold_total $hold
    set distance_total [expr {$distance_total + $distance}]
    set port_y_total [expr {$port_y_total + [um $port_y]}]
    set register_y_total [expr {$register_y_total + [um $register_y]}]
    lappend rows [format "%-11s %-22s %4d %8.0f %8.0f %8.0f  %s" $name $buffer_cell $hold \
        [um $port_y] $distance [um $register_y] [$cell getName]]
}
if {$ports == 0} {
    error "no smp_* port in $def"
}

set handle [open $report_file w]
puts $handle [format "%-11s %-22s %4s %8s %8s %8s  %s" port port_buffer hold port_y_um dist_um reg_y_um register]
foreach row $rows {
    puts $handle $row
}
puts $handle ""
puts $handle "ports: $ports"
puts $handle "port buffers resized to delay cells: $resized"
puts $handle "hold buffers between port buffer and register: $hold_total"
puts $handle [format "mean distance from port buffer to register: %.0f um" [expr {$distance_total / $ports}]]
puts $handle [format "mean port y: %.0f um, mean register y: %.0f um" \
    [expr {$port_y_total / $ports}] [expr {$register_y_total / $ports}]]
close $handle

set handle [open $report_file]
puts -nonewline [read $handle]
close $handle
