// =============================================================================
// distance_pipe.sv: focus distance from range terms and beam sine
// =============================================================================

module distance_pipe #(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic [32:0]          a_term,
  input  logic signed [31:0]   b_term,
  input  logic signed [15:0]   beam_sin,
  input  logic [SIDE_BITS-1:0] side_in,
  output logic [16:0]          distance,
  output logic [SIDE_BITS-1:0] side_out
);

  // Radicand, clamped at zero
  logic signed [47:0]   steer_product;
  logic signed [34:0]   steer;
  logic signed [35:0]   difference;
  logic [33:0]          radicand_q;
  logic [SIDE_BITS-1:0] side_radicand_q;

  assign steer_product = b_term * beam_sin;
  assign steer         = steer_product[47:13];
  assign difference    = $signed({3'b000, a_term}) - steer;

  always_ff @(posedge clk) begin
    radicand_q      <= difference[35] ? '0 : difference[33:0];
    side_radicand_q <= side_in;
  end

  // Square root
  isqrt_pipe #(
    .SIDE_BITS (SIDE_BITS)
  ) u_isqrt (
    .clk      (clk),
    .radicand (radicand_q),
    .side_in  (side_radicand_q),
    .root     (distance),
    .side_out (side_out)
  );

endmodule
