# ============================================================================
# branch_picture.tcl   Picture of one gated clock branch of 2.2
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set gate  [$block findInst $::env(PICTURE_GATE)]
if {$gate eq "NULL"} {
    error "branch_picture: no instance $::env(PICTURE_GATE)"
}

# Every clock net below the unit gate, through buffers and the gates below
set branch {}
set queue [list [[$gate findITerm GCLK] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend branch [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        foreach output {X GCLK} {
            set out [$inst findITerm $output]
            if {$out ne "NULL" && [$out getNet] ne "NULL" &&
                ([string match sg13g2_buf_* $master] || [string match *slgcp* $master])} {
                lappend queue [$out getNet]
            }
        }
    }
}
set trunk [[[$gate findITerm CLK] getNet] getName]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set box   [$block getDieArea]
set die   [list 0 0 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
puts "branch_picture: [llength $branch] clock nets below $::env(PICTURE_GATE), fed by $trunk"

# The branch in one colour and the trunk net that feeds its gate in another,
# with every other wire hidden
proc draw_branch {} {
    global branch trunk
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $branch {
        select -type Net -name $name -highlight 0
    }
    select -type Net -name $trunk -highlight 1
    gui::clear_selections
    global die
    save_image -area $die -width 900 $::env(PICTURE_OUT)
}

gui::show {if {[catch draw_branch message]} {puts "branch_picture: $message"}; exit}
