# ============================================================================
# netlist.tcl   Netlist queries shared by the stages and checks
# ============================================================================

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc read_source_list {file} {
    set sources {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] ne ""} {
            lappend sources [string trim $line]
        }
    }
    close $handle
    return $sources
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# A flat netlist keeps instance paths but not module names, so the paths of
# the synchronizer instances come from the sources. Returns a list of
# instance path and first-stage register pairs.
proc synchronizer_first_stages {source_list top modules} {
    foreach file [read_source_list $source_list] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        regsub -all {//[^\n]*} $text "" text
        regsub -all {/\*.*?\*/} $text "" text
        foreach {whole name body} [regexp -all -inline {\mmodule\s+(\w+)(.*?)\mendmodule\M} $text] {
            set body_of($name) $body
        }
    }

    set instance_pattern {\m(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(}
    foreach name [array names body_of] {
        set children($name) {}
        foreach {whole type instance} [regexp -all -inline $instance_pattern $body_of($name)] {
            if {[info exists body_of($type)]} {
                lappend children($name) $type $instance
            }
        }
    }

    set found {}
    set pending [list $top ""]
    while {[llength $pending]} {
        set pending [lassign $pending module path]
        foreach {type instance} $children($module) {
            set here [expr {$path eq "" ? $instance : "$path.$instance"}]
            foreach {sync register} $modules {
                if {$type eq $sync} {
                    lappend found $here $register
                }
            }
            lappend pending $type $here
        }
    }
    return $found
}

# Generate blocks may stand between the levels of a path
proc is_first_stage {first_stages name} {
    set name [plain_name $name]
    foreach {path register} $first_stages {
        set levels {}
        foreach level [split $path .] {
            lappend levels [regsub -all {[][\\.*+?(){}^$|]} $level {\\&}]
        }
        set pattern "^[join $levels {\.(?:[^.]+\.)*?}]\\.[regsub -all {[][\\.*+?(){}^$|]} $register {\\&}]"
        if {[regexp $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Walk back through clock gates and buffers to the clock port
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Endpoints that no constraint reaches, leaving out pins with no net
proc unconstrained_endpoints {} {
    set block [ord::get_db_block]
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints
    }
    set found {}
    foreach line [split $report "\n"] {
        set pin [string trim $line]
        if {$pin eq "" || [string match "Warning*" $pin] || [string first "/" $pin] < 0} {
            continue
        }
        set slash [string last "/" $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
                continue
            }
        }
        lappend found $pin
    }
    return $found
}

proc require_constrained {stage} {
    set loose [unconstrained_endpoints]
    if {[llength $loose] > 0} {
        puts "$stage: unconstrained endpoints, first ones: [lrange $loose 0 9]"
        error "$stage: [llength $loose] endpoints are unconstrained"
    }
    puts "$stage: every connected endpoint is constrained"
}

# Reads constraint files and stops at the first object query that matches
# nothing, pattern by pattern, instead of letting it pass as a warning
proc read_constraints {files} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::unmatched_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unmatched_QUERY {*}$args]
            if {[lsearch -exact $args -of_objects] >= 0 || [lsearch -exact $args -quiet] >= 0} {
                return $found
            }
            set options [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {![llength [::unmatched_QUERY {*}$options $pattern]]} {
                    error "QUERY $pattern matches nothing"
                }
            }
            return $found
        }]
    }
    set failed [catch {
        foreach file $files {
            read_sdc $file
        }
    } message]
    foreach query $queries {
        rename ::$query ""
        rename ::unmatched_$query ::$query
    }
    if {$failed} {
        error "constraints: $message"
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells added since the grid was built join the supply nets here, and a
# supply pin left open stops the stage
proc require_supplies {stage} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "$stage: [plain_name [$inst getName]]/[[$iterm getMTerm] getName] has no supply"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$stage: $open supply pins are unconnected"
    }
    puts "$stage: every supply pin is connected"
}

# ----------------------------------------------------------------------------
# Clock spread
# ----------------------------------------------------------------------------

# Earliest and latest clock arrival at every register and SRAM clock pin,
# by clock and corner, written to a table and printed
proc clock_spread {file} {
    set handle [open $file w]
    puts $handle [format "%-12s %-6s %6s %10s %10s %10s" clock corner pins earliest_ns latest_ns spread_ns]
    foreach clock [all_clocks] {
        set pins [all_registers -clock $clock -clock_pins]
        foreach scene [sta::scenes] {
            set corner [$scene name]
            set times {}
            foreach pin $pins {
                with_output_to_variable text {
                    report_arrival -scene $corner -digits 6 $pin
                }
                if {[regexp {\(\w+ \^\) r +(-?[0-9.]+):(-?[0-9.]+)} $text whole early late]} {
                    lappend times [expr {($early + $late) / 2.0}]
                }
            }
            if {![llength $times]} {
                continue
            }
            set earliest [tcl::mathfunc::min {*}$times]
            set latest   [tcl::mathfunc::max {*}$times]
            set line [format "%-12s %-6s %6d %10.3f %10.3f %10.3f" [get_name $clock] $corner \
                [llength $pins] $earliest $latest [expr {$latest - $earliest}]]
            puts $handle $line
            puts "clock spread: $line"
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Area of the spare groups that the settings plan, from the library's cell
# sizes: each group's cells, its scan flop and its three tie cells
proc spare_area {} {
    global spare_groups spare_cells spare_flop spare_tie_low spare_tie_high
    if {$spare_groups <= 0} {
        return 0.0
    }
    set db  [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set group 0.0
    foreach {cell count} [concat $spare_cells [list $spare_flop 1 $spare_tie_low 2 $spare_tie_high 1]] {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spare_area: no cell $cell"
        }
        set group [expr {$group + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return [expr {$spare_groups * $group}]
}
