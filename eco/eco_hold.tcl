# ============================================================================
# eco_hold.tcl   Route of the touched nets with every 1.0 wire held
# ============================================================================

source flow/settings.tcl

# The router moves the wires of regular nets that stand in the way of a
# new wire, so every net that the ECO leaves alone is made special here,
# with its wire shapes as special wires, and only the touched nets are
# routed. This runs on a DEF in a session of its own, and the new wiring
# is spliced into the patched DEF afterwards.
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(ECO_PATCHED_DEF)
source $::env(ECO_NETS)

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set touched {}
foreach name $eco_touched_nets {
    dict set touched $name 1
}

# Wires on the lower layers over a new cell or beside it stay free to move,
# because the router must reach the cell's pins
set access_layers {Metal1 Metal2}
set access_margin 1000
set bin_size      10000
set bins {}
set handle [open $::env(ECO_NEW_CELLS)]
set new_cells [split [string trim [read $handle]] "\n"]
close $handle
foreach name $new_cells {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $access_margin}]
    set y1 [expr {[$box yMin] - $access_margin}]
    set x2 [expr {[$box xMax] + $access_margin}]
    set y2 [expr {[$box yMax] + $access_margin}]
    for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
        for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
            dict lappend bins $bx,$by [list $x1 $y1 $x2 $y2]
        }
    }
}

proc near_new_cell {shape} {
    global bins bin_size
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
        for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
            if {![dict exists $bins $bx,$by]} {
                continue
            }
            foreach box [dict get $bins $bx,$by] {
                lassign $box bx1 by1 bx2 by2
                if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                    return 1
                }
            }
        }
    }
    return 0
}

set grid_step [[ord::get_db_tech] getManufacturingGrid]
set held   0
set freed  0
set shapes 0
set itr    [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set near 0
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    $itr begin $wire
    while {!$near && [$itr next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        if {!$clock && [[$shape getTechLayer] getName] in $access_layers} {
            set near [near_new_cell $shape]
        }
    }
    if {$near} {
        incr freed
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            # A DEF path can't hold a rectangle whose sides are both odd, so
            # such a patch grows by one step of the manufacturing grid. The
            # held shapes only block the router here: the final DEF keeps
            # the wires as they were.
            set y_max [$shape yMax]
            if {[$shape getDX] % 2 && [$shape getDY] % 2} {
                incr y_max $grid_step
            }
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] $y_max NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_hold: $held nets held with $shapes shapes, $freed left free beside new cells, [dict size $touched] nets to route"

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------

file mkdir $::env(ECO_HOLD_DIR)
global_route -verbose
detailed_route -output_drc $::env(ECO_HOLD_DIR)/drc.rpt -verbose 1
write_def $::env(ECO_HOLD_DIR)/routed.def
