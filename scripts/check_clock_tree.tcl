# ============================================================================
# check_clock_tree.tcl   Core clock skew and insertion delay
# ============================================================================

source scripts/layout_views.tcl

set def           [require_env CHECK_DEF]
set parasitics    [require_env CHECK_PARASITICS]
set skew_max      [require_env CHECK_SKEW_MAX]
set insertion_max [require_env CHECK_INSERTION_MAX]
set report_file   [require_env CHECK_REPORT]

read_layout slow $def $parasitics

# Clocks and case analysis only: the derates of the port constraints are left
# out, so that the figures are those of the tree itself.
read_constraints [list constraints/mode_func.sdc $func_clocks]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Sinks by clock
# ----------------------------------------------------------------------------

set clock_names {core_clk fabric_clk}
foreach clock $clock_names {
    set sinks($clock) {}
    set source_arrival($clock) [get_property [get_ports $clock] arrival_max_rise]
    if {![string is double -strict $source_arrival($clock)]} {
        error "no arrival at the $clock port"
    }
}

set unclocked {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_cells} {
        lappend macro_pins $name
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {![llength $clocks]} {
        lappend unclocked $name
        continue
    }
    foreach clock $clocks {
        if {$clock ni $clock_names} {
            error "$name is reached by an unexpected clock $clock"
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no arrival of $clock at $name"
        }
        lappend sinks($clock) [list [expr {$arrival - $source_arrival($clock)}] $name]
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set report [open $report_file w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}

set failed 0
proc verdict {item ok detail} {
    global failed
    if {$ok} {
        say "check_clock_tree: PASS $item ($detail)"
    } else {
        incr failed
        say "check_clock_tree: FAIL $item ($detail)"
    }
}

say [format "%-11s %7s %10s %10s %10s  %s" clock sinks min_ns max_ns skew_ns "latest sink"]
foreach clock $clock_names {
    if {![llength $sinks($clock)]} {
        error "$clock reaches no register or SRAM clock pin"
    }
    set sorted [lsort -real -index 0 $sinks($clock)]
    lassign [lindex $sorted 0] earliest($clock) first
    lassign [lindex $sorted end] latest($clock) last
    set skew($clock) [expr {$latest($clock) - $earliest($clock)}]
    say [format "%-11s %7d %10.3f %10.3f %10.3f  %s" $clock [llength $sorted] \
        $earliest($clock) $latest($clock) $skew($clock) $last]
    say [format "%-11s %7s %10s %10s %10s  %s" "" "" "" "" "" "earliest $first"]
}

# Every SRAM clock pin must be a sink of the core clock
say ""
say "SRAM clock pins (insertion delay, ns)"
set core_names {}
foreach sink $sinks(core_clk) {
    dict set core_names [lindex $sink 1] [lindex $sink 0]
}
foreach name [lsort $macro_pins] {
    if {[dict exists $core_names $name]} {
        say [format "  %-48s %8.3f" $name [dict get $core_names $name]]
    } else {
        say [format "  %-48s %8s" $name "no core_clk"]
    }
}
say ""

# Each SRAM clock pin leads the mean clock arrival of its own wrapper's
# registers
say "SRAM clock lead over the wrapper's registers (ns)"
set leads {}
foreach name [lsort $macro_pins] {
    set wrapper [lindex [split $name .] 0]
    set total 0.0
    set count 0
    dict for {sink latency} $core_names {
        if {[string match "$wrapper.*" $sink] && $sink ni $macro_pins} {
            set total [expr {$total + $latency}]
            incr count
        }
    }
    if {!$count || ![dict exists $core_names $name]} {
        error "no registers of $wrapper or no clock at $name"
    }
    set lead [expr {$total / $count - [dict get $core_names $name]}]
    lappend leads $lead
    say [format "  %-48s %8.3f  over %d registers" $name $lead $count]
}
say ""

if {[llength $unclocked]} {
    say "[llength $unclocked] register clock pins carry no clock, first: [lrange $unclocked 0 4]"
}

set missing 0
foreach name $macro_pins {
    if {![dict exists $core_names $name]} {
        incr missing
    }
}
verdict sram_sinks [expr {[llength $macro_pins] > 0 && $missing == 0}] \
    "[expr {[llength $macro_pins] - $missing}] of [llength $macro_pins] SRAM clock pins on core_clk"
verdict core_clk/insertion [expr {$latest(core_clk) <= $insertion_max}] \
    [format "%.3f ns, limit %.3f ns" $latest(core_clk) $insertion_max]
verdict core_clk/skew [expr {$skew(core_clk) <= $skew_max}] \
    [format "%.3f ns, limit %.3f ns" $skew(core_clk) $skew_max]
set least_lead [tcl::mathfunc::min {*}$leads]
set most_lead  [tcl::mathfunc::max {*}$leads]
if {[info exists ::env(CHECK_LEAD)] && $::env(CHECK_LEAD) ne ""} {
    lassign $::env(CHECK_LEAD) lead_min lead_max
    verdict sram_lead [expr {$least_lead >= $lead_min && $most_lead <= $lead_max}] \
        [format "%.3f to %.3f ns, window %.2f to %.2f ns" $least_lead $most_lead $lead_min $lead_max]
} else {
    say [format "check_clock_tree: SRAM lead %.3f to %.3f ns (reported only)" $least_lead $most_lead]
}
say [format "check_clock_tree: fabric_clk insertion %.3f ns, skew %.3f ns (reported only)" \
    $latest(fabric_clk) $skew(fabric_clk)]

say "check_clock_tree: [expr {$failed ? "FAIL" : "PASS"}]"
close $report
if {$failed} {
    exit 1
}
