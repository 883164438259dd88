# ============================================================================
# check_clock_slew.tcl   Clock-path slew against the constraints' limit
# ============================================================================

source scripts/layout_views.tcl

set corner      [require_env CHECK_CORNER]
set mode        [require_env CHECK_MODE]
set sdc_files   [require_env CHECK_SDC]
set report_file [require_env CHECK_REPORT]
set prefix      "check_clock_slew: $mode/$corner"

set report [open $report_file w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}

# ----------------------------------------------------------------------------
# Limit in the constraints
# ----------------------------------------------------------------------------

# A quick look at the text decides whether the layout is read at all
set mentioned 0
foreach file $sdc_files {
    set handle [open [require_file $file]]
    set text [string map {"\\\n" " "} [read $handle]]
    close $handle
    foreach line [split $text "\n"] {
        set line [regsub {(^|;)\s*#.*$} $line ""]
        if {[regexp {\mset_max_transition\M} $line] && [regexp {(^|\s)-clock_path(\s|$)} $line]} {
            incr mentioned
        }
    }
}
if {$mentioned == 0} {
    say "$prefix: PASS, because no limit exists: none of [join $sdc_files] sets set_max_transition -clock_path"
    close $report
    exit 0
}

set def        [require_env CHECK_DEF]
set parasitics [require_env CHECK_PARASITICS]
read_layout $corner $def $parasitics

# The constraints are read with set_max_transition wrapped, so that each
# clock-path limit is recorded as the constraints apply it.
set clock_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
    set flags {-clock_path -data_path -rise -fall}
    set positional {}
    foreach word $args {
        if {$word ni $flags} {
            lappend positional $word
        }
    }
    if {"-clock_path" in $args} {
        if {[llength $positional] != 2} {
            error "set_max_transition $args: expected a value and clocks"
        }
        lassign $positional value objects
        set edges [expr {"-rise" in $args ? "rise" : ("-fall" in $args ? "fall" : "rise fall")}]
        foreach object $objects {
            lappend ::clock_limits [list [get_name $object] $edges $value]
        }
    }
    ::sdc_set_max_transition {*}$args
}
set read_failed [catch {read_constraints $sdc_files} message]
rename ::set_max_transition ""
rename ::sdc_set_max_transition ::set_max_transition
if {$read_failed} {
    error $message
}

if {![llength $clock_limits]} {
    say "$prefix: PASS, because no limit exists: set_max_transition -clock_path appears in the text but is never applied"
    close $report
    exit 0
}

# The tightest limit of each clock and edge holds
foreach item $clock_limits {
    lassign $item clock edges value
    foreach edge $edges {
        if {![info exists limit($clock,$edge)] || $value < $limit($clock,$edge)} {
            set limit($clock,$edge) $value
        }
    }
}

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slew at every pin of the clock network
# ----------------------------------------------------------------------------

set failed 0
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    foreach clock_object [get_property $pin clocks] {
        set clock [get_name $clock_object]
        set checked 0
        set over_edges {}
        foreach edge {rise fall} {
            if {![info exists limit($clock,$edge)]} {
                continue
            }
            set slew [get_property $pin slew_max_$edge]
            if {![string is double -strict $slew]} {
                error "no $edge slew at [get_full_name $pin]"
            }
            incr checked
            if {![info exists worst($clock)] || $slew > [lindex $worst($clock) 0]} {
                set worst($clock) [list $slew [get_full_name $pin] $edge]
            }
            if {$slew > $limit($clock,$edge)} {
                lappend over_edges [format "%s %.3f ns, limit %.3f ns" $edge $slew $limit($clock,$edge)]
            }
        }
        if {!$checked} {
            continue
        }
        incr count($clock,[expr {[get_property $pin is_register_clock] ? "sinks" : "tree"}])
        if {[llength $over_edges]} {
            incr failed
            incr over($clock)
            if {$failed <= 20} {
                say [format "%s: over %-50s %s" $prefix [get_full_name $pin] [join $over_edges ", "]]
            }
        }
    }
}

say [format "%-11s %9s %9s %7s %7s %9s %6s  %s" clock rise_ns fall_ns tree sinks worst_ns over "worst pin"]
foreach clock [lsort -unique [lmap item $clock_limits {lindex $item 0}]] {
    if {![info exists worst($clock)]} {
        error "the limited clock $clock reaches no pin"
    }
    foreach name [list limit($clock,rise) limit($clock,fall) count($clock,tree) count($clock,sinks) over($clock)] {
        if {![info exists $name]} {
            set $name -
        }
    }
    say [format "%-11s %9s %9s %7s %7s %9.3f %6s  %s" $clock $limit($clock,rise) $limit($clock,fall) \
        $count($clock,tree) $count($clock,sinks) [lindex $worst($clock) 0] $over($clock) [lindex $worst($clock) 1]]
}

if {$failed} {
    say "$prefix: FAIL, $failed clock-network pins over their limit"
} else {
    say "$prefix: PASS, every clock-network pin within its limit"
}
close $report
if {$failed} {
    exit 1
}
