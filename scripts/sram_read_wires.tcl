# ============================================================================
# sram_read_wires.tcl   Wire from each SRAM output pin to its first register
# ============================================================================

# For every SRAM macro output pin that drives a net, the distance from the
# pin to each register that the net reaches directly, and the count of pins
# whose net passes through another cell first. Distances are Manhattan,
# from the pin's shape to the register's origin.

source scripts/layout_views.tcl

set def         [require_env CHECK_DEF]
set report_file [require_env CHECK_REPORT]

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $def

set block [ord::get_db_block]
set microns [$block getDefUnits]

set handle [open $report_file w]
puts $handle [format "%-30s %6s %6s %9s %9s  %s" macro pins buffered mean_um max_um "farthest register"]
set all_max 0.0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ni $macro_cells} {
        continue
    }
    set pins 0
    set buffered 0
    set total 0.0
    set count 0
    set farthest 0.0
    set farthest_name "-"
    foreach iterm [$instance getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        incr pins
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        foreach sink [$net getITerms] {
            if {[$sink getIoType] ne "INPUT"} {
                continue
            }
            set cell [$sink getInst]
            set master [[$cell getMaster] getName]
            if {![string match *df* $master]} {
                incr buffered
                continue
            }
            lassign [$cell getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($microns)}]
            set total [expr {$total + $distance}]
            incr count
            if {$distance > $farthest} {
                set farthest $distance
                set farthest_name [$cell getName]
            }
        }
    }
    if {!$pins} {
        continue
    }
    set mean [expr {$count ? $total / $count : 0.0}]
    set all_max [expr {max($all_max, $farthest)}]
    puts $handle [format "%-30s %6d %6d %9.1f %9.1f  %s" [$instance getName] $pins $buffered $mean $farthest $farthest_name]
}
close $handle

set handle [open $report_file]
puts -nonewline [read $handle]
close $handle
puts [format "sram_read_wires: farthest first register %.1f um from its SRAM pin" $all_max]
