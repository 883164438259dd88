# ============================================================================
# hold_buffer_ends.tcl   Hold buffers by kind and by the register reached
# ============================================================================

# Counts the hold buffers (hold<N>) by kind: a chain that reaches an SRAM
# pin, one that ends only at scan inputs, and the others. The others are
# also counted by the unit of the register at the end of the chain and by
# the clock gate that clocks that register (the first gate found upstream
# of its clock pin, or "free").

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

proc is_hold {instance} {
    return [regexp {^hold\d+$} [$instance getName]]
}

proc chain_ends {instance} {
    set ends {}
    foreach iterm [$instance getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            if {[is_hold [$sink getInst]]} {
                set ends [concat $ends [chain_ends [$sink getInst]]]
            } else {
                lappend ends $sink
            }
        }
    }
    return $ends
}

# The clock gate upstream of a register's clock pin, through buffers
proc clock_gate {instance} {
    set net ""
    foreach iterm [$instance getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            set net [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 20 && $net ne "" && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return free
        }
        if {[string match *lgcp* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    return free
}

array set by_unit {}
array set by_gate {}
set total 0
set sram_kind 0
set scan_kind 0
foreach instance [$block getInsts] {
    if {![is_hold $instance]} {
        continue
    }
    set ends [chain_ends $instance]
    set sram 0
    set scan 0
    foreach iterm $ends {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set sram 1
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            incr scan
        }
    }
    if {$sram} {
        incr sram_kind
        continue
    }
    if {[llength $ends] && $scan == [llength $ends]} {
        incr scan_kind
        continue
    }
    incr total
    set end [lindex $ends 0]
    set register [$end getInst]
    set name [$register getName]
    set unit [lindex [split $name .] 0]
    if {[string match u_packet* $name]} {
        set unit [join [lrange [split $name .] 0 1] .]
    }
    set gate [clock_gate $register]
    incr by_unit($unit)
    incr by_gate($gate)
}

set handle [open $report_file w]
puts $handle "hold buffers on SRAM pins: $sram_kind"
puts $handle "hold buffers between scan neighbours: $scan_kind"
puts $handle "hold buffers of the other kind: $total"
puts $handle ""
puts $handle [format "%-36s %6s" "unit of the register reached" buffers]
foreach unit [lsort [array names by_unit]] {
    puts $handle [format "%-36s %6d" $unit $by_unit($unit)]
}
puts $handle ""
puts $handle [format "%-36s %6s" "clock gate of the register reached" buffers]
foreach gate [lsort [array names by_gate]] {
    puts $handle [format "%-36s %6d" $gate $by_gate($gate)]
}
close $handle

set handle [open $report_file]
puts -nonewline [read $handle]
close $handle
