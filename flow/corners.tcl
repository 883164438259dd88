# ============================================================================
# corners.tcl   Slow and fast views for repair and reports
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
}

define_corners {*}[dict keys $corner_views]
dict for {corner views} $corner_views {
    lassign $views cell_view macro_view
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
    foreach macro $macro_cells {
        read_liberty -corner $corner $sram_dir/lib/${macro}_$macro_view.lib
    }
}
