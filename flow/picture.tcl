# ============================================================================
# picture.tcl   Picture of the placed layout
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $build_dir/detail_place/detail_place.def

save_image -resolution 1.0 $build_dir/detail_place/batten_sqm.png
