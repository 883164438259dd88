# ============================================================================
# finish.tcl   Final views, GDS and extracted timing
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist.tcl

read_db $build_dir/eco_shift/eco_shift.odb
set ::clock_tree_built 1
read_constraints $constraints
source $platform_dir/setRC.tcl

set out $build_dir/final
file mkdir $out

# ----------------------------------------------------------------------------
# Checks on the routed database
# ----------------------------------------------------------------------------

check_placement -verbose
require_supplies finish
set antenna_faults [check_antennas -report_file $out/antenna.txt]
if {$antenna_faults > 0} {
    error "finish: $antenna_faults antenna violations"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db      $out/$design_top.odb
write_def     $out/$design_top.def
write_verilog $out/$design_top.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $out/${design_top}_power.v

# The GDS is merged from the DEF by KLayout
set merge_args [list --def $out/$design_top.def --tech $platform_dir/sg13g2.lyt --top $design_top \
    --lef $tech_lef --lef $cell_lef --gds $platform_dir/gds/sg13g2_stdcell.gds \
    --kit-gds $platform_dir/gds/sg13g2_stdcell.gds --allow-empty $gds_allow_empty --out $out/$design_top.gds]
foreach macro $macro_cells {
    lappend merge_args --lef $sram_dir/lef/$macro.lef --gds $sram_dir/gds/$macro.gds
}
puts [exec $::env(PYTHON_EXE) flow/gds_merge.py {*}$merge_args 2>@1]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef $out/$design_top.spef
foreach corner [dict keys $corner_views] {
    read_spef -corner $corner $out/$design_top.spef
}

proc slack_summary {handle corner delay} {
    foreach clock [all_clocks] {
        set paths [find_timing_paths -path_delay $delay -scenes $corner -path_group [get_name $clock] \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        set worst 1e9
        set total 0.0
        set failing 0
        foreach path $paths {
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts $handle [format "%-6s %-5s %-12s %10.3f %12.3f %8d %10d" \
            $corner $delay [get_name $clock] $worst $total $failing [llength $paths]]
    }
}

set summary [open $out/timing.txt w]
puts $summary [format "%-6s %-5s %-12s %10s %12s %8s %10s" corner check clock wns_ns tns_ns failing endpoints]
foreach corner [dict keys $corner_views] {
    slack_summary $summary $corner max
    slack_summary $summary $corner min
}
close $summary

foreach corner [dict keys $corner_views] {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
        -digits 3 > $out/setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
        -digits 3 > $out/hold_$corner.txt
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators \
        > $out/electrical_$corner.txt
}
clock_spread $out/clock_spread.txt
report_design_area > $out/area.txt
report_cell_usage > $out/cells.txt

set handle [open $out/timing.txt]
puts [read $handle]
close $handle
