# ==============================================================================
# bayard_bf_scan_enable.sdc: scan_en transitions between shift and capture
# ==============================================================================

# Both scan modes hold scan_en by case analysis, so neither times its own
# edges. Here capture's constraints are taken with scan_en free and budgeted
# like the other scan inputs, 20 ns against the mean scan_clk arrival, so
# that its paths to every scan flop's and group gate's test enable are timed.
# The flow repairs this mode with the others, and an own check times it on
# the sign-off extraction; the sign-off command does not read this file.
source constraints/bayard_bf_capture.sdc

unset_case_analysis [get_ports scan_en]

set_input_delay {*}$outside -max 20.000 [get_ports scan_en]
set_input_delay {*}$outside -min  0.000 [get_ports scan_en]
