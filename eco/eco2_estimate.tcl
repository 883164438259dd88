# ============================================================================
# eco2_estimate.tcl   Slack of the change's paths before any route
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/netlist.tcl

# Run once on the 2.0 database and once on the edited one, both with
# placement estimates of every wire, so that the difference is the change's.
# With ESTIMATE_SPEF the same table comes from a routed layout's extraction.
read_db $::env(ESTIMATE_DB)
set ::clock_tree_built 1
read_constraints $constraints
source $platform_dir/setRC.tcl
if {[info exists ::env(ESTIMATE_SPEF)]} {
    foreach corner [dict keys $corner_views] {
        read_spef -corner $corner $::env(ESTIMATE_SPEF)
    }
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set handle [open $::env(ESTIMATE_OUT) w]

# Endpoints of the change, and every other load of the reused drivers
set endpoints {
    u_fold.track_open$_DFFE_PP0P_/D
    u_fold.decode_valid$_DFF_PP0_/D
    u_packet.u_decoder.read_value[0]$_DFFE_PP_/D
}
foreach name {u_code_nco.accum_ended u_fold.track_open _02804_ _00711_ _00710_ _00724_ _02405_ _23030_} {
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}

proc pin_slack {pin delay} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        return "unconstrained"
    }
    return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

puts $handle [format "%-48s %10s %10s" pin setup_ns hold_ns]
foreach pin [lsort -unique [concat $endpoints $loads]] {
    if {[string match spare_* $pin]} {
        continue
    }
    puts $handle [format "%-48s %10s %10s" $pin [pin_slack $pin max] [pin_slack $pin min]]
}

# Half-perimeter of each net of the change, as the router will see it
puts $handle ""
puts $handle [format "%-36s %10s" net hpwl_um]
foreach name {u_code_nco.accum_ended eco2_accum_ended eco2_track_next_n eco2_track_next eco2_decode_next_n eco2_decode_next
              u_fold.track_open _02804_ _23030_ _00711_ _00710_ _00724_ _02405_ eco2_low_bits_n eco2_high_bits_n
              eco2_address_zero eco2_read_bit0_n} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([$block getDbUnitsPerMicron])}]
    puts $handle [format "%-36s %10.1f" $name $hpwl]
}
close $handle
