# ==============================================================================
# bayard_bf_func.sdc: functional mode constraints of bayard_bf
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core period is set per configuration: 10.000 ns for the 100 MHz speed
# grade, which the layout is made for, and 11.111 ns for 90 MHz. The setup
# uncertainty is 3% of it, and every bound below that follows the core period
# is taken from it.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 10.000
}
set core_setup_margin [format %.3f [expr {0.03 * $core_period}]]
set core_half_period  [expr {ceil(500.0 * $core_period) / 1000.0}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fe_clk   -period 20.000 [get_ports fe_clk]
create_clock -name host_clk -period 13.333 [get_ports host_clk]

set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]
set_clock_uncertainty -setup 0.600 [get_clocks fe_clk]
set_clock_uncertainty -hold  0.050 [get_clocks fe_clk]
set_clock_uncertainty -setup 0.400 [get_clocks host_clk]
set_clock_uncertainty -hold  0.050 [get_clocks host_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds scan_mode low, so the clock muxes pass the functional
# clocks, the root clock gate takes its enable and the reset synchronizers are
# in use.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode holds scan_en low, so every scan flop takes its functional
# data input.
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

# ------------------------------------------------------------------------------
# West stream, fe_clk
# ------------------------------------------------------------------------------

# The stream ports are timed against the edge at the clock pin, so the tree's
# insertion comes out of the block's share of the period.
set fe_inputs  [get_ports {fe_tdata[*] fe_tvalid fe_tlast}]
set fe_outputs [get_ports fe_tready]

set_input_delay  -clock fe_clk -max 9.000 $fe_inputs
set_input_delay  -clock fe_clk -min 0.000 $fe_inputs
set_output_delay -clock fe_clk -max 9.000 $fe_outputs
set_output_delay -clock fe_clk -min 0.000 $fe_outputs

# ------------------------------------------------------------------------------
# East stream, host_clk
# ------------------------------------------------------------------------------

set host_inputs  [get_ports host_tready]
set host_outputs [get_ports {host_tdata[*] host_tvalid host_tlast host_tuser}]

set_input_delay  -clock host_clk -max 8.700 $host_inputs
set_input_delay  -clock host_clk -min 0.000 $host_inputs
set_output_delay -clock host_clk -max 8.700 $host_outputs
set_output_delay -clock host_clk -min 0.000 $host_outputs

# ------------------------------------------------------------------------------
# Core status, core_clk
# ------------------------------------------------------------------------------

# core_clk_on and core_busy are read by the SoC's clock controller on core_clk,
# whose tree is balanced with the block's. Half the core period is left to the
# receiver, counted from the mean clock arrival at the block's registers.
source /opt/signoff/sdc.tcl

set status_outputs [get_ports {core_clk_on core_busy}]
set status_clock   [at_mean_arrival core_clk]
set_output_delay {*}$status_clock -max $core_half_period $status_outputs
set_output_delay {*}$status_clock -min 0.000 $status_outputs

# ------------------------------------------------------------------------------
# Image bank reads, core_clk
# ------------------------------------------------------------------------------

# Each bank reads its macro over two cycles: the capture register u_stored
# loads at the second edge after the access, and the macro is not enabled at
# the edge between, so DOUT holds. Setup is timed to the second edge and hold
# to the launching one. The assertions in accum_bank check the load and the
# idle edge in every bench run. The scan modes time the path in one scan_clk
# cycle and have no exception.
set bank_macros  [get_cells {u_core.u_bank_*.u_mem.u_macro}]
set bank_capture [get_cells {u_core.u_bank_*.u_stored.q*}]
set_multicycle_path 2 -setup -from $bank_macros -to $bank_capture
set_multicycle_path 1 -hold  -from $bank_macros -to $bank_capture

# ------------------------------------------------------------------------------
# Scan data ports
# ------------------------------------------------------------------------------

# The scan ports carry data only in shift mode, whose constraints budget them
# against scan_clk. This mode has no budget for them, so their paths to and
# from the chain ends are bounded by one core period, and hold is not checked.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay $core_period -from $scan_inputs
set_max_delay $core_period -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The reset pins are asserted asynchronously and released through a two-flop
# synchronizer on their own clock, so they have no clock of their own. Each
# pin is bounded by one core period to the synchronizer flops it clears, and
# hold is not checked.
set reset_pins [get_ports {core_rst_n fe_rst_n host_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# ------------------------------------------------------------------------------
# Crossings between fe_clk and core_clk
# ------------------------------------------------------------------------------

# The fe and core domains meet only through Gray-coded pointers, the reset
# flags and the wake toggle, each into a two-flop synchronizer, and through
# FIFO words that those pointers qualify. The paths are bounded by the core
# period, the shorter of the two, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]

# The core returns pointers and reset acknowledgements to the fe domain
# through two-flop synchronizers. Bounded by the core period, no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

# ------------------------------------------------------------------------------
# Crossings between core_clk and host_clk
# ------------------------------------------------------------------------------

# The output FIFO and descriptor FIFO pass Gray-coded pointers and reset flags
# into two-flop synchronizers on host_clk, and FIFO words that the pointers
# qualify. Bounded by the core period, the shorter of the two, no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# The host returns its read pointers and reset acknowledgements to the core
# through two-flop synchronizers. Bounded by the core period, no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
