# ==============================================================================
# bayard_bf_capture.sdc: scan capture mode constraints of bayard_bf
# ==============================================================================

# Capture is the test cycle between a chain load and a chain unload: the
# tester holds scan_mode high and drops scan_en, and one scan_clk pulse
# loads every scan flop from its functional data input. The clocks, resets
# and port budgets are those of shift mode; only scan_en differs.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Capture mode holds scan_mode high, so all three clock muxes pass scan_clk
# to every flop, gate and macro, the root clock gate is open and every reset
# comes straight from its pin.
set_case_analysis 1 [get_ports scan_mode]

# Capture mode holds scan_en low, so every scan flop takes its functional
# data input and every register group gate follows its functional enable.
# The kit's checks at those inputs hold whatever scan_en is, so shift times
# the same paths; scan_en's own edges are timed by the scan enable
# constraints, which leave it free.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates, drivers and loads
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Ports on scan_clk
# ------------------------------------------------------------------------------

# As in shift mode: the functional clock pins are deselected by the clock
# muxes and take no delay, and every other input and every output is
# budgeted 20 ns against the mean scan_clk arrival.
set inputs  [get_ports {scan_in[*] core_rst_n fe_rst_n host_rst_n fe_tdata[*] fe_tvalid fe_tlast host_tready}]
set outputs [all_outputs]
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 20.000 $inputs
set_input_delay  {*}$outside -min  0.000 $inputs
set_output_delay {*}$outside -max 20.000 $outputs
set_output_delay {*}$outside -min  0.000 $outputs
