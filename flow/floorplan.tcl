# ============================================================================
# floorplan.tcl   Die, rows, macros, keep-outs and pins
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/netlist.tcl

read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_constraints $constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core size from the synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Spare cells, made after global placement, count into the core size
set planned_area [spare_area]
set core_target [expr {($cell_area + $planned_area + $macro_area) / $core_utilization}]

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h  [expr {double([$site getHeight]) / $dbu}]

# Rows start on the site grid of the die, so each margin is the least whole
# number of sites or rows that reaches the core margin
set margin_x [expr {ceil($core_margin / $site_w - 1e-6) * $site_w}]
set margin_y [expr {ceil($core_margin / $row_h - 1e-6) * $row_h}]

# Die width is the aspect times die height: solve for the die height that
# gives the target core area, then round the core to whole rows and sites
set a $die_aspect
set b [expr {2.0 * $a * $margin_y + 2.0 * $margin_x}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_h [expr {round(($die_height - 2.0 * $margin_y) / $row_h) * $row_h}]
set die_h  [expr {$core_h + 2.0 * $margin_y}]
set core_w [expr {round(($a * $die_h - 2.0 * $margin_x) / $site_w) * $site_w}]
set die_w  [expr {$core_w + 2.0 * $margin_x}]

if {[llength $core_size]} {
    lassign $core_size core_w core_h
    set die_w [expr {$core_w + 2.0 * $margin_x}]
    set die_h [expr {$core_h + 2.0 * $margin_y}]
}

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_w $core_h $die_w $die_h [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
if {$planned_area > 0.0} {
    puts [format "floorplan: with %.0f um2 of planned cells, utilization %.2f%%" $planned_area \
        [expr {100.0 * ($cell_area + $planned_area + $macro_area) / ($core_w * $core_h)}]]
}

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]] \
    -site $site_name

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Offsets put a track on every site edge and every row's pin grid
set x_offset [expr {fmod($margin_x, $track_pitch_x)}]
set y_offset [expr {fmod($margin_y, $track_pitch_y)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -x_offset $x_offset \
        -y_pitch $track_pitch_y -y_offset $y_offset
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc find_macro {block name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string first "$name." [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: $name holds [llength $found] macros, expected one"
    }
    return [lindex $found 0]
}

proc snap {value origin step direction} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$origin + $steps * $step}]
}

set core     [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

foreach {name row orient rule neighbour} $macro_plan {
    set inst [find_macro $block $name]
    set macro_inst($name) $inst
    set width($name)  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height($name) [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    lappend rows($row) $name
}

proc tallest {names} {
    upvar height height
    set most 0.0
    foreach name $names {
        set most [expr {max($most, $height($name))}]
    }
    return $most
}

# The middle band divides the free height as band_split says: at a half,
# the transform channel (north of it) and the chip-domain channel (south
# of it) are equally high
set north_h [tallest $rows(north)]
set south_h [tallest $rows(south)]
set lower_h [tallest $rows(lower)]
set upper_h [tallest $rows(upper)]
set band_h  [expr {$lower_h + $band_gap + $upper_h}]
set free_h  [expr {($core_ury - $macro_halo - $north_h) - ($core_lly + $macro_halo + $south_h) - $band_h}]
if {$free_h <= 0} {
    error "floorplan: the core is [format %.1f $free_h] um too low for the macro rows"
}
set band_lly [snap [expr {$core_lly + $macro_halo + $south_h + $free_h * $band_split}] $core_lly $row_h up]
set band_ury [expr {$band_lly + $band_h}]

foreach {name row orient rule neighbour} $macro_plan {
    switch $row {
        north { set y [expr {$core_ury - $macro_halo - $height($name)}] ; set way down }
        south { set y [expr {$core_lly + $macro_halo}]                  ; set way up }
        lower { set y $band_lly                                        ; set way up }
        upper { set y [expr {$band_ury - $height($name)}]               ; set way up }
    }
    switch $rule {
        west  { set x [expr {$core_llx + $west_column}] ; set side up }
        edge  { set x [expr {$core_llx + $macro_halo}] ; set side up }
        east  { set x [expr {$core_urx - $macro_halo - $width($name)}] ; set side down }
        after { set x [expr {$x_at($neighbour) + $width($neighbour) + 2.0 * $macro_halo}] ; set side up }
        align { set x $x_at($neighbour) ; set side up }
    }
    set x [snap $x $core_llx $site_w $side]
    set y [snap $y $core_lly $row_h $way]
    set x_at($name) $x
    set y_at($name) $y
    if {$x + $width($name) + $macro_halo > $core_urx + 1e-6 || $y + $height($name) > $core_ury + 1e-6} {
        error "floorplan: $name at ($x, $y) leaves the core"
    }
    place_macro -macro_name [$macro_inst($name) getName] -location [list $x $y] -orientation $orient -exact
    $macro_inst($name) setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $macro_inst($name) $halo $halo $halo $halo
    puts [format "floorplan: %-15s %s at (%.2f, %.2f)" $name $orient $x $y]
}

# Macros must lie on the manufacturing grid and clear of one another
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach {name row orient rule neighbour} $macro_plan {
    set box [$macro_inst($name) getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: $name is off the manufacturing grid"
    }
    foreach {other row2 orient2 rule2 neighbour2} $macro_plan {
        if {$other ne $name} {
            set other_box [$macro_inst($other) getBBox]
            if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
                [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
                error "floorplan: $name overlaps $other"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Rows and blockages
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The strip between the back-to-back halves of the middle band is closed:
# cells there would be far from every pin they serve
set lower_top [expr {$band_lly + $lower_h}]
foreach name $rows(upper) {
    set bottom $y_at($name)
    set left   [expr {max($core_llx, $x_at($name) - $macro_halo)}]
    set right  [expr {min($core_urx, $x_at($name) + $width($name) + $macro_halo)}]
    create_blockage -region [list $left $lower_top $right $bottom]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_named {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

lassign $north_gap gap_west gap_east
set gap_begin [expr {$x_at($gap_west) + $width($gap_west) + $macro_halo}]
set gap_end   [expr {$x_at($gap_east) - $macro_halo}]

# A layout that keeps an earlier abstract takes every pin's layer and shape
# from that abstract's LEF
proc lef_pin_shapes {lef} {
    set handle [open $lef]
    set shapes {}
    set pin ""
    set layer ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line whole name]} {
            set pin $name
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line whole name]} {
            set layer $name
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line whole x0 y0 x1 y1]} {
            dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
        } elseif {[regexp {^\s*END\s+(\S+)} $line whole name] && $name eq $pin} {
            set pin ""
        }
    }
    close $handle
    return $shapes
}

if {$pin_places ne ""} {
    set shapes [lef_pin_shapes $pin_places]
    set placed 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
            error "floorplan: port $name has no single pin shape in $pin_places"
        }
        lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    puts "floorplan: $placed pins placed as in $pin_places"
} else {
    set_io_pin_constraint -pin_names [ports_named $west_pins]  -region left:*
    set_io_pin_constraint -pin_names [ports_named $east_pins]  -region right:*
    set_io_pin_constraint -pin_names [ports_named $north_pins] -region top:$gap_begin-$gap_end
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

file mkdir $build_dir/floorplan
write_db  $build_dir/floorplan/floorplan.odb
write_def $build_dir/floorplan/floorplan.def
