# ============================================================================
# scan_stitch.tcl   Eight balanced scan chains stitched by location
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/netlist.tcl

read_db $build_dir/place/place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Synchronizers from the RTL
# ----------------------------------------------------------------------------

set first_stages [synchronizer_first_stages $build_dir/synth/sources.f $design_top $synchronizer_modules]

# ----------------------------------------------------------------------------
# Flip-flops by clock domain
# ----------------------------------------------------------------------------

foreach {plain twin} $scan_twins {
    lappend scan_masters $twin
}

set core     [$block getCoreArea]
set core_ury [$core yMax]
set stripe   [expr {round($scan_stripe * $dbu)}]

set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan_stitch: [$inst getName] has no clock port"
    }
    if {$clock ni $domains} {
        lappend domains $clock
    }
    lassign [$inst getLocation] x y
    # Serpentine from the north-east corner, where the fabric domain sits
    # near the scan ports
    set band [expr {($core_ury - $y) / $stripe}]
    set along [expr {$band % 2 ? $x : -$x}]
    lappend flops($clock) [list $band $along $inst]
}

# The larger domain goes first, so that only the last chain crosses domains
# and every scan input feeds a flop of the clock that its budget is timed
# against, rather than a crossing bound
set domains [lsort -decreasing -command {apply {{a b} {
    global flops
    expr {[llength $flops($a)] - [llength $flops($b)]}
}}} $domains]

set order {}
foreach clock $domains {
    set sorted [lsort -command {apply {{a b} {
        set by_band [expr {[lindex $a 0] - [lindex $b 0]}]
        if {$by_band != 0} { return $by_band }
        return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1])}]
    }}} $flops($clock)]
    foreach item $sorted {
        lappend order [list $clock [lindex $item 2]]
    }
}

# The last flops of the first domain go back to the end, so that the
# scan outputs too leave from the clock that their budget is timed against
set first_count [llength $flops([lindex $domains 0])]
if {[llength $domains] > 1} {
    set tail [lrange $order [expr {$first_count - $scan_tail}] [expr {$first_count - 1}]]
    set order [concat [lreplace $order [expr {$first_count - $scan_tail}] [expr {$first_count - 1}]] $tail]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# SRAM wrappers, by the instance names of their macros
set sram_wrappers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_wrappers [lindex [split [plain_name [$inst getName]] .] 0]
    }
}

proc in_wrapper {wrappers name} {
    set top [lindex [split [plain_name $name] .] 0]
    return [expr {$top in $wrappers}]
}

# The chain member at INDEX, where TEST holds for it, swaps places with the
# nearest member of its domain in direction STEP for which TEST does not
proc swap_end {members index step test} {
    set end [lindex $members $index]
    if {![{*}$test [[lindex $end 1] getName]]} {
        return $members
    }
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $members]} {incr other $step} {
        set candidate [lindex $members $other]
        if {[lindex $candidate 0] eq [lindex $end 0] && ![{*}$test [[lindex $candidate 1] getName]]} {
            set members [lreplace $members $other $other $end]
            return [lreplace $members $index $index $candidate]
        }
    }
    error "scan_stitch: no flop of [lindex $end 0] can take the place of [[lindex $end 1] getName]"
}

set total [llength $order]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain must not end on a synchronizer's first stage, and no chain
    # begins or ends on one or on a pin register of an SRAM wrapper, whose
    # branch runs late for the SRAM clock lead and would widen the port skew
    set last [expr {[llength $members] - 1}]
    set avoid {apply {{name} {
        global first_stages sram_wrappers
        expr {[is_first_stage $first_stages $name] || [in_wrapper $sram_wrappers $name]}
    }}}
    set members [swap_end $members 0 1 $avoid]
    set members [swap_end $members $last -1 $avoid]
    set chains($chain) $members
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "scan_stitch: net $name exists"
    }
    return $net
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $block "[plain_name [$inst getName]]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster $port_buffer]
set lockup_master [$db findMaster $lockup_cell]
set tie_master    [$db findMaster $tie_high_cell]
set gate_master   [$db findMaster $scan_out_gate]

# The scan enable after its port buffer
set enable_net [port_net $block $scan_enable]
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
        set enable_net [[[$iterm getInst] findITerm X] getNet]
        break
    }
}
set lockups 0
file mkdir $build_dir/scan_stitch
set report [open $build_dir/scan_stitch/chains.txt w]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members $chains($chain)

    # Scan input through a port buffer, which drives the long wire itself
    set in_net [port_net $block "$scan_in_port\[$chain\]"]
    lassign [[$block findBTerm "$scan_in_port\[$chain\]"] getFirstPinLocation] found x y
    if {!$found} {
        lassign [[lindex $members 0 1] getLocation] x y
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    place_near $buffer $x $y
    [$buffer findITerm A] connect $in_net
    set previous [new_net $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $previous
    set previous_domain [lindex $members 0 0]
    set previous_inst ""

    foreach member $members {
        lassign $member domain inst
        if {$previous_inst ne "" && $domain ne $previous_domain} {
            # Lockup latch, open while the launching clock is low
            lassign [$inst getLocation] x y
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            place_near $latch $x $y
            set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$lockups"]
            place_near $tie $x $y
            set tie_net [new_net $block "scan_lockup_high_${chain}_$lockups"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set previous [new_net $block "scan_lockup_q_${chain}_$lockups"]
            [$latch findITerm Q] connect $previous
            incr lockups
            puts $report "chain $chain lockup between $previous_domain and $domain"
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $block $inst Q]
        set previous_domain $domain
        set previous_inst $inst
    }

    # Scan output: an AND with the scan enable drives the port buffer, so
    # that the port stays at 0 in function mode and no output of the block
    # is unknown after reset
    set out_net [port_net $block "$scan_out_port\[$chain\]"]
    set driver  [driver_of $out_net]
    set gated   [new_net $block "scan_out_gated_$chain"]
    set gate    [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    [$gate findITerm X] connect $gated
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set buffer [$driver getInst]
        set held [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        if {$held ne "NULL" && [llength [$held getITerms]] == 0} {
            odb::dbNet_destroy $held
        } elseif {$held ne "NULL" && [llength [$held getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$held getITerms] 0] getInst]
            odb::dbNet_destroy $held
        }
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        lassign [$previous_inst getLocation] x y
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        place_near $buffer $x $y
        [$buffer findITerm X] connect $out_net
    }
    [$buffer findITerm A] connect $gated
    lassign [$buffer getLocation] x y
    place_near $gate $x $y

    puts $report [format "chain %d length %d first %s last %s" $chain [llength $members] \
        [plain_name [[lindex $members 0 1] getName]] [plain_name [[lindex $members end 1] getName]]]
}
close $report

puts "scan_stitch: $total flip-flops in $scan_chains chains of $base to [expr {$base + ($extra > 0)}], $lockups lockup latches"
puts "scan_stitch: domains [join $domains { then }], [expr {[llength $first_stages] / 2}] synchronizers"

write_db $build_dir/scan_stitch/scan_stitch.odb
