# ==============================================================================
# metal_eco_finish.tcl: database, netlist, extraction and timing of the ECO
# ==============================================================================

source flow/common.tcl
source eco/settings.tcl

set ::clock_tree_built 1
set out $build/metal_eco
read_views $hold_corners
read_layouts
read_def $out/bayard_bf.def
read_sdc $sdc_func
set_wire_values

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_db $out/bayard_bf.odb
write_verilog -remove_cells $fill_cells $out/bayard_bf.v
write_sdc $out/bayard_bf.sdc
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing on extracted wires in every mode
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/bayard_bf.spef
read_modes {read_extraction $out/bayard_bf.spef}
report_stage_timing metal_eco
report_clock_arrivals metal_eco
