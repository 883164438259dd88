# ============================================================================
# timing_classes.tcl   Failing and near setup endpoints of a layout by class
# ============================================================================

# Times a layout at the slow corner with the function-mode constraints that
# the settings file names (mode, clock and port files, as sign-off reads
# them), and counts every endpoint whose worst setup slack is below the near
# margin: failing ones (below 0) and near ones (0 to the margin), by class.
# The worst path of each class over every endpoint, near or not, is given
# with its clock skew, the capture
# clock's arrival less the launch clock's at their clock pins (for a read of
# an SRAM into its first register this is the SRAM's lead over that
# register).
#
# Classes, the first that matches:
#   reset input      from core_rst_n or fabric_rst_n
#   crossing         between core_clk and fabric_clk
#   sample port      from a smp_* input
#   SRAM read        from an SRAM macro's clock pin
#   SRAM input       into an SRAM macro's pin
#   clock-gate enable into a clock gate's enable
#   reset recovery   into a register's asynchronous reset
#   eye/fold RMW     in u_eye or u_fold (the read-modify-write loops)
#   butterfly        in u_transform (butterfly, multipliers and rounding)
#   NCO/sine table   in u_wipeoff or u_code_nco (NCOs, sine table, wipe-off)
#   Welch            in u_welch (the accumulator)
#   packet/control   in u_packet or u_control
#   other            anything else
# A path belongs to a unit class when its endpoint, or else its startpoint,
# is a register of the unit.

source scripts/layout_views.tcl

set def         [require_env CHECK_DEF]
set parasitics  [require_env CHECK_PARASITICS]
set report_file [require_env CHECK_REPORT]
set near        [expr {[info exists ::env(CHECK_NEAR)] ? $::env(CHECK_NEAR) : 0.3}]

read_layout slow $def $parasitics

# Port budgets count from the built tree's mean arrival, as in sign-off, and
# the parasitics are read again once the constraints have set the corner
set ::clock_tree_built 1
read_constraints [list constraints/mode_func.sdc $func_clocks $func_ports]
read_spef $parasitics
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock arrival at each register's and macro's clock pin
# ----------------------------------------------------------------------------

set clock_arrival [dict create]
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        dict set clock_arrival [get_full_name [get_cells -of_objects $pin]] $arrival
    }
}

proc instance_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

proc is_macro {instance} {
    global macro_cells
    if {$instance eq ""} {
        return 0
    }
    return [expr {[get_property [get_cells $instance] ref_name] in $macro_cells}]
}

proc unit_class {instance} {
    switch -glob -- $instance {
        u_eye*       { return "eye/fold RMW" }
        u_fold*      { return "eye/fold RMW" }
        u_transform* { return "butterfly" }
        u_wipeoff*   { return "NCO/sine table" }
        u_code_nco*  { return "NCO/sine table" }
        u_welch*     { return "Welch" }
        u_packet*    { return "packet/control" }
        u_control*   { return "packet/control" }
    }
    return ""
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_name [get_full_name $start]
    set start_instance [instance_of $start]
    set end_instance   [instance_of $end]
    set start_clock [get_property $path startpoint_clock]
    set end_clock   [get_property $path endpoint_clock]
    if {$start_name in {core_rst_n fabric_rst_n}} {
        return "reset input"
    }
    if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
        return "crossing"
    }
    if {[string match smp_* $start_name]} {
        return "sample port"
    }
    if {[is_macro $start_instance]} {
        return "SRAM read"
    }
    if {[is_macro $end_instance]} {
        return "SRAM input"
    }
    if {$end_instance ne "" && [string match *lgcp* [get_property [get_cells $end_instance] ref_name]]} {
        return "clock-gate enable"
    }
    if {[string match */RESET_B [get_full_name $end]]} {
        return "reset recovery"
    }
    foreach instance [list $end_instance $start_instance] {
        set class [unit_class $instance]
        if {$class ne ""} {
            return $class
        }
    }
    return "other"
}

# ----------------------------------------------------------------------------
# Endpoints below the near margin
# ----------------------------------------------------------------------------

set classes {"reset input" "crossing" "sample port" "SRAM read" "SRAM input" "clock-gate enable"
             "reset recovery" "eye/fold RMW" "butterfly" "NCO/sine table" "Welch" "packet/control" "other"}
foreach class $classes {
    set failing($class) 0
    set near_count($class) 0
    set worst($class) {}
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set seen [dict create]
foreach path $paths {
    set end_name [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $end_name]} {
        continue
    }
    dict set seen $end_name 1
    set slack [get_property $path slack]
    set class [path_class $path]
    if {$slack < 0} {
        incr failing($class)
    } elseif {$slack < $near} {
        incr near_count($class)
    }
    if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
        set start [get_property $path startpoint]
        set start_instance [instance_of $start]
        set end_instance [instance_of [get_property $path endpoint]]
        set skew "-"
        if {[dict exists $clock_arrival $start_instance] && [dict exists $clock_arrival $end_instance]} {
            set skew [format %.3f [expr {[dict get $clock_arrival $end_instance] - [dict get $clock_arrival $start_instance]}]]
        }
        set worst($class) [list $slack [get_full_name $start] $end_name $skew]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $report_file w]
set clock_period [get_property [get_clocks core_clk] period]
puts $handle [format "core_clk period %.3f ns, near margin %.3f ns, slow corner, %s" $clock_period $near $def]
puts $handle [format "%-18s %7s %7s %9s %8s  %s" class failing near worst_ns skew_ns "worst path"]
set total_failing 0
set total_near 0
foreach class $classes {
    incr total_failing $failing($class)
    incr total_near $near_count($class)
    if {$worst($class) eq ""} {
        puts $handle [format "%-18s %7d %7d %9s %8s  %s" $class 0 0 "-" "-" "-"]
    } else {
        lassign $worst($class) slack start end skew
        puts $handle [format "%-18s %7d %7d %9.3f %8s  %s -> %s" $class $failing($class) $near_count($class) \
            $slack $skew $start $end]
    }
}
puts $handle [format "%-18s %7d %7d" total $total_failing $total_near]
close $handle

set handle [open $report_file]
puts -nonewline [read $handle]
close $handle
puts "timing_classes: $total_failing failing and $total_near near endpoints of [dict size $seen] at [format %.3f $clock_period] ns"
