# ============================================================================
# pdn.tcl   Rails, straps and the SRAM supply grid
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/netlist.tcl

read_db $build_dir/scan_swap/scan_swap.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on Metal1 feed upright TopMetal1 straps, which are the block's pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supplies are upright Metal4 pins, crossed here by level Metal5
# straps that reach the TopMetal1 straps above
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo $macro_grid_halo
add_pdn_stripe -grid sram_grid -layer $macro_layer -width $macro_width \
    -pitch $macro_pitch -offset $macro_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $macro_layer]
add_pdn_connect -grid sram_grid -layers [list $macro_layer $strap_layer]

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

require_supplies pdn
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

file mkdir $build_dir/pdn
write_db $build_dir/pdn/pdn.odb
