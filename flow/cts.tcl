# ==============================================================================
# cts.tcl: clock trees, then setup and hold repair of bayard_bf
# ==============================================================================

source flow/common.tcl

load_stage place $hold_corners
file mkdir $build/cts

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# IHP's fanout limit of 8 holds on clock nets too, so leaf clusters take
# eight sinks at most.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_root -buf_list $tree_buffers \
    -sink_clustering_size $tree_leaves -sink_clustering_max_diameter $tree_diameter \
    -max_skew $tree_skew
repair_clock_nets

# Port budgets follow the tree: the constraints are read again with the tree
# built, so the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_func

set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/cts/skew.rpt
report_clock_arrivals cts
report_stage_timing cts

save_stage cts
