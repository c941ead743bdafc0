// =============================================================================
// distance_pipe.sv: focus distance from range terms and beam sine
// =============================================================================

module distance_pipe #(
  parameter int CONTROL_BITS = 1,
  parameter int SIDE_BITS    = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [32:0]             a_term,
  input  logic signed [31:0]      b_term,
  input  logic signed [15:0]      beam_sin,
  input  logic [CONTROL_BITS-1:0] control_in,
  input  logic [SIDE_BITS-1:0]    side_in,
  output logic [16:0]             distance,
  output logic [CONTROL_BITS-1:0] control_out,
  output logic [SIDE_BITS-1:0]    side_out
);

  // Radicand, clamped at zero
  logic signed [47:0]      steer_product;
  logic signed [34:0]      steer;
  logic signed [35:0]      difference;
  logic [33:0]             radicand_q;
  logic [CONTROL_BITS-1:0] control_radicand_q;
  logic [SIDE_BITS-1:0]    side_radicand_q;

  assign steer_product = b_term * beam_sin;
  assign steer         = steer_product[47:13];
  assign difference    = $signed({3'b000, a_term}) - steer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_radicand_q <= '0;
    end else begin
      control_radicand_q <= control_in;
    end
  end

  always_ff @(posedge clk) begin
    radicand_q      <= difference[35] ? '0 : difference[33:0];
    side_radicand_q <= side_in;
  end

  // Square root
  isqrt_pipe #(
    .CONTROL_BITS (CONTROL_BITS),
    .SIDE_BITS    (SIDE_BITS)
  ) u_isqrt (
    .clk         (clk),
    .rst_n       (rst_n),
    .radicand    (radicand_q),
    .control_in  (control_radicand_q),
    .side_in     (side_radicand_q),
    .root        (distance),
    .control_out (control_out),
    .side_out    (side_out)
  );

endmodule
