# ============================================================================
# eco2_edit.tcl   Spare cells rewired by the change list
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]

set out $build_dir/eco_edit
file mkdir $out

set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco2_edit: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2_edit: no pin $inst_name/$pin"
    }
    return $iterm
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco2_edit: no net $name"
    }
    return $net
}

# Spare gates and their ties are dont_touch, which also guards their pins,
# so each edit lifts it for the moment of the change
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    foreach item [list $old $net] {
        if {$item ne "NULL"} {
            dict set nets_held $item [$item isDoNotTouch]
            $item setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach item [list $old $net] {
        if {$item ne "NULL"} {
            $item setDoNotTouch [dict get $nets_held $item]
        }
    }
    $inst setDoNotTouch $held
}

proc touch {net_name} {
    dict set ::touched $net_name 1
}

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco2_edit: net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
    touch $name
}

# A pin that moves must be an input on a net; a spare's output must be open
proc eco_move {inst_name pin net_name} {
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$iterm isOutputSignal]} {
        error "eco2_edit: $inst_name/$pin is not a connected input"
    }
    touch [$old getName]
    reconnect $iterm [find_net $net_name]
    touch $net_name
    lappend ::moves [list $inst_name $pin [$old getName] $net_name]
    dict set ::access $inst_name 1
}

proc eco_drive {inst_name pin net_name} {
    set iterm [find_iterm $inst_name $pin]
    if {[$iterm getNet] ne "NULL" || ![string match spare_* $inst_name]} {
        error "eco2_edit: $inst_name/$pin is not an open spare output"
    }
    reconnect $iterm [find_net $net_name]
    touch $net_name
    lappend ::moves [list $inst_name $pin - $net_name]
    dict set ::access $inst_name 1
}

set touched {}
set access  {}
set moves   {}
source $::env(ECO_CHANGES)

# ----------------------------------------------------------------------------
# Checks of the edited netlist
# ----------------------------------------------------------------------------

if {[llength [$block getInsts]] != $cells_before} {
    error "eco2_edit: the cell count changed"
}

# Each touched net has one driver and from one to eight loads
set fanout_limit 8
foreach name [dict keys $touched] {
    set net [find_net $name]
    set drivers 0
    set loads   0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1 || $loads > $fanout_limit} {
        error "eco2_edit: net $name has $drivers drivers and $loads loads"
    }
    lappend fanouts [format "%-36s %d" $name $loads]
}

# ----------------------------------------------------------------------------
# Neighbours freed for pin access
# ----------------------------------------------------------------------------

# The held route keeps every other wire as it is, and the nets with Metal1
# or Metal2 wire within 1 um of a cell whose pins changed are left to the
# router as well. They are counted here, from the 2.0 wires, before any
# route.
set margin [expr {1 * [$block getDbUnitsPerMicron]}]
set boxes {}
foreach name [dict keys $access] {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

set freed {}
set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
            continue
        }
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
                dict set freed $name 1
                break
            }
        }
        if {[dict exists $freed $name]} {
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------

foreach name [dict keys $touched] {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set handle [open $out/changes.txt w]
puts $handle "# Written by eco/eco2_edit.tcl from $::env(ECO_CHANGES); do not edit"
puts $handle "# instance pin old_net new_net ('-' for an output that was open)"
foreach move $moves {
    puts $handle [format "%-36s %-3s %-28s %s" {*}$move]
}
puts $handle "# touched nets and their loads"
foreach line $fanouts {
    puts $handle $line
}
puts $handle "# nets freed for pin access"
foreach name [lsort [dict keys $freed]] {
    puts $handle $name
}
close $handle

set handle [open $out/nets.tcl w]
puts $handle "# Written by eco/eco2_edit.tcl: nets whose wires are made again"
puts $handle "set eco_touched_nets {"
foreach name [lsort [dict keys $touched]] {
    puts $handle "    {$name}"
}
puts $handle "}"
close $handle

set handle [open $out/access_cells.txt w]
puts $handle [join [lsort [dict keys $access]] "\n"]
close $handle

puts [format "eco2_edit: %d pins moved or driven on %d cells, %d nets touched, %d nets freed for pin access, %d cells as before" \
    [llength $moves] [dict size $access] [dict size $touched] [dict size $freed] [llength [$block getInsts]]]

write_db  $out/eco_edit.odb
write_def $out/eco_edit.def
