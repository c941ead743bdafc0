# ==============================================================================
# late_hold.sdc: scan_en constraints with a hold uncertainty no path meets
# ==============================================================================

source constraints/bayard_bf_scan_enable.sdc

set_clock_uncertainty -hold 0.500 [get_clocks scan_clk]
