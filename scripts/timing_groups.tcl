# ============================================================================
# timing_groups.tcl   Worst setup paths of the final layout by group
# ============================================================================

source scripts/layout_views.tcl

set def         [require_env CHECK_DEF]
set parasitics  [require_env CHECK_PARASITICS]
set report_file [require_env CHECK_REPORT]

read_layout slow $def $parasitics
read_constraints [list constraints/mode_func.sdc $func_clocks $func_ports]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set sram_outputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"]
set multiplier_cells [get_cells -hierarchical u_transform.g_four_multipliers.u_multiplier*]
set multiplier_pins [get_pins -of_objects $multiplier_cells -filter "direction == input"]

set groups [list \
    "SRAM read"   [list -through $sram_outputs] \
    "multipliers" [list -to $multiplier_pins] \
    "crossings"   [list -from [get_clocks fabric_clk] -to [get_clocks core_clk]] \
    "crossings"   [list -from [get_clocks core_clk] -to [get_clocks fabric_clk]] \
    "all"         [list -from [get_clocks core_clk] -to [get_clocks core_clk]]]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set handle [open $report_file w]
puts $handle [format "%-12s %9s  %-58s %s" group slack_ns startpoint endpoint]
foreach {name arguments} $groups {
    set count [expr {$name eq "all" ? 5 : 1}]
    set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "timing_groups: no path in the group $name"
    }
    foreach path $paths {
        puts $handle [format "%-12s %9.3f  %-58s %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $handle

set handle [open $report_file]
puts [read $handle]
close $handle
