# ==============================================================================
# bayard_bf.design.toml: macros, scan and crossings of bayard_bf
# ==============================================================================

# Shared by the 90 MHz, 100 MHz and fill configurations, which judge one
# layout with the same macros, scan, crossings and exclusions. The
# modes and the status ports follow the core period, so each configuration
# has its own modes file.

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into chains after a first placement"

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fe_rst_n", "host_rst_n"]
modes  = ["func"]
reason = "reset pins, asserted asynchronously and released through a two-flop synchronizer on their own clock"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fe_rst_n", "host_rst_n"]
modes  = ["shift", "capture"]
reason = "in both test modes the synchronizers are bypassed and each reset pin drives its flops directly, timed by recovery and removal against scan_clk"

[[crossing]]
scheme = "static"
from   = ["scan_mode"]
reason = "scan_mode is held by the tester for a whole test, and by case analysis in every mode"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The feed points where the SoC's TopMetal2 straps cross the block's TopMetal1
# supply pins are generated from the outline into the included power file.

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "sequencer"
text   = ["default: begin"]
reason = "state_t has six codes in three bits and every transition names a legal one, so codes 6 and 7 are never entered"

[[coverage.exclude]]
module = "sine_table"
text   = ["default: pair = '0;"]
reason = "the eighth-wave index is folded to 0 to 128 before the table, so no larger index reaches the case"

# ------------------------------------------------------------------------------
# Crossings between the functional clocks
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.u_core_east_bridge.ack_q", "u_clock_reset.u_core_west_bridge.ack_q",
          "u_clock_reset.u_fe_west_bridge.ack_q", "u_clock_reset.u_host_east_bridge.ack_q",
          "u_control_fifo.read_gray_q", "u_control_fifo.write_gray_q",
          "u_element_buffer.read_gray_q", "u_element_buffer.write_gray_q", "u_fe_parser.wake_q",
          "u_output_fifo.desc_read_gray_q", "u_output_fifo.desc_write_gray_q",
          "u_output_fifo.word_read_gray_q", "u_output_fifo.word_write_gray_q"]
reason = "Gray-coded FIFO pointers, reset acknowledgements and the wake toggle, each into a two-flop synchronizer on the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_control_fifo.entry_q", "u_output_fifo.descriptor_q"]
reason = "control and descriptor FIFO words in flops, read only at entries that the synchronized Gray write pointer shows as written"

[[crossing]]
scheme = "other"
from   = ["u_clock_reset.u_core_reset.sync_q", "u_clock_reset.u_fe_reset.sync_q", "u_clock_reset.u_host_reset.sync_q"]
to     = ["u_clock_reset.u_fe_west_bridge.ack_q", "u_clock_reset.u_fe_west_bridge.request_q",
          "u_clock_reset.u_host_east_bridge.ack_q", "u_clock_reset.u_host_east_bridge.request_q",
          "u_clock_reset.u_core_west_bridge.ack_q", "u_clock_reset.u_core_west_bridge.request_q",
          "u_clock_reset.u_core_east_bridge.ack_q", "u_clock_reset.u_core_east_bridge.request_q",
          "u_fe_parser.ready_q"]
reason = "a domain's synchronized reset sets the other domain's flush request and clears its acknowledgement asynchronously; both are read only through two-flop synchronizers, and fe_tready, cleared by the core reset, is held low by the fe side until the flush is acknowledged, so its release never meets a changing input"
