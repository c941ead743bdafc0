// =============================================================================
// clock_reset.sv: clock muxes, core clock gate, resets and handshakes
// =============================================================================

module clock_reset (
  // Clock and reset pins
  input  logic core_clk,
  input  logic fe_clk,
  input  logic host_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic fe_rst_n,
  input  logic host_rst_n,

  // Core clock gate
  input  logic core_gate_enable,

  // Clocks
  output logic core_free_clk,
  output logic core_gated_clk,
  output logic fe_root_clk,
  output logic host_root_clk,

  // Synchronized resets
  output logic core_reset_n,
  output logic fe_reset_n,
  output logic host_reset_n,
  output logic fe_ready_reset_n,

  // West crossing, fe side
  output logic fe_core_reset,
  output logic fe_west_hold,

  // West crossing, core side
  output logic core_west_flush,
  output logic core_west_hold,

  // East crossing, core side
  output logic core_east_flush,
  output logic core_east_hold,

  // East crossing, host side
  output logic host_east_flush,
  output logic host_east_hold
);

  logic core_root_clk;
  logic fe_west_ack;
  logic core_west_ack;
  logic core_east_ack;
  logic host_east_ack;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  clock_mux u_core_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_root_clk)
  );

  clock_mux u_fe_mux (
    .clk       (fe_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fe_root_clk)
  );

  clock_mux u_host_mux (
    .clk       (host_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (host_root_clk)
  );

  clock_gate u_core_gate (
    .clk         (core_root_clk),
    .enable      (core_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (core_gated_clk)
  );

  assign core_free_clk = core_root_clk;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  reset_sync u_core_reset (
    .clk        (core_root_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_n)
  );

  reset_sync u_fe_reset (
    .clk        (fe_root_clk),
    .rst_n      (fe_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fe_reset_n)
  );

  reset_sync u_host_reset (
    .clk        (host_root_clk),
    .rst_n      (host_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (host_reset_n)
  );

  // fe_tready is cleared by either reset of the west crossing
  assign fe_ready_reset_n = fe_reset_n && core_reset_n;

  // ---------------------------------------------------------------------------
  // West crossing handshake, fe_clk and core_clk
  // ---------------------------------------------------------------------------
  fifo_reset_bridge u_fe_west_bridge (
    .clk          (fe_root_clk),
    .rst_n        (fe_reset_n),
    .remote_rst_n (core_reset_n),
    .tick         (1'b1),
    .remote_ack   (core_west_ack),
    .ack          (fe_west_ack),
    .remote_reset (fe_core_reset),
    .flush        (),
    .hold         (fe_west_hold)
  );

  fifo_reset_bridge u_core_west_bridge (
    .clk          (core_root_clk),
    .rst_n        (core_reset_n),
    .remote_rst_n (fe_reset_n),
    .tick         (core_gate_enable),
    .remote_ack   (fe_west_ack),
    .ack          (core_west_ack),
    .remote_reset (),
    .flush        (core_west_flush),
    .hold         (core_west_hold)
  );

  // ---------------------------------------------------------------------------
  // East crossing handshake, core_clk and host_clk
  // ---------------------------------------------------------------------------
  fifo_reset_bridge u_core_east_bridge (
    .clk          (core_root_clk),
    .rst_n        (core_reset_n),
    .remote_rst_n (host_reset_n),
    .tick         (core_gate_enable),
    .remote_ack   (host_east_ack),
    .ack          (core_east_ack),
    .remote_reset (),
    .flush        (core_east_flush),
    .hold         (core_east_hold)
  );

  fifo_reset_bridge u_host_east_bridge (
    .clk          (host_root_clk),
    .rst_n        (host_reset_n),
    .remote_rst_n (core_reset_n),
    .tick         (1'b1),
    .remote_ack   (core_east_ack),
    .ack          (host_east_ack),
    .remote_reset (),
    .flush        (host_east_flush),
    .hold         (host_east_hold)
  );

endmodule
