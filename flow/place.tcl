# ==============================================================================
# place.tcl: global placement, scan stitching and legal placement
# ==============================================================================

source flow/common.tcl

load_stage pdn
file mkdir $build/place

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------

global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad
source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Timing-driven placement and repair
# ------------------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad

estimate_parasitics -placement
repair_design -max_utilization 90
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place

save_stage place
