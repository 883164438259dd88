# ============================================================================
# picture.tcl   Pictures of a layout stage
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
}

# PICTURE_DEF names the layout and PICTURE_OUT the picture, one micron a
# pixel; with PICTURE_SMALL a copy about 1000 pixels wide (or
# PICTURE_SMALL_WIDTH) is drawn too
set layout  [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/detail_place/detail_place.def"}]
set picture [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$build_dir/detail_place/batten_sqm.png"}]
read_def $layout

save_image -resolution 1.0 $picture
if {[info exists ::env(PICTURE_SMALL)]} {
    set small_width [expr {[info exists ::env(PICTURE_SMALL_WIDTH)] ? $::env(PICTURE_SMALL_WIDTH) : 1000}]
    save_image -width $small_width $::env(PICTURE_SMALL)
}

# Crowded places of a global route that overflowed
if {[info exists ::env(PICTURE_MARKERS)]} {
    gui::load_drc $::env(PICTURE_MARKERS)
    save_image -resolution 1.0 [file rootname $picture]_congestion.png
}
