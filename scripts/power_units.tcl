# ============================================================================
# power_units.tcl   Standard-cell power of one bench run by unit
# ============================================================================

source scripts/layout_views.tcl

set def         [require_env CHECK_DEF]
set parasitics  [require_env CHECK_PARASITICS]
set vcd         [require_file [require_env POWER_VCD]]
set bench_log   [require_file [require_env POWER_LOG]]
set scope       [require_env POWER_SCOPE]
set report_file [require_env POWER_UNITS_REPORT]

# ----------------------------------------------------------------------------
# Window from the bench
# ----------------------------------------------------------------------------

set handle [open $bench_log]
set log [read $handle]
close $handle
if {![regexp -line {^BENCH PASS$} $log]} {
    error "$bench_log has no BENCH PASS"
}
foreach figure {power_from_ns power_to_ns} {
    set values [regexp -all -inline -line "^FIGURE $figure (\\d+)\$" $log]
    if {[llength $values] != 2} {
        error "$bench_log must print FIGURE $figure exactly once"
    }
    set window($figure) [lindex $values 1]
}
if {$window(power_to_ns) <= $window(power_from_ns)} {
    error "empty power window $window(power_from_ns) to $window(power_to_ns) ns"
}

set handle [open $vcd]
set header ""
while {[gets $handle line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    append header "$line "
    if {[regexp {\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end} $header]} {
        break
    }
}
close $handle
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end} $header whole step unit]} {
    error "$vcd has no timescale in its header"
}
set steps_per_ns [expr {[dict get {fs 1e6 ps 1e3 ns 1.0 us 1e-3} $unit] / $step}]
set begin [expr {wide(round($window(power_from_ns) * $steps_per_ns))}]
set end   [expr {wide(round($window(power_to_ns) * $steps_per_ns))}]

# ----------------------------------------------------------------------------
# Power at the typical corner with propagated clocks
# ----------------------------------------------------------------------------

read_layout typ $def $parasitics
read_constraints [list constraints/mode_func.sdc $func_clocks]
set_propagated_clock [all_clocks]
read_vcd -scope $scope -nets -begin_time $begin -end_time $end $vcd

with_output_to_variable annotation { report_activity_annotation }
if {![regexp -line {^vcd\s+(\d+)$} $annotation whole annotated]} {
    error "activity annotation not understood: $annotation"
}
if {![regexp -line {^unannotated\s+(\d+)$} $annotation whole unannotated]} {
    set unannotated 0
}
set pins [expr {$annotated + $unannotated}]
puts "power_units: activity from the dump at $annotated of $pins pins"
if {$annotated == 0 || $unannotated > 0.01 * $pins} {
    error "the dump gives activity to only $annotated of $pins pins"
}

with_output_to_variable report { report_power -format json -digits 6 }
foreach {whole group value} [regexp -all -inline {"(\w+)":\s*\{[^{}]*?"total":\s*([-+0-9.eE]+)} $report] {
    set design($group) $value
}
foreach group {Total Sequential Combinational Clock Macro Pad} {
    if {![info exists design($group)] || ![string is double -strict $design($group)]} {
        error "power report has no total of the $group group"
    }
}

# Every instance's total from one report, by its name without escapes
set block [ord::get_db_block]
set cells [get_cells *]
with_output_to_variable lines { report_power -instances $cells -digits 6 }
set instance_power [dict create]
foreach line [split $lines "\n"] {
    if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)$} $line \
            whole internal switching leakage total name]} {
        if {![string is double -strict $total]} {
            error "power of $name not understood: $line"
        }
        dict set instance_power [string map {\\ {}} $name] $total
    }
}
if {[dict size $instance_power] != [llength $cells]} {
    error "power of [dict size $instance_power] of [llength $cells] instances read"
}

# ----------------------------------------------------------------------------
# Kinds of instance
# ----------------------------------------------------------------------------

# The power report's own rule: an instance whose every output carries a
# clock is in the clock group, else a cell with state is sequential.
proc power_group {inst} {
    global sequential_master
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ![llength [get_property [sta::db_to_sta_pin $iterm] clocks]]} {
            if {![info exists sequential_master($master)]} {
                set cell [get_property [sta::db_inst_to_sta $inst] liberty_cell]
                set sequential_master($master) [get_property $cell is_sequential]
            }
            return [expr {$sequential_master($master) ? "sequential" : "combinational"}]
        }
    }
    return clock
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                  || [string match sg13g2_dlygate* $master]}]
}

proc is_clock_gate {inst} {
    return [string match *lgcp* [[$inst getMaster] getName]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Unit of an instance by its name, or "" for a flat cell
set reset_units {u_core_reset_sync u_fabric_reset_sync}
proc named_unit {name} {
    global reset_units
    if {[regexp {^(u_[a-z0-9_]+)\.} $name whole unit]} {
        return [expr {$unit in $reset_units ? "reset_sync" : $unit}]
    }
    if {[string match spare_* $name]} {
        return spare
    }
    if {[string match scan_lockup_* $name]} {
        return scan_lockup
    }
    return ""
}

# A unit together with its SRAM wrappers, for the clock tree
set wrapper_family {
    u_fold_ram0 u_fold u_fold_ram1 u_fold u_eye_ram0 u_eye u_eye_ram1 u_eye
    u_fft_ram0 u_transform u_fft_ram1 u_transform u_snapshot_ram u_snapshot u_welch_ram u_welch
}
proc family {unit} {
    global wrapper_family
    return [expr {[dict exists $wrapper_family $unit] ? [dict get $wrapper_family $unit] : $unit}]
}

proc sink_family {inst} {
    set unit [named_unit [$inst getName]]
    return [expr {$unit eq "" ? "unnamed" : [family $unit]}]
}

# ----------------------------------------------------------------------------
# Clock trees from the clock ports
# ----------------------------------------------------------------------------

# Buffers up to the first gate or register form the ungated part, and each
# takes the unit of the gates and registers it feeds, or "trunk" for several.
# Buffers behind a gate take the unit of that gate.
array set tree_row {}
foreach clock_port {core_clk fabric_clk} {
    set port [$block findBTerm $clock_port]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no $clock_port net"
    }
    set queue [list [list [$port getNet] "" ""]]
    set visited [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parent gate_unit
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[is_buffer $inst]} {
                if {$gate_unit eq ""} {
                    set ungated_parent($name) $parent
                    set ungated_clock($name) $clock_port
                    set ungated_families($name) {}
                    set next_parent $name
                } else {
                    set tree_row($name) "tree_gated:$gate_unit"
                    set next_parent ""
                }
                foreach out [output_nets $inst] {
                    lappend queue [list $out $next_parent $gate_unit]
                }
                continue
            }
            if {$gate_unit ne ""} {
                if {[is_clock_gate $inst]} {
                    foreach out [output_nets $inst] {
                        lappend queue [list $out "" $gate_unit]
                    }
                }
                continue
            }
            set sink [sink_family $inst]
            if {[is_clock_gate $inst]} {
                set kind gates
                foreach out [output_nets $inst] {
                    lappend queue [list $out "" $sink]
                }
            } else {
                set kind registers
            }
            if {$clock_port eq "core_clk"} {
                dict incr ungated_sinks($sink) $kind
                if {$kind eq "registers"} {
                    lappend ungated_registers($sink) $name
                }
            }
            for {set buffer $parent} {$buffer ne ""} {set buffer $ungated_parent($buffer)} {
                if {$sink ni $ungated_families($buffer)} {
                    lappend ungated_families($buffer) $sink
                }
                dict incr ungated_kinds($buffer) $kind
                if {$kind eq "registers" && [regexp {\$_[A-Z]*DFFE_} $name]} {
                    dict incr ungated_kinds($buffer) enabled
                }
            }
        }
    }
}
foreach name [array names ungated_parent] {
    set owner [expr {[llength $ungated_families($name)] == 1 ? [lindex $ungated_families($name) 0] : "trunk"}]
    set tree_row($name) [expr {$ungated_clock($name) eq "core_clk" ? "tree_ungated:$owner" : "tree_fabric:$owner"}]
}

# ----------------------------------------------------------------------------
# Rows of every instance
# ----------------------------------------------------------------------------

# Named cells keep their unit, and cells the flow added by name keep their
# kind. A flat cell of synthesis or remapping takes the unit that holds most
# of its loads, solved from the registers backwards.
array set row {}
array set unit_of {}
set open_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set unit_of($name) [named_unit $name]
        continue
    }
    if {[info exists tree_row($name)]} {
        set row($name) $tree_row($name)
        set unit_of($name) clock_tree
        continue
    }
    if {[regexp {^clkbuf_|_lead\d+$|_delay_\d+$|_balance_\d+$} $name]} {
        # named as a clock-tree cell but off the walk from the clock ports
        set row($name) tree_unreached
        set unit_of($name) clock_tree
        continue
    }
    set unit [named_unit $name]
    if {$unit ne ""} {
        set row($name) $unit
        set unit_of($name) $unit
        continue
    }
    if {[regexp {^(FILLER|ANTENNA|TAP|DECAP|PHY)_} $name] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        set row($name) physical
    } elseif {[regexp {^hold\d+$} $name]} {
        set row($name) hold
    } elseif {[regexp {^(rebuffer|fanout|load_slew|max_cap|split|wire)\d+$} $name]} {
        set row($name) repair
    } elseif {[regexp {^(input|output)\d+$|^scan_in_buffer_|^scan_out_gate_} $name]} {
        set row($name) port
    } elseif {[regexp {^_\d+_$|^remap\d+$} $name]} {
        set row($name) flat
    } else {
        set row($name) other
    }
    lappend open_cells $inst
}

# Loads of each open cell, and the open cells that drive each open cell
array set loads {}
array set waiting {}
array set drivers {}
foreach inst $open_cells {
    set name [$inst getName]
    set loads($name) {}
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
                lappend loads($name) [[$iterm getInst] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads($name) "<port>"
        }
    }
}
foreach inst $open_cells {
    set name [$inst getName]
    set waiting($name) 0
    foreach load $loads($name) {
        if {$load ne "<port>" && ![info exists unit_of($load)]} {
            incr waiting($name)
            lappend drivers($load) $name
        }
    }
}

proc majority {name} {
    global loads unit_of
    set count [dict create]
    foreach load $loads($name) {
        if {$load eq "<port>"} {
            dict incr count port
        } elseif {[info exists unit_of($load)]} {
            dict incr count $unit_of($load)
        }
    }
    set best ""
    set most 0
    foreach unit [lsort [dict keys $count]] {
        if {[dict get $count $unit] > $most} {
            set best $unit
            set most [dict get $count $unit]
        }
    }
    return $best
}

proc settle {queue} {
    global unit_of waiting drivers
    while {[llength $queue]} {
        set queue [lassign $queue name]
        if {[info exists unit_of($name)]} {
            continue
        }
        set unit [majority $name]
        set unit_of($name) [expr {$unit eq "" ? "unloaded" : $unit}]
        if {[info exists drivers($name)]} {
            foreach driver $drivers($name) {
                if {[incr waiting($driver) -1] == 0} {
                    lappend queue $driver
                }
            }
        }
    }
}
set ready {}
foreach name [array names waiting] {
    if {$waiting($name) == 0} {
        lappend ready $name
    }
}
settle $ready

# Loops (latches, feedback through open cells) close on their settled loads
set loops 0
while {1} {
    set left {}
    foreach name [array names waiting] {
        if {![info exists unit_of($name)]} {
            lappend left $name
        }
    }
    if {![llength $left]} {
        break
    }
    set progress 0
    foreach name [lsort $left] {
        if {[majority $name] ne ""} {
            incr loops
            set progress 1
            settle [list $name]
        }
    }
    if {!$progress} {
        foreach name $left {
            set unit_of($name) unloaded
        }
    }
}

foreach inst $open_cells {
    set name [$inst getName]
    if {$row($name) eq "flat"} {
        set row($name) [expr {$unit_of($name) eq "unloaded" ? "other" : $unit_of($name)}]
    }
}
puts "power_units: [llength $open_cells] cells placed by their loads, $loops of them on loops"
set others {}
foreach name [array names row] {
    if {$row($name) eq "other"} {
        lappend others $name
    }
}
puts "power_units: [llength $others] cells in no unit: [lrange [lsort $others] 0 19]"

# ----------------------------------------------------------------------------
# Sums by row and group
# ----------------------------------------------------------------------------

set groups {clock sequential combinational}
array set sum {}
array set count {}
foreach group [concat $groups total] {
    set column($group) 0.0
}
set macro_power 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set sta_name [string map {\\ {}} [get_full_name [sta::db_inst_to_sta $inst]]]
    if {![dict exists $instance_power $sta_name]} {
        error "no power read for $sta_name"
    }
    set power [dict get $instance_power $sta_name]
    if {[[$inst getMaster] isBlock]} {
        set macro_power [expr {$macro_power + $power}]
        continue
    }
    set group [power_group $inst]
    set group_of($name) $group
    set power_of($name) $power
    set key "$row($name),$group"
    set sum($key) [expr {[info exists sum($key)] ? $sum($key) + $power : $power}]
    incr count($row($name))
    set column($group) [expr {$column($group) + $power}]
    set column(total) [expr {$column(total) + $power}]
}

set standard [expr {$design(Total) - $design(Macro) - $design(Pad)}]
set reported(clock)         $design(Clock)
set reported(sequential)    $design(Sequential)
set reported(combinational) $design(Combinational)
set reported(total)         $standard
foreach group [concat $groups total] {
    if {abs($column($group) - $reported($group)) > 0.005 * $standard} {
        error [format "rows add up to %.6f mW of %s against %.6f mW reported" \
            [expr {$column($group) * 1e3}] $group [expr {$reported($group) * 1e3}]]
    }
}
if {abs($macro_power - $design(Macro)) > 0.005 * $design(Total)} {
    error [format "macros add up to %.6f mW against %.6f mW reported" [expr {$macro_power * 1e3}] [expr {$design(Macro) * 1e3}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set unit_rows {
    u_control u_packet u_input u_code_nco u_wipeoff u_fold u_eye u_snapshot u_transform u_welch
    u_fold_ram0 u_fold_ram1 u_eye_ram0 u_eye_ram1 u_fft_ram0 u_fft_ram1 u_snapshot_ram u_welch_ram
    reset_sync spare scan_lockup
}
set tree_rows [lsort [array names count tree_*]]
set rows [concat $unit_rows $tree_rows hold repair port physical other]
foreach name [array names count] {
    if {$name ni $rows} {
        lappend rows $name
    }
}

proc mw {value} {
    return [format "%.3f" [expr {$value * 1e3}]]
}

set out [open $report_file w]
puts $out "window_ns $window(power_from_ns) $window(power_to_ns)"
puts $out ""
puts $out "== standard-cell power by unit (mW)"
puts $out [format "%-28s %6s %10s %10s %13s %10s" unit cells clock sequential combinational total]
foreach name $rows {
    set line [format "%-28s %6d" $name [expr {[info exists count($name)] ? $count($name) : 0}]]
    set total 0.0
    foreach group $groups {
        set value [expr {[info exists sum($name,$group)] ? $sum($name,$group) : 0.0}]
        set total [expr {$total + $value}]
        append line [format " %[expr {$group eq "combinational" ? 13 : 10}]s" [mw $value]]
    }
    puts $out "$line [format %10s [mw $total]]"
}
set line [format "%-28s %6d" sum [array size power_of]]
foreach group [concat $groups total] {
    append line [format " %[expr {$group eq "combinational" ? 13 : 10}]s" [mw $column($group)]]
}
puts $out $line
set line [format "%-28s %6s" report_power -]
foreach group [concat $groups total] {
    append line [format " %[expr {$group eq "combinational" ? 13 : 10}]s" [mw $reported($group)]]
}
puts $out $line
puts $out [format "%-28s %6s %10s" macros - [mw $design(Macro)]]

# Ungated core_clk tree by the unit it feeds
puts $out ""
puts $out "== ungated core_clk tree by unit"
puts $out [format "%-16s %8s %10s %10s %6s" unit buffers buffers_mW registers gates]
set owners {}
foreach name [array names tree_row] {
    if {[regexp {^tree_ungated:(.*)$} $tree_row($name) whole owner]} {
        dict incr tree_buffers $owner
        dict lappend tree_names $owner $name
        if {$owner ni $owners} {
            lappend owners $owner
        }
    }
}
foreach sink [array names ungated_sinks] {
    if {$sink ni $owners} {
        lappend owners $sink
    }
}
set all_buffers 0
set all_power 0.0
set all_registers 0
set all_gates 0
foreach owner [lsort $owners] {
    set buffers [expr {[dict exists $tree_buffers $owner] ? [dict get $tree_buffers $owner] : 0}]
    set power 0.0
    if {$buffers} {
        foreach name [dict get $tree_names $owner] {
            set power [expr {$power + $power_of($name)}]
        }
    }
    set registers 0
    set gates 0
    if {[info exists ungated_sinks($owner)]} {
        if {[dict exists $ungated_sinks($owner) registers]} {
            set registers [dict get $ungated_sinks($owner) registers]
        }
        if {[dict exists $ungated_sinks($owner) gates]} {
            set gates [dict get $ungated_sinks($owner) gates]
        }
    }
    puts $out [format "%-16s %8d %10s %10d %6d" $owner $buffers [mw $power] $registers $gates]
    incr all_buffers $buffers
    set all_power [expr {$all_power + $power}]
    incr all_registers $registers
    incr all_gates $gates
}
puts $out [format "%-16s %8d %10s %10d %6d" sum $all_buffers [mw $all_power] $all_registers $all_gates]

# What the ungated buffers feed: a buffer ahead of clock gates alone would
# stop behind one more gate
array set feed_count {gates_only 0 registers_only 0 both 0 enabled_only 0}
array set feed_power {gates_only 0.0 registers_only 0.0 both 0.0 enabled_only 0.0}
foreach name [array names ungated_parent] {
    if {$ungated_clock($name) ne "core_clk"} {
        continue
    }
    set kinds [expr {[info exists ungated_kinds($name)] ? $ungated_kinds($name) : {}}]
    if {[dict exists $kinds gates] && [dict exists $kinds registers]} {
        set feed both
    } elseif {[dict exists $kinds gates]} {
        set feed gates_only
    } else {
        set feed registers_only
    }
    incr feed_count($feed)
    set feed_power($feed) [expr {$feed_power($feed) + $power_of($name)}]
    if {$feed eq "registers_only" && [dict exists $kinds enabled]
            && [dict get $kinds enabled] == [dict get $kinds registers]} {
        incr feed_count(enabled_only)
        set feed_power(enabled_only) [expr {$feed_power(enabled_only) + $power_of($name)}]
    }
}
puts $out ""
puts $out "== ungated core_clk buffers by what they feed"
puts $out [format "%-16s %8s %10s" feeds buffers mW]
# enabled_only: the part of registers_only whose registers all have a load enable
foreach feed {gates_only registers_only both enabled_only} {
    puts $out [format "%-16s %8d %10s" $feed $feed_count($feed) [mw $feed_power($feed)]]
}

# Hold buffers by the pins that the end of their chain reaches
proc chain_ends {name} {
    global block row
    set ends {}
    foreach net [output_nets [$block findInst $name]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [[$iterm getInst] getName]
            if {[info exists row($load)] && $row($load) eq "hold"} {
                set ends [concat $ends [chain_ends $load]]
            } else {
                lappend ends $iterm
            }
        }
    }
    return $ends
}
array set hold_count {sram 0 scan 0 other 0}
array set hold_power {sram 0.0 scan 0.0 other 0.0}
foreach name [array names row] {
    if {$row($name) ne "hold"} {
        continue
    }
    set kind other
    set ends [chain_ends $name]
    set scan_ends 0
    foreach iterm $ends {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set kind sram
            break
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            incr scan_ends
        }
    }
    if {$kind ne "sram" && [llength $ends] && $scan_ends == [llength $ends]} {
        set kind scan
    }
    incr hold_count($kind)
    set hold_power($kind) [expr {$hold_power($kind) + $power_of($name)}]
}
puts $out ""
puts $out "== hold buffers by the pins they reach"
puts $out [format "%-16s %8s %10s" kind cells mW]
foreach kind {sram scan other} {
    puts $out [format "%-16s %8d %10s" $kind $hold_count($kind) [mw $hold_power($kind)]]
}

# Cells of size 2 and above, outside the clock trees, as a bound on downsizing
array set size_count {}
array set size_power {}
foreach name [array names power_of] {
    if {[string match tree_* $row($name)] || $row($name) eq "physical" || $group_of($name) eq "clock"} {
        continue
    }
    set master [[[$block findInst $name] getMaster] getName]
    if {[regexp {_(\d+)$} $master whole size] && $size >= 2} {
        set kind [expr {$row($name) in {hold repair port} ? $row($name) : "unit"}],[expr {$size == 2 ? 2 : "above_2"}]
        incr size_count($kind)
        set size_power($kind) [expr {([info exists size_power($kind)] ? $size_power($kind) : 0.0) + $power_of($name)}]
    }
}
puts $out ""
puts $out "== cells of size 2 and above outside the clock group"
puts $out [format "%-16s %8s %10s %8s %10s" kind size_2 mW above_2 mW]
foreach kind {unit hold repair port} {
    set line [format "%-16s" $kind]
    foreach size {2 above_2} {
        set key $kind,$size
        append line [format " %8d %10s" [expr {[info exists size_count($key)] ? $size_count($key) : 0}] \
            [mw [expr {[info exists size_power($key)] ? $size_power($key) : 0.0}]]]
    }
    puts $out $line
}

# Registers on the ungated tree whose synthesis name marks a load enable
# ($_DFFE_ and the like), which a fine clock gate could take over
puts $out ""
puts $out "== registers on the ungated core_clk tree, with and without a load enable"
puts $out [format "%-16s %8s %10s %8s %10s" unit enabled mW other mW]
foreach unit [lsort [array names ungated_registers]] {
    set enabled 0
    set enabled_power 0.0
    set plain 0
    set plain_power 0.0
    foreach name $ungated_registers($unit) {
        if {[regexp {\$_[A-Z]*DFFE_} $name]} {
            incr enabled
            set enabled_power [expr {$enabled_power + $power_of($name)}]
        } else {
            incr plain
            set plain_power [expr {$plain_power + $power_of($name)}]
        }
    }
    puts $out [format "%-16s %8d %10s %8d %10s" $unit $enabled [mw $enabled_power] $plain [mw $plain_power]]
}
close $out

puts [format "power_units: standard cells %s mW (clock %s, sequential %s, combinational %s), window %d to %d ns" \
    [mw $standard] [mw $design(Clock)] [mw $design(Sequential)] [mw $design(Combinational)] \
    $window(power_from_ns) $window(power_to_ns)]
