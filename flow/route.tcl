# ==============================================================================
# route.tcl: detailed routing, antennas and routed timing
# ==============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage groute $hold_corners
set stage_name route
file mkdir $build/route
source flow/noise.tcl; guard_reset_nets

# ------------------------------------------------------------------------------
# Global routes and last repair on them
# ------------------------------------------------------------------------------

foreach {layer share} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route

read_modes {estimate_parasitics -global_routing}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize "repaired"

# Repair moves some registers away from their tie cells.
source flow/tie_cells.tcl
if {[reassign_far_ties route]} {
    legalize "after the last tie cells"
    foreach inst $::new_tie_cells { $inst setPlacementStatus FIRM }
}
check_placement -verbose
global_route -congestion_report_file $build/route/congestion.rpt

# ------------------------------------------------------------------------------
# Antennas and detailed routing
# ------------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

lassign $route_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/route/drc.rpt -verbose 1

check_antennas -report_file $build/route/antenna.rpt

# The router's patches are lost in extraction, so the layout is saved first.
save_stage route

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route/bayard_bf.spef
read_extraction $build/route/bayard_bf.spef

report_stage_timing route
report_clock_arrivals route
