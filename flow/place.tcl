# ============================================================================
# place.tcl   Port buffers, tie cells and timing-driven global placement
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/netlist.tcl

read_db $build_dir/pdn/pdn.odb
read_constraints $constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Netlist preparation
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Later repairs would take out a port buffer that does not pay for itself
# in time, but every switching port must keep one
set_opt_config -keep_port_buffers 1
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
require_supplies place

# ----------------------------------------------------------------------------
# Front-end region in the west column
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Registers keep their unit's name, and a gate joins the front end when
# every load it drives belongs to it
foreach inst [$block getInsts] {
    set front($inst) [regexp "^([join $front_end_units |])\\." [$inst getName]]
}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {$front($inst) || [[$inst getMaster] isBlock]} {
            continue
        }
        set loads 0
        set outside 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            incr outside [llength [$net getBTerms]]
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal]} {
                    incr loads
                    if {!$front([$sink getInst])} {
                        incr outside
                    }
                }
            }
        }
        if {$loads && !$outside} {
            set front($inst) 1
            set changed 1
        }
    }
}

set members {}
set front_area 0.0
foreach inst [$block getInsts] {
    if {$front($inst)} {
        lappend members $inst
        set master [$inst getMaster]
        set front_area [expr {$front_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# The column runs from the core's west edge to the keep-out of the first
# macro, or of the first of the macros that the settings name. The region
# rises from the core's south edge, or from the keep-out of the macros that
# the settings name, past the sample pins, as far as the front end needs.
set core  [$block getCoreArea]
set east  [$core xMax]
set west  [$core xMin]
set south [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [lindex [split [$inst getName] .] 0]
    if {![llength $front_east_macros] || $macro in $front_east_macros} {
        set east [expr {min($east, [[$inst getBBox] xMin] - round($macro_halo * $dbu))}]
    }
    if {$macro in $front_south_macros} {
        set south [expr {max($south, [[$inst getBBox] yMax] + round($macro_halo * $dbu))}]
    }
}

set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set column_rows [expr {int(ceil($front_area / $front_density / (double($east - $west) / $dbu) / (double($row_height) / $dbu)))}]
set south       [expr {[$core yMin] + int(ceil(double($south - [$core yMin]) / $row_height)) * $row_height}]
set north       [expr {$south + $column_rows * $row_height}]
if {![llength $members] || $north > [$core yMax]} {
    error "place: [llength $members] front-end cells of [format %.0f $front_area] um2 do not fit the column"
}

set region [odb::dbRegion_create $block front_end]
odb::dbBox_create $region $west $south $east $north
set group [odb::dbGroup_create $region front_end]
foreach inst $members {
    $group addInst $inst
}
puts [format "place: %d front-end cells, %.0f um2, in the column %.2f-%.2f x %.2f-%.2f um" \
    [llength $members] $front_area [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] \
    [expr {double($south) / $dbu}] [expr {double($north) / $dbu}]]

# ----------------------------------------------------------------------------
# SRAM gates and read registers at their pins
# ----------------------------------------------------------------------------

# Where the settings ask, each SRAM wrapper's clock gate stands in the
# third row beyond the keep-out on its macro's pin side, in line with its
# clock pins, and the read registers of the listed macros stand in the
# first two rows there, each in line with its output pin. The registers
# are held through global placement and legalized with every other cell.
# The gates stay fixed to the end, because the tree builder moves a free
# gate towards the registers of its branch, hundreds of um from its macro.
proc place_at_pin {inst macro x row} {
    global block dbu macro_halo
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set box  [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$macro getOrient] in {R0 MY}} {
        set rows [expr {int(floor(double([$box yMin] - $halo - [$core yMin]) / [$site getHeight])) - 1 - $row}]
    } else {
        set rows [expr {int(ceil(double([$box yMax] + $halo - [$core yMin]) / [$site getHeight])) + $row}]
    }
    set sites [expr {round(($x - [[$inst getMaster] getWidth] / 2.0 - [$core xMin]) / [$site getWidth])}]
    set y [expr {[$core yMin] + $rows * [$site getHeight]}]
    foreach db_row [$block getRows] {
        if {[[$db_row getBBox] yMin] == $y} {
            $inst setOrient [$db_row getOrient]
        }
    }
    $inst setLocation [expr {[$core xMin] + $sites * [$site getWidth]}] $y
    $inst setPlacementStatus FIRM
}

set gates  {}
set pinned {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    if {$sram_gate_reach ne ""} {
        set xs {}
        foreach pin $sram_clock_pins {
            set iterm [$macro findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                set gate [[driver_of [$iterm getNet]] getInst]
            }
        }
        if {[llength $xs]} {
            if {[[$gate getMaster] getName] ne $clock_gate_cell} {
                error "place: the clock pins of [$macro getName] hang from [$gate getName], not a clock gate"
            }
            place_at_pin $gate $macro [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] 2
            lappend gates $gate
        }
    }
    if {[lindex [split [$macro getName] .] 0] ni $sram_read_registers} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        regexp {\[([0-9]+)\]} [[$iterm getMTerm] getName] whole bit
        lassign [$iterm getAvgXY] found x y
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal] && [[[$sink getInst] getMaster] getName] in $scan_twins} {
                place_at_pin [$sink getInst] $macro $x [expr {$bit % 2}]
                lappend pinned [$sink getInst]
            }
        }
    }
}
if {[llength $gates] || [llength $pinned]} {
    puts "place: [llength $gates] SRAM wrapper gates fixed and [llength $pinned] read registers held at their pins"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -virtual_cts -density $place_density

foreach inst $pinned {
    $inst setPlacementStatus PLACED
}

# The region ends with global placement. Repair and clock buffers join no
# group, and detailed placement would push those of the front end out of
# the column.
foreach inst [$group getInsts] {
    $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Spare cells, where the settings ask for them, join the placed design
if {$spare_groups > 0} {
    source flow/spares.tcl
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max

file mkdir $build_dir/place
write_db $build_dir/place/place.odb

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

# Scan data pins wait for stitching and have no net yet
require_constrained place
