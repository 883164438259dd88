# ============================================================================
# eco2_picture.tcl   Picture of ECO 2's nets on the routed layout
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
source $::env(ECO_NETS)

# Every other wire is hidden, and the change's nets are highlighted over
# the cells, from the control down to the fold
proc draw_change {} {
    global eco_touched_nets
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $eco_touched_nets {
        if {![string match *tie_net* $name]} {
            select -type Net -name $name -highlight 0
        }
    }
    gui::clear_selections
    save_image -area {140 300 760 960} -width 900 $::env(PICTURE_OUT)
}

gui::show {if {[catch draw_change message]} {puts "eco2_picture: $message"}; exit}
