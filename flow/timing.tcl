# ============================================================================
# timing.tcl   Placed timing at the slow corner
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/netlist.tcl

read_db $build_dir/detail_place/detail_place.odb
read_constraints $constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set out $build_dir/timing
file mkdir $out

# ----------------------------------------------------------------------------
# Summary by clock
# ----------------------------------------------------------------------------

set summary [open $out/summary.txt w]
puts $summary [format "%-12s %10s %12s %10s %10s" clock wns_ns tns_ns failing endpoints]
foreach clock {core_clk fabric_clk} {
    set paths [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set wns 1e9
    set tns 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
        set wns [expr {min($wns, $slack)}]
    }
    puts $summary [format "%-12s %10.3f %12.3f %10d %10d" $clock $wns $tns $failing [llength $paths]]
}
close $summary

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach clock {core_clk fabric_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/setup_$clock.txt
}
report_checks -path_delay max -format end -group_path_count 200 > $out/setup_ends.txt
report_clock_min_period > $out/min_period.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area > $out/area.txt
report_cell_usage > $out/cells.txt

set handle [open $out/summary.txt]
puts [read $handle]
close $handle
