# ============================================================================
# layout_views.tcl   Layout, libraries and parasitics for the checks
# ============================================================================

source flow/settings.tcl
source flow/netlist.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Cell library and SRAM view suffix of each corner
set corner_views {
    slow  sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C
    typ   sg13g2_stdcell_typ_1p20V_25C    typ_1p20V_25C
    fast  sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file isfile $path]} {
        error "$path does not exist"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Layout at one corner
# ----------------------------------------------------------------------------

# The parasitics are a SPEF file of the layout, or the word "placement" for
# an estimate from placed pins, which only a stand-in run may use.
proc read_layout {corner def parasitics} {
    global tech_lef cell_lef macro_cells sram_dir platform_dir corner_views

    set found 0
    foreach {name cells macros} $corner_views {
        if {$name eq $corner} {
            set found 1
            break
        }
    }
    if {!$found} {
        error "unknown corner $corner"
    }

    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macro_cells {
        read_lef $sram_dir/lef/$macro.lef
    }
    read_liberty [require_file $platform_dir/lib/$cells.lib]
    foreach macro $macro_cells {
        read_liberty [require_file $sram_dir/lib/${macro}_$macros.lib]
    }
    read_def [require_file $def]

    if {$parasitics eq "placement"} {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
        puts "note: parasitics estimated from placement, so the figures stand in for the layout's"
    } else {
        read_spef [require_file $parasitics]
        puts "parasitics from $parasitics"
    }
}
