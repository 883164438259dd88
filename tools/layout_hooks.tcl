# ============================================================================
# layout_hooks.tcl   Layout tool's own commands behind flow procedures
# ============================================================================

# ----------------------------------------------------------------------------
# Repair without crosstalk buffers
# ----------------------------------------------------------------------------

# The tool's repair also buffers against crosstalk, which no limit asks for
proc hook_no_noise_repair {} {
    set_signoff_parts -noise_cures 0
}

# ----------------------------------------------------------------------------
# Timing repair on the routed design
# ----------------------------------------------------------------------------

# Rounds of repair on extracted wires, each routing the touched nets again
proc hook_repair_routed {rounds setup_margin hold_margin rc_rules} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rc_rules]
}
