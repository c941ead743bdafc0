// =============================================================================
// idle_control.sv: core clock gate enable
// =============================================================================

module idle_control (
  input  logic clk,
  input  logic rst_n,

  // Work and activity
  input  logic wake_toggle,
  input  logic ctl_valid,
  input  logic eb_valid,
  input  logic fe_flush,
  input  logic host_flush,
  input  logic busy,
  input  logic ctl_pop,
  input  logic eb_pop,

  output logic gate_enable,
  output logic busy_status
);

  logic       wake_sync;
  logic       wake_seen_q;
  logic       wake;
  logic       pending;
  logic [2:0] idle_count_q;
  logic       enable_q;
  logic       busy_q;

  // Ping header toggle from fe_clk
  bit_sync u_wake_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wake_toggle),
    .q     (wake_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_seen_q <= 1'b0;
    end else begin
      wake_seen_q <= wake_sync;
    end
  end

  assign wake    = wake_sync != wake_seen_q;
  assign pending = wake || ctl_valid || eb_valid || fe_flush || host_flush || busy;

  // Gate closes after eight cycles with nothing pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count_q <= '0;
      enable_q     <= 1'b1;
    end else if (pending) begin
      idle_count_q <= '0;
      enable_q     <= 1'b1;
    end else if (idle_count_q == 3'd7) begin
      enable_q <= 1'b0;
    end else begin
      idle_count_q <= idle_count_q + 3'd1;
    end
  end

  assign gate_enable = enable_q;

  // Status for the ports, on the free clock so that it reads while gated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy || ctl_pop || eb_pop;
    end
  end

  assign busy_status = busy_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // With the gate open and an entry or frame pending, the core must leave
  // idle (busy, or a pop) within 16 cycles.
  logic waiting;

  assign waiting = enable_q && (ctl_valid || eb_valid) && !busy && !ctl_pop && !eb_pop;

  a_wake_latency : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(waiting && $past(waiting, 1) && $past(waiting, 2) && $past(waiting, 3) &&
      $past(waiting, 4) && $past(waiting, 5) && $past(waiting, 6) && $past(waiting, 7) &&
      $past(waiting, 8) && $past(waiting, 9) && $past(waiting, 10) && $past(waiting, 11) &&
      $past(waiting, 12) && $past(waiting, 13) && $past(waiting, 14) && $past(waiting, 15) &&
      $past(waiting, 16))
  ) else $error("core idle for 16 cycles with the gate open and work pending");

endmodule
