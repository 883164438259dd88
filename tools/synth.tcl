# ============================================================================
# synth.tcl   Synthesis of batten_sqm at the slow corner
# ============================================================================

# gatesyn tools/synth.tcl OUT_DIR SOURCE_LIST [units]
lassign $argv out_dir source_list view

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# A derivative with other memories names them in SYNTH_EXTRA_MACROS
if {[info exists ::env(SYNTH_EXTRA_MACROS)]} {
    lappend macros {*}$::env(SYNTH_EXTRA_MACROS)
}

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# Scan flops and lockup latches come from the flow, hold delays from repair.
# The plain gate has no test enable, and the rest are physical or kit-barred.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
    sg13g2_ebufn_*
    sg13g2_einvn_*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that sign-off can pair them
# with the RTL and scan sees every flip-flop the RTL declares.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources {}
set list [open $source_list]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $list

# The units view keeps each unit apart only to count its cells
if {$view eq "units"} {
    set_keep_hierarchy -ports {
        sqm_input sqm_wipeoff sqm_code_nco sqm_fold sqm_eye sqm_snapshot
        sqm_transform sqm_welch sqm_packet sqm_control
        sqm_sram_1p512 sqm_sram_2p
    }
}

read_rtl -top batten_sqm {*}$sources
link_design batten_sqm

# The function-mode clock and port files, the shared ones unless the make
# include names others
set sdc_files {constraints/clocks_func.sdc constraints/ports.sdc}
if {[info exists ::env(SYNTH_SDC)] && [string trim $::env(SYNTH_SDC)] ne ""} {
    set sdc_files $::env(SYNTH_SDC)
}
foreach sdc_file $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc_file
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_results               > $out_dir/results.txt
report_cell_usage -flat      > $out_dir/cells.txt
report_cell_usage            > $out_dir/cells_by_module.txt
report_estimate              > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check            > $out_dir/self_check.txt

write_netlist $out_dir/batten_sqm.v
