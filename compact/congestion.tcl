# ============================================================================
# congestion.tcl   Routing-demand map of a placed layout, for comparisons
# ============================================================================

# Draws the placed DEF of the build in FLOW_BUILD with the estimated
# routing congestion (RUDY) of its nets over it, for comparing floorplans
# before any route: build/.../probe/congestion.png.

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $build_dir/detail_place/detail_place.def
file mkdir $build_dir/probe

proc draw_congestion {} {
    global build_dir
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_heatmap RUDY rebuild
    gui::set_heatmap RUDY ShowLegend 1
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    set block [ord::get_db_block]
    set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set die   [$block getDieArea]
    save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
        -width 640 $build_dir/probe/congestion.png
}

gui::show {draw_congestion; exit}
