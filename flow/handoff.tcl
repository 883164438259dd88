# ============================================================================
# handoff.tcl   Block views for chip integration, one corner a session
# ============================================================================

source flow/settings.tcl
source flow/netlist.tcl

# Each corner is written in a session of its own: with several corners
# loaded, every timing view would take the slow clock-to-output
set corner $::env(HANDOFF_CORNER)
lassign [dict get $handoff_views $corner] cell_view macro_view

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macro_cells {
    read_liberty $sram_dir/lib/${macro}_$macro_view.lib
}

read_db $build_dir/final/$design_top.odb
set ::clock_tree_built 1

# The views take the function mode, from a copy of the port constraints
# without the slow library's driving cell, which would be counted into
# every arc
set out $::env(HANDOFF_DIR)
read_constraints [list constraints/mode_func.sdc constraints/clocks_func.sdc $out/ports_view.sdc]

# ----------------------------------------------------------------------------
# Parasitics and timing view
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef $out/${design_top}_$corner.spef
read_spef $out/${design_top}_$corner.spef

write_timing_model -library_name ${design_top}_$corner $out/${design_top}_$corner.lib

# ----------------------------------------------------------------------------
# Corner-free views, once
# ----------------------------------------------------------------------------

if {$corner eq [lindex [dict keys $handoff_views] 0]} {
    write_abstract_lef -bloat_occupied_layers $out/$design_top.lef
    write_verilog $out/$design_top.v
    write_sdc -map_hpins $out/$design_top.sdc
}
