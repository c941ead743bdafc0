# ==============================================================================
# finish.tcl: final database, DEF and netlist
# ==============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage fill $hold_corners
file mkdir $build/finish

global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Views for sign-off
# ------------------------------------------------------------------------------

save_stage finish
write_verilog -remove_cells $fill_cells $build/finish/bayard_bf.v
write_sdc $build/finish/bayard_bf.sdc

# ------------------------------------------------------------------------------
# Timing of the final layout in every mode
# ------------------------------------------------------------------------------

read_modes {read_extraction $build/eco/bayard_bf.spef}
report_stage_timing finish
report_clock_arrivals finish
