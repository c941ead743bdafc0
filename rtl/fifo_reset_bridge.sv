// =============================================================================
// fifo_reset_bridge.sv: reset handshake for one side of a crossing
// =============================================================================

module fifo_reset_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic remote_rst_n,
  input  logic tick,
  input  logic remote_ack,
  output logic ack,
  output logic remote_reset,
  output logic flush,
  output logic hold
);

  logic       request_q;
  logic       request_sync;
  logic [1:0] flush_count_q;
  logic       flush_done;
  logic       ack_q;
  logic       open_sync;

  // Remote reset, latched asynchronously
  // The flag is cleared only after this side has been emptied, so a reset
  // seen while this clock is stopped is acted on when the clock restarts.
  always_ff @(posedge clk or negedge remote_rst_n) begin
    if (!remote_rst_n) begin
      request_q <= 1'b1;
    end else if (flush_done) begin
      request_q <= 1'b0;
    end
  end

  bit_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  // Flush length
  // Only cycles in which the side's own clock ticks are counted, so the
  // gated side sees the flush on at least three of its edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count_q <= '0;
    end else if (!request_sync) begin
      flush_count_q <= '0;
    end else if (tick && flush_count_q != 2'd3) begin
      flush_count_q <= flush_count_q + 2'd1;
    end
  end

  assign flush_done = request_sync && flush_count_q == 2'd3;

  // Acknowledge to the remote side
  always_ff @(posedge clk or negedge remote_rst_n) begin
    if (!remote_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= !request_q && !request_sync;
    end
  end

  // Own side stays closed after its reset until the remote side acknowledges
  bit_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (remote_ack),
    .q     (open_sync)
  );

  assign ack          = ack_q;
  assign remote_reset = request_q;
  assign flush        = request_sync;
  assign hold         = request_sync || !open_sync;

endmodule
