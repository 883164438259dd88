# ============================================================================
# idle_ratio_power.tcl   Standard-cell power of one bench run
# ============================================================================

source scripts/layout_views.tcl

set def         [require_env CHECK_DEF]
set parasitics  [require_env CHECK_PARASITICS]
set vcd         [require_file [require_env POWER_VCD]]
set bench_log   [require_file [require_env POWER_LOG]]
set scope       [require_env POWER_SCOPE]
set result_file [require_env POWER_RESULT]
set clocks      [require_env CHECK_CLOCKS]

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

# Dump time steps per nanosecond, from the header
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
# Power at the typical corner
# ----------------------------------------------------------------------------

read_layout typ $def $parasitics
read_constraints [list constraints/mode_func.sdc $func_clocks]

# Clocks stay ideal only on a stand-in layout without a tree, whose unbuffered
# clock nets would otherwise swamp the flip-flops' internal power.
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
} elseif {$clocks eq "ideal"} {
    puts "note: ideal clocks, so the clock tree's own power is left out"
} else {
    error "CHECK_CLOCKS is $clocks, expected propagated or ideal"
}

read_vcd -scope $scope -nets -begin_time $begin -end_time $end $vcd

# Nearly every pin must take its activity from the dump
with_output_to_variable annotation { report_activity_annotation }
if {![regexp -line {^vcd\s+(\d+)$} $annotation whole annotated]} {
    error "activity annotation not understood: $annotation"
}
if {![regexp -line {^unannotated\s+(\d+)$} $annotation whole unannotated]} {
    set unannotated 0
}
set pins [expr {$annotated + $unannotated}]
puts "activity from the dump at $annotated of $pins pins"
if {$annotated == 0 || $unannotated > 0.01 * $pins} {
    error "the dump gives activity to only $annotated of $pins pins"
}

with_output_to_variable report { report_power -format json -digits 6 }
foreach {whole group value} [regexp -all -inline {"(\w+)":\s*\{[^{}]*?"total":\s*([-+0-9.eE]+)} $report] {
    set power($group) $value
}
foreach group {Total Macro Pad} {
    if {![info exists power($group)] || ![string is double -strict $power($group)]} {
        error "power report has no total of the $group group"
    }
}
set total $power(Total)
set macro $power(Macro)
set pad   $power(Pad)
set standard [expr {$total - $macro - $pad}]

set result [open $result_file w]
puts $result [format "window_ns        %d %d" $window(power_from_ns) $window(power_to_ns)]
puts $result [format "total_w          %.6e" $total]
puts $result [format "macro_w          %.6e" $macro]
puts $result [format "standard_cell_w  %.6e" $standard]
close $result
puts [format "idle_ratio_power: standard cells %.3f mW, macros %.3f mW, window %d to %d ns" \
    [expr {$standard * 1e3}] [expr {$macro * 1e3}] $window(power_from_ns) $window(power_to_ns)]

# The groups of the standard cells, and the spare cells among them, for
# the records
set groups {}
foreach group {Sequential Combinational Clock} {
    if {[info exists power($group)]} {
        lappend groups [format "%s %.3f mW" [string tolower $group] [expr {$power($group) * 1e3}]]
    }
}
puts "idle_ratio_power: by group [join $groups {, }]"
set spares [get_cells -quiet spare_*]
if {[llength $spares]} {
    with_output_to_variable lines { report_power -instances $spares -digits 6 }
    set spare_power 0.0
    set counted 0
    foreach line [split $lines "\n"] {
        if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+spare_\S+$} $line \
                whole internal switching leakage instance_total]} {
            set spare_power [expr {$spare_power + $instance_total}]
            incr counted
        }
    }
    if {$counted != [llength $spares]} {
        error "power of $counted of [llength $spares] spare cells read"
    }
    puts [format "idle_ratio_power: %d spare cells %.3f mW" $counted [expr {$spare_power * 1e3}]]
}
