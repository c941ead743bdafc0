# ==============================================================================
# pdn.tcl: supply nets, rails, straps and macro grids of bayard_bf
# ==============================================================================

source flow/common.tcl

load_stage floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# The SRAMs' periphery (VDD!) and array (VDDARRAY!) share the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# TopMetal1 straps run upright over the whole core, macros included, and are
# the block's supply pins; the rails meet them by stacked vias. The stacks
# are kept to a few columns: as wide as the strap, they closed every upright
# Metal2 and Metal4 track under it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $tm1_width  -pitch $tm1_pitch -offset [expr {$tm1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_columns

# The cell-area Metal5 straps need a grid of their own. In the rails' grid,
# pdngen lands each rail's stack on a Metal5 strap of its net, finds none for
# most rails and stops with PDN-0179.
define_pdn_grid -name core_m5 -voltage_domains CORE
add_pdn_stripe  -grid core_m5 -layer Metal5    -width $m5_width   -pitch $m5_core_pitch -offset $m5_core_offset -spacing $m5_core_spacing
add_pdn_stripe  -grid core_m5 -layer TopMetal1 -width $tm1_width  -pitch $tm1_pitch -offset [expr {$tm1_pitch / 4}]
add_pdn_connect -grid core_m5 -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4. Metal5 straps cross them over
# each macro and meet the TopMetal1 straps above.
foreach sram $srams {
    define_pdn_grid -macro -name $sram -cells $sram -halo {0 0 0 0} -voltage_domains CORE
    add_pdn_stripe  -grid $sram -layer Metal5 -width $m5_width -pitch $m5_macro_pitch -offset [expr {$m5_macro_pitch / 2}]
    add_pdn_connect -grid $sram -layers {Metal4 Metal5}
    add_pdn_connect -grid $sram -layers {Metal5 TopMetal1}
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
