# ============================================================================
# libraries.tcl   Kit views for every layout stage
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
}

read_liberty $cell_lib
foreach macro $macro_cells {
    read_liberty $sram_dir/lib/${macro}_$macro_corner.lib
}
