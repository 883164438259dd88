# ============================================================================
# eco_place.tcl   Netlist edits and placement of the new cells
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set out $build_dir/eco_place
file mkdir $out
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Edits of the netlist difference
# ----------------------------------------------------------------------------

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_place: no net $name"
    }
    return $net
}

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_place: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_place: no pin $inst_name/$pin"
    }
    return $iterm
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_place: no cell $master_name"
    }
    odb::dbInst_create [ord::get_db_block] $master $name
    lappend ::new_cells $name
}

proc eco_connect {inst_name pin net_name} {
    [find_iterm $inst_name $pin] connect [find_net $net_name]
}

proc eco_disconnect {inst_name pin} {
    [find_iterm $inst_name $pin] disconnect
}

proc eco_remove {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_place: no instance $inst_name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst} {
                    error "eco_place: $inst_name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
        }
    }
    lappend ::removed_cells $inst_name
    odb::dbInst_destroy $inst
}

proc eco_remove_net {name} {
    set net [find_net $name]
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        error "eco_place: net $name still has pins"
    }
    odb::dbNet_destroy $net
}

# Filler gives way, and the global router follows every edit from here
remove_fillers
global_route -start_incremental

set new_cells     {}
set removed_cells {}
source $::env(ECO_EDITS)
source $::env(ECO_NETS)
puts "eco_place: [llength $new_cells] cells added, [llength $removed_cells] removed"

# ----------------------------------------------------------------------------
# New cells beside their pins
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells on its nets; cells
# that reach only new cells are placed in a later pass
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach name $new_cells {
        if {[dict exists $placed $name]} {
            continue
        }
        set inst [$block findInst $name]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set other_name [$other_inst getName]
                if {[lsearch -exact $new_cells $other_name] >= 0 && ![dict exists $placed $other_name]} {
                    continue
                }
                set box [$other_inst getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed $name 1
        }
    }
}
if {[dict size $placed] != [llength $new_cells]} {
    error "eco_place: [expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}

# Every 1.0 cell is locked while the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Sizing of the new logic on placement estimates
# ----------------------------------------------------------------------------

# The new cells drive wires from the code NCO across to the control unit.
# They are sized and buffered ahead of routing, with every 1.0 cell and
# every net that the edits left alone held, for the setup margin below.
set eco_setup_margin 1.0
set held_cells {}
foreach inst $locked {
    lappend held_cells [$inst getName]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "FIXED"} {
        lappend held_cells [$inst getName]
    }
}
set free_nets {}
foreach name $eco_touched_nets {
    dict set free_nets $name 1
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $free_nets $name] && ![string match $::env(ECO_PREFIX)_* $name] && [$net getSigType] eq "SIGNAL"} {
        lappend held_nets $name
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that the 1.0 database did not have, for the route and the repair
set known {}
foreach inst $locked {
    dict set known [$inst getName] 1
}
set handle [open $out/new_cells.txt w]
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED" && ![dict exists $known [$inst getName]] && ![string match FILLER* [$inst getName]]} {
        puts $handle [$inst getName]
    }
}
close $handle

filler_placement $filler_cells
global_connect
require_supplies eco_place

# ----------------------------------------------------------------------------
# Global routes of the touched nets
# ----------------------------------------------------------------------------

set rerouted 0
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco_place: wires of $rerouted nets removed"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

write_db  $out/eco_place.odb
write_def $out/eco_place.def
