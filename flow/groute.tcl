# ==============================================================================
# groute.tcl: global routing and timing on its wires
# ==============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage cts $hold_corners
file mkdir $build/groute

# Metal2 and Metal3 are kept clear for pin access and the macros' channels.
foreach {layer share} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

file delete $build/groute/congestion.rpt
global_route -congestion_report_file $build/groute/congestion.rpt -verbose

read_modes {estimate_parasitics -global_routing}
report_stage_timing groute
report_clock_arrivals groute

save_stage groute
