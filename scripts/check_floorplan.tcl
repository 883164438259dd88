# ============================================================================
# check_floorplan.tcl   Floorplan and scan targets held on a layout
# ============================================================================

source flow/settings.tcl
source flow/netlist.tcl

set stage $::env(CHECK_STAGE)
set def   $::env(CHECK_DEF)

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $def

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

set passed 0
set failed 0
proc verdict {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check_floorplan: PASS $item ($detail)"
    } else {
        incr failed
        puts "check_floorplan: FAIL $item ($detail)"
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set aspect [expr {$die_w / $die_h}]
verdict die_aspect [expr {abs($aspect - $die_aspect) <= 0.01}] [format "%.4f against %.2f" $aspect $die_aspect]

set margins [list $core_llx $core_lly [expr {$die_w - $core_urx}] [expr {$die_h - $core_ury}]]
set least [tcl::mathfunc::min {*}$margins]
set most  [tcl::mathfunc::max {*}$margins]
verdict core_margin [expr {$least >= $core_margin - 1e-6 && $most < $core_margin + 4.0}] \
    [format "%.2f to %.2f um against %.1f" $least $most $core_margin]

if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    # Spare cells are made after global placement and count as planned
    set planned [spare_area]
    set utilization [expr {($area + $planned) / (($core_urx - $core_llx) * ($core_ury - $core_lly))}]
    if {[llength $core_size]} {
        lassign $core_size want_w want_h
        set core_w [expr {$core_urx - $core_llx}]
        set core_h [expr {$core_ury - $core_lly}]
        verdict core_size [expr {abs($core_w - $want_w) < 0.005 && abs($core_h - $want_h) < 0.005}] \
            [format "%.2f x %.2f um against %.2f x %.2f, utilization %.2f%%" $core_w $core_h $want_w $want_h \
                [expr {100.0 * $utilization}]]
    } else {
        verdict utilization [expr {abs($utilization - $core_utilization) <= 0.005}] \
            [format "%.2f%% against %.0f%%, with %.0f um2 of planned spare cells" [expr {100.0 * $utilization}] \
                [expr {100.0 * $core_utilization}] $planned]
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set boxes {}
set macro_inst {}
foreach {name row orient rule neighbour} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string first "$name." [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        verdict macro/$name 0 "[llength $found] macros found"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    lappend boxes $name $box
    dict set macro_inst $name $inst

    verdict orientation/$name [expr {[$inst getOrient] eq $orient}] "[$inst getOrient] against $orient"
    verdict fixed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]

    set inst_halo [$inst getHalo]
    if {$inst_halo eq "NULL"} {
        verdict halo/$name 0 "no halo"
    } else {
        set sides [list [$inst_halo xMin] [$inst_halo yMin] [$inst_halo xMax] [$inst_halo yMax]]
        verdict halo/$name [expr {[tcl::mathfunc::min {*}$sides] >= $halo}] "[lmap side $sides {um $side}] um"
    }

    set inside [expr {[um [$box xMin]] - $macro_halo >= $core_llx - 1e-6 && [um [$box yMin]] - $macro_halo >= $core_lly - 1e-6 &&
                      [um [$box xMax]] + $macro_halo <= $core_urx + 1e-6 && [um [$box yMax]] + $macro_halo <= $core_ury + 1e-6}]
    verdict inside_core/$name $inside [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]

    # The pin edge of an SRAM is its bottom in R0 and MY, its top in MX and R180
    set pin_edge [expr {$orient in {R0 MY} ? "south" : "north"}]
    set pins_ok 1
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            continue
        }
        set distance [expr {$pin_edge eq "south" ? $y - [$box yMin] : [$box yMax] - $y}]
        if {$distance > 2 * $dbu} {
            set pins_ok 0
        }
    }
    verdict pins_face/$name $pins_ok "signal pins on the $pin_edge edge"
}

# Macros never overlap, and only the back-to-back halves of the middle band
# come closer than two halos
set spacing_ok 1
set close {}
foreach {name box} $boxes {
    foreach {other other_box} $boxes {
        if {$name >= $other} {
            continue
        }
        set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        if {max($gap_x, $gap_y) < round($band_gap * $dbu)} {
            set spacing_ok 0
            lappend close "$name/$other"
        }
    }
}
verdict macro_spacing $spacing_ok [expr {$spacing_ok ? "at least $band_gap um between macros" : $close}]

# No standard cell inside a macro's halo
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    foreach {name box} $boxes {
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
            break
        }
    }
}
verdict halo_clear [expr {$intruders == 0}] "$intruders cells inside halos"

set blocked 0
foreach blockage [$block getBlockages] {
    incr blocked
}
verdict band_blockage [expr {$blocked >= [llength [lsearch -all -index 1 [lmap {n r o x y} $macro_plan {list $n $r}] upper]]}] "$blocked placement blockages"

# ----------------------------------------------------------------------------
# SRAM wrapper gates
# ----------------------------------------------------------------------------

# The clock gate that each SRAM clock pin hangs from, through the lead
# buffers of the tree, and its distance from the pin, on a placed layout.
# It is judged where the settings give a reach, and reported for every
# other layout. The read registers of the macros that the settings list
# must each take their output pin's net straight, with no cell ahead.
if {$stage eq "placed"} {
    foreach {name row orient rule neighbour} $macro_plan {
        if {![dict exists $macro_inst $name]} {
            continue
        }
        set inst [dict get $macro_inst $name]
        set farthest 0.0
        set faults {}
        set text {}
        foreach pin $sram_clock_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] ok pin_x pin_y
            set net [$iterm getNet]
            set gate "NULL"
            for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
                set driver [driver_of $net]
                if {$driver eq "NULL"} {
                    break
                }
                set source [$driver getInst]
                set master [[$source getMaster] getName]
                if {$master eq $clock_gate_cell} {
                    set gate $source
                    break
                }
                if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master]} {
                    break
                }
                set net [[$source findITerm A] getNet]
            }
            if {$gate eq "NULL"} {
                lappend faults "$pin hangs from no clock gate"
                continue
            }
            set box [$gate getBBox]
            set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]]
            set farthest [expr {max($farthest, $distance)}]
            lappend text [format "%s %.1f um from %s" [plain_name [$gate getName]] $distance $pin]
        }
        set detail [join [concat $text $faults] ", "]
        if {$detail eq ""} {
            continue
        }
        if {$sram_gate_reach eq ""} {
            puts "check_floorplan: REPORT gate_distance/$name ($detail)"
        } else {
            verdict gate_distance/$name [expr {![llength $faults] && $farthest <= $sram_gate_reach}] \
                "$detail, at most $sram_gate_reach um"
        }
    }

    foreach {name row orient rule neighbour} $macro_plan {
        if {$name ni $sram_read_registers || ![dict exists $macro_inst $name]} {
            continue
        }
        set inst [dict get $macro_inst $name]
        set pins 0
        set farthest 0.0
        set ahead {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            incr pins
            lassign [$iterm getAvgXY] ok pin_x pin_y
            foreach sink [[$iterm getNet] getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set cell [$sink getInst]
                if {[[$cell getMaster] getName] ni $scan_twins} {
                    lappend ahead "[[$iterm getMTerm] getName] to [plain_name [$cell getName]]"
                    continue
                }
                set box [$cell getBBox]
                set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]]
                set farthest [expr {max($farthest, $distance)}]
            }
        }
        verdict read_registers/$name [expr {$pins > 0 && ![llength $ahead]}] \
            [format "%d output pins, registers at most %.1f um away, %d through another cell %s" \
                $pins $farthest [llength $ahead] [lrange $ahead 0 2]]
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spare flops' own gate: enable on the test-mode input, test enable tied
# low, clock from the clock port, and every spare flop behind it through
# tree buffers alone
proc spare_gate_verdict {} {
    global block spare_clock_gate spare_tie_low spare_clock spare_gate_test_port
    set gate [$block findInst spare_clock_gate]
    if {$gate eq "NULL" || [[$gate getMaster] getName] ne $spare_clock_gate} {
        return [list 0 "no $spare_clock_gate named spare_clock_gate"]
    }
    set faults {}
    set tied [[$gate findITerm SCE] getNet]
    set driver [expr {$tied eq "NULL" ? "NULL" : [driver_of $tied]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie_low} {
        lappend faults "SCE not on $spare_tie_low"
    }
    set enable [[$gate findITerm GATE] getNet]
    if {$enable eq "NULL" || [clock_port $enable] ne $spare_gate_test_port} {
        lappend faults "GATE not on $spare_gate_test_port"
    }
    set clock [[$gate findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_port $clock] ne $spare_clock} {
        lappend faults "CLK not on $spare_clock"
    }
    set behind 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_[0-9]+_flop$} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set source "NULL"
        for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                break
            }
            set source [$driver getInst]
            if {![string match {sg13g2_buf_*} [[$source getMaster] getName]]} {
                break
            }
            set net [[$source findITerm A] getNet]
        }
        if {$source ne "NULL" && [$source getName] eq "spare_clock_gate"} {
            incr behind
        } else {
            lappend faults "[$inst getName] not behind the gate"
        }
    }
    return [list [expr {[llength $faults] == 0 && $behind > 0}] \
        "$behind spare flops behind spare_clock_gate, [llength $faults] faults [lrange $faults 0 2]"]
}

# Every planned group is there, clear of the keep-outs and of the strips on
# the macros' pin sides, with its gate inputs and the flop's D and reset on
# tie cells, its gate outputs open, and its flop on the clock of the design
if {$stage eq "placed" && $spare_groups > 0} {
    set keep_out {}
    foreach {name box} $boxes {
        set inst [dict get $macro_inst $name]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        set strip [expr {round($spare_strip * $dbu)}]
        lappend keep_out [list $name $x0 $y0 $x1 $y1]
        if {[$inst getOrient] in {R0 MY}} {
            lappend keep_out [list "$name pin side" $x0 [expr {$y0 - $strip}] $x1 $y0]
        } else {
            lappend keep_out [list "$name pin side" $x0 $y1 $x1 [expr {$y1 + $strip}]]
        }
    }
    # After a metal-only change the pins of its change list carry the nets
    # that the list gives them, and every other spare pin stays tied or open
    set changed {}
    if {[info exists ::env(CHECK_CHANGES)] && $::env(CHECK_CHANGES) ne ""} {
        proc eco_net {name} {}
        proc eco_move {inst pin net} {
            dict set ::changed $inst/$pin $net
        }
        proc eco_drive {inst pin net} {
            dict set ::changed $inst/$pin $net
        }
        source $::env(CHECK_CHANGES)
    }
    set moved {}
    dict for {key net_name} $changed {
        lassign [split $key /] inst_name pin
        set inst [$block findInst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
            lappend moved "$key not on $net_name"
        }
    }

    set spare_masters [concat [dict keys $spare_cells] [list $spare_flop $spare_tie_low $spare_tie_high]]
    # A group's gates, its scan flop and its three tie cells
    set per_group 4
    foreach count [dict values $spare_cells] {
        incr per_group $count
    }
    set found 0
    set flops 0
    set inside {}
    set loose {}
    set bad_flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([0-9]+)_} [$inst getName]]} {
            continue
        }
        incr found
        set master [[$inst getMaster] getName]
        if {$master ni $spare_masters} {
            lappend loose "[$inst getName] is $master"
            continue
        }
        set cell [$inst getBBox]
        foreach item $keep_out {
            lassign $item name x0 y0 x1 y1
            if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                lappend inside "[$inst getName] in $name"
                break
            }
        }
        if {$master in [list $spare_tie_low $spare_tie_high]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {[dict exists $changed [$inst getName]/$pin]} {
                continue
            }
            if {$master eq $spare_flop} {
                if {$pin in {D RESET_B}} {
                    set want [expr {$pin eq "D" ? $spare_tie_low : $spare_tie_high}]
                    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
                    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $want} {
                        lappend bad_flops "[$inst getName]/$pin not on $want"
                    }
                } elseif {$pin eq "CLK" && ($net eq "NULL" || [clock_port $net] ne $spare_clock)} {
                    lappend bad_flops "[$inst getName]/CLK not on $spare_clock"
                }
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    lappend loose "[$inst getName]/$pin drives [$net getName]"
                }
            } else {
                set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
                if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni [list $spare_tie_low $spare_tie_high]} {
                    lappend loose "[$inst getName]/$pin not tied"
                }
            }
        }
        if {$master eq $spare_flop} {
            incr flops
        }
    }
    verdict spares/count [expr {$found == $spare_groups * $per_group && $flops == $spare_groups}] \
        "$found spare cells and $flops scan flops against $spare_groups groups of $per_group"
    verdict spares/clear [expr {[llength $inside] == 0}] \
        "[llength $inside] spare cells in a keep-out or a pin-side strip of $spare_strip um [lrange $inside 0 2]"
    verdict spares/tied [expr {[llength $loose] == 0}] "[llength $loose] gate pins not tied or not open [lrange $loose 0 2]"
    verdict spares/flops [expr {[llength $bad_flops] == 0}] "[llength $bad_flops] flop pins amiss [lrange $bad_flops 0 2]"
    if {$spare_clock_gate ne ""} {
        verdict spares/clock_gate {*}[spare_gate_verdict]
    }
    if {[dict size $changed] > 0} {
        verdict spares/changes [expr {[llength $moved] == 0}] \
            "[expr {[dict size $changed] - [llength $moved]}] of [dict size $changed] pins of the change list on their nets [lrange $moved 0 2]"
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {bterm} {
    global die_w die_h dbu
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set layer [[$box getTechLayer] getName]
            if {$x < 1.0} { return [list west $x $y $layer] }
            if {$x > $die_w - 1.0} { return [list east $x $y $layer] }
            if {$y < 1.0} { return [list south $x $y $layer] }
            if {$y > $die_h - 1.0} { return [list north $x $y $layer] }
            return [list inside $x $y $layer]
        }
    }
    return [list none 0 0 ""]
}

foreach {side patterns} [list west $west_pins north $north_pins east $east_pins] {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        lassign [edge_of $bterm] edge x y layer
        if {$edge ne $side} {
            lappend wrong "$name $edge"
        }
    }
    verdict pins/$side [expr {$count > 0 && [llength $wrong] == 0}] "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# The packet port lies under the gap in the north row
lassign $north_gap gap_west gap_east
set gap_begin [um [[dict get $boxes $gap_west] xMax]]
set gap_end   [um [[dict get $boxes $gap_east] xMin]]
set outside 0
foreach bterm [$block getBTerms] {
    lassign [edge_of $bterm] edge x y layer
    if {$edge eq "north" && ($x < $gap_begin || $x > $gap_end)} {
        incr outside
    }
}
verdict pins/north_gap [expr {$outside == 0}] [format "%d pins outside %.1f to %.1f um" $outside $gap_begin $gap_end]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top_level [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]
verdict signal_layers [expr {[lindex [split $signal_layers -] end] eq $top_signal_layer}] "$signal_layers, top $top_signal_layer"

set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
verdict signal_pin_layers [expr {$high == 0}] "$high signal pin shapes above $top_signal_layer"

set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $supply_layers} {
                lappend supply_layers [$layer getName]
            }
        }
    }
}
if {$stage eq "placed"} {
    verdict supply_layers [expr {"TopMetal2" ni $supply_layers && $strap_layer in $supply_layers}] "[lsort $supply_layers]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

if {$stage eq "placed"} {
    foreach {plain twin} $scan_twins {
        lappend scan_masters $twin
    }
    set first_stages [synchronizer_first_stages $build_dir/synth/sources.f $design_top $synchronizer_modules]

    set all_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            incr all_flops
        }
    }

    set lengths {}
    set visited 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            verdict chain/$chain 0 "no $scan_in_port\[$chain\]"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set ends ""
        set domain ""
        set crossings 0
        set latches 0
        set inverted 0
        set last ""
        for {set step 0} {$step < 100000} {incr step} {
            # The next element is the scan input or lockup latch that this
            # net reaches, through any buffers that repair put in the way and
            # the gate that holds the scan output at 0 in function mode
            set next "NULL"
            set reached_out 0
            # Inverter pairs that the routed repair puts on a long net are
            # followed too, and an element reached through an odd number
            # of inverters counts as an inverted link.
            set queue [list [list $net 0]]
            while {[llength $queue] && $next eq "NULL" && !$reached_out} {
                set queue [lassign $queue entry]
                lassign $entry here parity
                foreach bterm [$here getBTerms] {
                    if {[$bterm getName] eq "$scan_out_port\[$chain\]"} {
                        set reached_out 1
                        set link_parity $parity
                    }
                }
                foreach iterm [$here getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    set master [[$iterm getInst] getMaster]
                    set pin [[$iterm getMTerm] getName]
                    if {([$master getName] in $scan_masters && $pin eq "SCD") ||
                        ([$master getName] eq $lockup_cell && $pin eq "D")} {
                        set next $iterm
                        set link_parity $parity
                        break
                    }
                    set out [[$iterm getInst] findITerm X]
                    set inverts 0
                    if {$out eq "NULL" && [string match sg13g2_inv_* [$master getName]]} {
                        set out [[$iterm getInst] findITerm Y]
                        set inverts 1
                    }
                    # The routed repair may resize the scan output gate, so
                    # every drive of its cell passes
                    set gate_family [regsub {_[0-9]+$} $scan_out_gate ""]
                    set passes [expr {[llength [[$iterm getInst] getITerms]] <= 4 ||
                                      [regsub {_[0-9]+$} [$master getName] ""] eq $gate_family}]
                    if {$pin eq "A" && $out ne "NULL" && $passes && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$parity ^ $inverts}]]
                    }
                }
            }
            if {($next ne "NULL" || $reached_out) && $link_parity} {
                incr inverted
            }
            if {$reached_out} {
                set ends "$scan_out_port\[$chain\]"
                break
            }
            if {$next eq "NULL"} {
                break
            }
            set inst [$next getInst]
            set master [[$inst getMaster] getName]
            if {$master in $scan_masters} {
                incr length
                set here [clock_port [[$inst findITerm CLK] getNet]]
                if {$domain ne "" && $here ne $domain} {
                    incr crossings
                }
                set domain $here
                set last $inst
                set net [[$inst findITerm Q] getNet]
            } elseif {$master eq $lockup_cell} {
                incr latches
                set net [[$inst findITerm Q] getNet]
            }
            if {$net eq "NULL"} {
                break
            }
        }
        incr visited $length
        lappend lengths $length
        verdict chain/$chain [expr {$ends ne "" && $crossings == $latches && $inverted == 0}] \
            "$length flops to [expr {$ends eq "" ? "no scan output" : $ends}], $crossings domain crossings, $latches lockup latches, $inverted inverted links"
        if {$last ne ""} {
            verdict chain_end/$chain [expr {![is_first_stage $first_stages [$last getName]]}] [plain_name [$last getName]]
        }
    }
    if {[llength $lengths]} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        verdict chain_balance [expr {$spread <= 1}] "lengths $lengths"
    }
    verdict chain_count [expr {[llength $lengths] == $scan_chains && $visited == $all_flops}] \
        "$scan_chains chains hold $visited of $all_flops flip-flops"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
