# ============================================================================
# spares.tcl   Spare cell groups, made after global placement
# ============================================================================

# Sourced by place.tcl when the settings ask for spare groups. Each group is
# the cells of spare_cells beside its own tie cells: every gate input is
# tied, every gate output is open, and the gates and ties are held against
# repair (dont_touch). The group's scan flop has D tied low and RESET_B tied
# high, is clocked by the unbuffered clock net of spare_clock, and is left
# free for the clock-tree builder and for scan stitching, which puts it on
# a chain like every other flop.
#
# Groups stand on a grid over the core, and spare_near_groups more stand on
# a ring round the median register of spare_near_unit. A place inside a
# macro's keep-out, or within spare_strip um beyond the keep-out on the
# macro's pin side, where read data is captured and hold cells go, moves to
# the nearest place outside them.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

proc spare_um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Places that spares must keep clear of
# ----------------------------------------------------------------------------

set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[spare_um [$box xMin]] - $macro_halo}]
    set y0 [expr {[spare_um [$box yMin]] - $macro_halo}]
    set x1 [expr {[spare_um [$box xMax]] + $macro_halo}]
    set y1 [expr {[spare_um [$box yMax]] + $macro_halo}]
    lappend keep_out [list $x0 $y0 $x1 $y1]
    # The pin edge of an SRAM is its bottom in R0 and MY, its top in MX and R180
    if {[$inst getOrient] in {R0 MY}} {
        lappend keep_out [list $x0 [expr {$y0 - $spare_strip}] $x1 $y0]
    } else {
        lappend keep_out [list $x0 $y1 $x1 [expr {$y1 + $spare_strip}]]
    }
}

set core [$block getCoreArea]
set core_llx [spare_um [$core xMin]]
set core_lly [spare_um [$core yMin]]
set core_urx [spare_um [$core xMax]]
set core_ury [spare_um [$core yMax]]

# A group takes about spare_span um of one row, and keeps two rows and
# 8 um clear of the keep-outs, since legalization may move
# its cells by a row or a few sites
proc spare_allowed {x y} {
    global keep_out core_llx core_lly core_urx core_ury spare_span
    set clear 8.0
    if {$x < $core_llx + $clear || $x + $spare_span > $core_urx - $clear ||
        $y < $core_lly + $clear || $y > $core_ury - 4.0 - $clear} {
        return 0
    }
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x + $spare_span + $clear > $x0 && $x - $clear < $x1 && $y + 4.0 + $clear > $y0 && $y - $clear < $y1} {
            return 0
        }
    }
    return 1
}

proc spare_nearest {x y} {
    if {[spare_allowed $x $y]} {
        return [list $x $y]
    }
    for {set radius 5.0} {$radius < 600.0} {set radius [expr {$radius + 5.0}]} {
        set steps [expr {int(ceil(2.0 * 3.14159265 * $radius / 5.0))}]
        for {set step 0} {$step < $steps} {incr step} {
            set angle [expr {2.0 * 3.14159265 * $step / $steps}]
            set tx [expr {$x + $radius * cos($angle)}]
            set ty [expr {$y + $radius * sin($angle)}]
            if {[spare_allowed $tx $ty]} {
                return [list $tx $ty]
            }
        }
    }
    error "spares: no place for a group near ($x, $y)"
}

# ----------------------------------------------------------------------------
# Places of the groups
# ----------------------------------------------------------------------------

set grid_groups [expr {$spare_groups - $spare_near_groups}]
lassign $spare_grid columns lines
if {$columns * $lines != $grid_groups} {
    error "spares: a grid of $columns x $lines does not hold $grid_groups groups"
}
set targets {}
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        lappend targets [list \
            [expr {$core_llx + ($i + 0.5) * ($core_urx - $core_llx) / $columns}] \
            [expr {$core_lly + ($j + 0.5) * ($core_ury - $core_lly) / $lines}]]
    }
}

set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match "$spare_near_unit.*" [$inst getName]] && [[$inst getMaster] getType] eq "CORE" &&
        [$inst findITerm CLK] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend xs [spare_um $x]
        lappend ys [spare_um $y]
    }
}
if {![llength $xs]} {
    error "spares: no register of $spare_near_unit"
}
set near_x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
set near_y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
for {set k 0} {$k < $spare_near_groups} {incr k} {
    set angle [expr {2.0 * 3.14159265 * $k / $spare_near_groups}]
    lappend targets [list [expr {$near_x + $spare_near_radius * cos($angle)}] \
                          [expr {$near_y + $spare_near_radius * sin($angle)}]]
}

# ----------------------------------------------------------------------------
# Nets that the spares share with the design
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm $spare_clock]
if {$clock_port eq "NULL" || [set clock_net [$clock_port getNet]] eq "NULL"} {
    error "spares: no clock net on $spare_clock"
}

# The scan enable that the other flops' SCE pins share, after its port buffer
set enable_net "NULL"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $spare_flop} {
        set enable_net [[$inst findITerm SCE] getNet]
        break
    }
}
if {$enable_net eq "NULL"} {
    error "spares: no $spare_flop with a scan enable to share"
}

# ----------------------------------------------------------------------------
# Clock gate of the spare flops
# ----------------------------------------------------------------------------

# The gate opens in test mode alone, so the spare flops' branch of the tree
# stands still in operation until a metal-only change ties its enable high.
# The enable takes the test-mode input after its port buffer and the test
# enable is tied low, which is the same function as the other way round:
# sign-off's timer takes a gate whose enable is tied low for a constant
# clock, whatever its test enable does, and would leave the flops' shift
# paths untimed.
set flop_clock_net $clock_net
if {$spare_clock_gate ne ""} {
    set test_port [$block findBTerm $spare_gate_test_port]
    if {$test_port eq "NULL" || [set test_net [$test_port getNet]] eq "NULL"} {
        error "spares: no net on $spare_gate_test_port"
    }
    set test_loads {}
    foreach iterm [$test_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend test_loads $iterm
        }
    }
    if {[llength $test_loads] == 1} {
        set port_buffer [[lindex $test_loads 0] getInst]
        if {[string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
            set test_net [[$port_buffer findITerm X] getNet]
        }
    }
    set gate_master [$db findMaster $spare_clock_gate]
    set low_master  [$db findMaster $spare_tie_low]
    lassign [spare_nearest [expr {($core_llx + $core_urx) / 2.0}] [expr {($core_lly + $core_ury) / 2.0}]] x y
    set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
    set px [expr {[$core xMin] + round(($x - $core_llx) * $dbu / $site_w) * $site_w}]
    set py [expr {[$core yMin] + round(($y - $core_lly) * $dbu / $row_h) * $row_h}]

    set gate_tie [odb::dbInst_create $block $low_master spare_clock_gate_tie]
    $gate_tie setLocation $px $py
    $gate_tie setPlacementStatus PLACED
    set gate_enable [odb::dbNet_create $block spare_clock_gate_tie_low]
    [$gate_tie findITerm L_LO] connect $gate_enable

    set gate [odb::dbInst_create $block $gate_master spare_clock_gate]
    $gate setLocation [expr {$px + [$low_master getWidth]}] $py
    $gate setPlacementStatus PLACED
    set flop_clock_net [odb::dbNet_create $block spare_flop_clock]
    $flop_clock_net setSigType CLOCK
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GATE] connect $test_net
    [$gate findITerm SCE] connect $gate_enable
    [$gate findITerm GCLK] connect $flop_clock_net
    $gate_tie setDoNotTouch 1
    $gate setDoNotTouch 1
    puts [format "spares: clock gate %s at (%.1f, %.1f)" $spare_clock_gate [spare_um $px] [spare_um $py]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]
set low_master  [$db findMaster $spare_tie_low]
set high_master [$db findMaster $spare_tie_high]
set flop_master [$db findMaster $spare_flop]

proc spare_cell {master name x y} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The net of a tie cell of this kind with room for one more load; "any"
# takes either kind
proc tie_net {kind} {
    upvar ties ties
    for {set t 0} {$t < [llength $ties]} {incr t} {
        lassign [lindex $ties $t] tie net tie_kind loads
        if {($kind eq "any" || $tie_kind eq $kind) && $loads < 8} {
            lset ties $t 3 [expr {$loads + 1}]
            return $net
        }
    }
    error "spares: no $kind tie cell left with room for a load"
}

file mkdir $build_dir/place
set table [open $build_dir/place/spares.txt w]
puts $table [format "%-5s %-26s %-18s %9s %9s" group instance cell x_um y_um]
set group 0
set total_area 0.0
set total_cells 0
foreach target $targets {
    lassign [spare_nearest {*}$target] x y
    set px [expr {[$core xMin] + round(($x - $core_llx) * $dbu / $site_w) * $site_w}]
    set py [expr {[$core yMin] + round(($y - $core_lly) * $dbu / $row_h) * $row_h}]
    set prefix "spare_$group"

    # Tie cells: two low and one high, with at most eight loads each
    set ties {}
    foreach {kind master} [list low $low_master low $low_master high $high_master] {
        set tie [spare_cell $master "${prefix}_tie_[llength $ties]" $px $py]
        set px [expr {$px + [$master getWidth]}]
        set pin [expr {$kind eq "low" ? "L_LO" : "L_HI"}]
        set net [odb::dbNet_create $block "${prefix}_tie_net_[llength $ties]"]
        [$tie findITerm $pin] connect $net
        $tie setDoNotTouch 1
        lappend ties [list $tie $net $kind 0]
    }
    # The scan flop is tied first: D low and its reset inactive, on the
    # clock of the design
    set flop [spare_cell $flop_master "${prefix}_flop" $px $py]
    set px [expr {$px + [$flop_master getWidth]}]
    [$flop findITerm D] connect [tie_net low]
    [$flop findITerm RESET_B] connect [tie_net high]
    [$flop findITerm CLK] connect $flop_clock_net
    [$flop findITerm SCE] connect $enable_net

    set members [list $flop]
    foreach {cell count} $spare_cells {
        set master [$db findMaster $cell]
        for {set n 0} {$n < $count} {incr n} {
            set inst [spare_cell $master "${prefix}_[string map {sg13g2_ ""} $cell]_$n" $px $py]
            set px [expr {$px + [$master getWidth]}]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                [$inst findITerm [$mterm getName]] connect [tie_net any]
            }
            $inst setDoNotTouch 1
            lappend members $inst
        }
    }

    foreach item $ties {
        lappend members [lindex $item 0]
    }
    foreach inst $members {
        set master [$inst getMaster]
        set total_area [expr {$total_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
        incr total_cells
        lassign [$inst getLocation] ix iy
        puts $table [format "%-5d %-26s %-18s %9.2f %9.2f" $group [$inst getName] [$master getName] \
            [spare_um $ix] [spare_um $iy]]
    }
    incr group
}
close $table
puts [format "spares: %d groups of %d cells, %.0f um2, %d of them round %s at (%.0f, %.0f)" \
    $group [expr {$total_cells / $group}] $total_area $spare_near_groups $spare_near_unit $near_x $near_y]
