# ============================================================================
# scan_swap.tcl   Every flip-flop becomes its scan twin
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $build_dir/floorplan/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set enable [$block findNet $scan_enable]
if {$enable eq "NULL"} {
    error "scan_swap: no net $scan_enable"
}

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# The twins have two more pins, so each flop is rebuilt under its own name
# with its connections, and its scan enable joins the scan_en port.
foreach {plain twin} $scan_twins {
    set master($plain) [$db findMaster $twin]
    set swapped($plain) 0
}

foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists master($plain)]} {
        continue
    }
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend links [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master($plain) $name]
    foreach {pin net} $links {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    incr swapped($plain)
}

foreach {plain twin} $scan_twins {
    puts [format "scan_swap: %-16s -> %-17s %6d" $plain $twin $swapped($plain)]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Gates that synthesis added hold their test enable low; every gate must
# open in shift mode.
set rewired 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set pin [$inst findITerm SCE]
    if {[$pin getNet] ne $enable} {
        $pin disconnect
        $pin connect $enable
        incr rewired
    }
}
puts "scan_swap: $rewired clock gates joined to $scan_enable"

set left 0
foreach inst [$block getInsts] {
    if {[info exists master([[$inst getMaster] getName])]} {
        incr left
    }
}
if {$left > 0} {
    error "scan_swap: $left flip-flops have no scan twin"
}

file mkdir $build_dir/scan_swap
write_db $build_dir/scan_swap/scan_swap.odb
