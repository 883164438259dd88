# ============================================================================
# units.tcl   Cells coloured by unit, and channel densities
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
}

set layout  [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/detail_place/detail_place.def"}]
set picture [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$build_dir/detail_place/units.png"}]
read_def $layout

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Unit of each cell
# ----------------------------------------------------------------------------

# Registers keep their module's name. A gate takes the unit of the cells
# that it alone feeds, so logic shared by two units, or driving a port,
# stays without one.
proc unit_of_name {name} {
    if {[regexp {^u_wipeoff\.(phase|frequency|loaded)($|[^a-z_])} $name]} {
        return carrier_nco
    }
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] ||
        [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    lappend cells $inst
    set unit($inst) [unit_of_name [$inst getName]]
}

set changed 1
while {$changed} {
    set changed 0
    foreach inst $cells {
        if {$unit($inst) ne ""} {
            continue
        }
        set found ""
        set shared 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                set shared 1
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set load [$sink getInst]
                set load_unit [expr {[info exists unit($load)] ? $unit($load) : ""}]
                if {$load_unit eq "" || ($found ne "" && $load_unit ne $found)} {
                    set shared 1
                } else {
                    set found $load_unit
                }
            }
        }
        if {!$shared && $found ne ""} {
            set unit($inst) $found
            set changed 1
        }
    }
}

# ----------------------------------------------------------------------------
# Places of the units
# ----------------------------------------------------------------------------

proc area_of {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set report [open [file rootname $picture].txt w]
puts $report "layout $layout"
puts $report ""
puts $report [format "%-14s %7s %11s %9s %9s   %s" unit cells area_um2 x_um y_um box_um]
foreach inst $cells {
    set name $unit($inst)
    if {$name eq ""} {
        set name (shared)
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend xs($name) $x
    lappend ys($name) $y
    set total($name) [expr {([info exists total($name)] ? $total($name) : 0.0) + [area_of $inst]}]
}
foreach name [lsort [array names xs]] {
    set count [llength $xs($name)]
    set sorted_x [lsort -real $xs($name)]
    set sorted_y [lsort -real $ys($name)]
    set low  [expr {int(0.05 * $count)}]
    set high [expr {int(0.95 * $count)}]
    puts $report [format "%-14s %7d %11.0f %9.1f %9.1f   %.0f-%.0f x %.0f-%.0f" $name $count $total($name) \
        [lindex $sorted_x [expr {$count / 2}]] [lindex $sorted_y [expr {$count / 2}]] \
        [lindex $sorted_x $low] [lindex $sorted_x $high] [lindex $sorted_y $low] [lindex $sorted_y $high]]
}

# ----------------------------------------------------------------------------
# Butterfly to the FFT banks
# ----------------------------------------------------------------------------

# Manhattan distance from the butterfly's median cell (u_transform, the
# multipliers among it) to the middle of each FFT bank's pin edge
puts $report ""
if {[info exists xs(u_transform)]} {
    set count [llength $xs(u_transform)]
    set bx [lindex [lsort -real $xs(u_transform)] [expr {$count / 2}]]
    set by [lindex [lsort -real $ys(u_transform)] [expr {$count / 2}]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp {^(u_fft_ram[01])\.} [$inst getName] -> bank]} {
            continue
        }
        set box [$inst getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set py [expr {([$inst getOrient] in {R0 MY} ? [$box yMin] : [$box yMax]) / double($dbu)}]
        puts $report [format "butterfly %s: median (%.0f, %.0f) to pin edge (%.0f, %.0f), %.0f um" \
            $bank $bx $by $px $py [expr {abs($bx - $px) + abs($by - $py)}]]
    }
}

# ----------------------------------------------------------------------------
# Channels from the macro rows
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

# Rows of macros, south to north, by the height of their centres
set macros [lsort -real -command {apply {{a b} {
    expr {([lindex $a 1] + [lindex $a 3]) - ([lindex $b 1] + [lindex $b 3]) < 0 ? -1 : 1}
}}} $macros]
set rows {}
set row {}
foreach box $macros {
    if {[llength $row] && [lindex $box 1] > [lindex [lindex $row end] 3] - 1.0} {
        lappend rows $row
        set row {}
    }
    lappend row $box
}
lappend rows $row
if {[llength $rows] != 4} {
    error "units: [llength $rows] macro rows found, expected four"
}

proc row_edge {row index pick} {
    set values {}
    foreach box $row {
        lappend values [lindex $box $index]
    }
    return [tcl::mathfunc::$pick {*}$values]
}

lassign $rows south lower upper north

# The column runs east to the first macro that does not stand at the core's
# west edge, and between the edge macros of the south and north rows
set column_east $core_urx
set column_south $core_lly
set column_north $core_ury
foreach box $macros {
    if {[lindex $box 0] > $core_llx + $macro_halo + 1.0} {
        set column_east [expr {min($column_east, [lindex $box 0] - $macro_halo)}]
    }
}
foreach box $macros {
    if {[lindex $box 0] <= $core_llx + $macro_halo + 1.0} {
        if {$box in $south} {
            set column_south [expr {max($column_south, [lindex $box 3] + $macro_halo)}]
        } elseif {$box in $north} {
            set column_north [expr {min($column_north, [lindex $box 1] - $macro_halo)}]
        }
    }
}

# The passage is the widest stretch of the middle band, east of the column,
# that no macro of the band or its keep-out covers
set covered {}
foreach box [concat $lower $upper] {
    lappend covered [list [expr {[lindex $box 0] - $macro_halo}] [expr {[lindex $box 2] + $macro_halo}]]
}
set covered [lsort -real -index 0 $covered]
set passage_west $column_east
set passage_east $column_east
set reach $column_east
foreach span [concat $covered [list [list $core_urx $core_urx]]] {
    lassign $span from to
    if {$from - $reach > $passage_east - $passage_west} {
        set passage_west $reach
        set passage_east $from
    }
    set reach [expr {max($reach, $to)}]
}

set channels [list \
    column    [list $core_llx $column_south $column_east $column_north] \
    transform [list $column_east [expr {[row_edge $upper 3 max] + $macro_halo}] $core_urx [expr {[row_edge $north 1 min] - $macro_halo}]] \
    chip      [list $column_east [expr {[row_edge $south 3 max] + $macro_halo}] $core_urx [expr {[row_edge $lower 1 min] - $macro_halo}]] \
    passage   [list $passage_west [expr {[row_edge $lower 1 min] - $macro_halo}] $passage_east [expr {[row_edge $upper 3 max] + $macro_halo}]] \
    core      [list $core_llx $core_lly $core_urx $core_ury]]

# ----------------------------------------------------------------------------
# Densities
# ----------------------------------------------------------------------------

# Cell area over row area, for each channel and in bins of 50 um, whose
# 95th percentile shows the crowded parts
set bin 50.0

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

set row_boxes {}
foreach db_row [$block getRows] {
    set box [$db_row getBBox]
    lappend row_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

puts $report ""
puts $report [format "%-10s %-26s %11s %11s %8s %10s %11s" channel box_um rows_um2 cells_um2 density bin_p95 front_um2]
foreach {channel box} $channels {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $bin)))}]
    set lines   [expr {max(1, int(ceil(($y1 - $y0) / $bin)))}]
    array unset bin_rows
    array unset bin_cells
    set row_area 0.0
    foreach row_box $row_boxes {
        set row_area [expr {$row_area + [overlap $row_box $box]}]
    }
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $lines} {incr j} {
            set bin_box [list [expr {$x0 + $i * $bin}] [expr {$y0 + $j * $bin}] \
                [expr {min($x1, $x0 + ($i + 1) * $bin)}] [expr {min($y1, $y0 + ($j + 1) * $bin)}]]
            set bin_rows($i,$j) 0.0
            set bin_cells($i,$j) 0.0
            foreach row_box $row_boxes {
                set bin_rows($i,$j) [expr {$bin_rows($i,$j) + [overlap $row_box $bin_box]}]
            }
        }
    }
    set cell_area  0.0
    set front_area 0.0
    foreach inst $cells {
        set cell_box [$inst getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0 / $dbu}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0 / $dbu}]
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
            continue
        }
        set area [area_of $inst]
        set cell_area [expr {$cell_area + $area}]
        if {$unit($inst) in {u_input u_code_nco u_wipeoff carrier_nco}} {
            set front_area [expr {$front_area + $area}]
        }
        set key [expr {int(($x - $x0) / $bin)}],[expr {int(($y - $y0) / $bin)}]
        set bin_cells($key) [expr {$bin_cells($key) + $area}]
    }
    set densities {}
    foreach key [array names bin_rows] {
        if {$bin_rows($key) > 0.5 * $bin * $bin} {
            lappend densities [expr {$bin_cells($key) / $bin_rows($key)}]
        }
    }
    set densities [lsort -real $densities]
    set p95 [expr {[llength $densities] ? [lindex $densities [expr {int(0.95 * ([llength $densities] - 1))}]] : 0.0}]
    puts $report [format "%-10s %-26s %11.0f %11.0f %7.1f%% %9.1f%% %11.0f" $channel \
        [format "%.0f-%.0f x %.0f-%.0f" $x0 $x1 $y0 $y1] $row_area $cell_area \
        [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}] [expr {100.0 * $p95}] $front_area]
}
close $report

set handle [open [file rootname $picture].txt]
puts [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Highlight groups in their drawing order: green, yellow, cyan, magenta,
# red, dark green, dark magenta and blue
set colours {
    u_input     0
    u_code_nco  1
    u_wipeoff   2
    carrier_nco 3
    u_fold      4
    u_transform 5
    u_eye       6
    u_packet    7
}

proc draw_units {} {
    global cells unit colours picture block dbu
    foreach inst $cells {
        if {[dict exists $colours $unit($inst)]} {
            gui::highlight_inst [$inst getName] [dict get $colours $unit($inst)]
        }
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set die [$block getDieArea]
    save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
        -width 800 $picture
}

# Highlights need the main window, so the picture is drawn inside an
# offscreen one that closes when done
gui::show {draw_units; exit}
