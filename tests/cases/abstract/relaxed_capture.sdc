# ==============================================================================
# relaxed_capture.sdc: lines that relax a copy of the capture constraints
# ==============================================================================

set_false_path -hold -from [all_inputs]
set_false_path -to [all_outputs]
set_case_analysis 0 [get_ports scan_mode]
