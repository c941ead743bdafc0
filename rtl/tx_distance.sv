// =============================================================================
// tx_distance.sv: transmit distance for each cell and beam
// =============================================================================

module tx_distance #(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 valid_in,
  input  logic [12:0]          n,
  input  logic signed [15:0]   position,
  input  logic signed [15:0]   beam_sin,
  input  logic [SIDE_BITS-1:0] side_in,
  output logic                 valid_out,
  output logic [16:0]          distance,
  output logic [SIDE_BITS-1:0] side_out
);

  // Range terms, with the beam sine alongside
  localparam int TERMS_SIDE_BITS = SIDE_BITS + 16;

  logic                       terms_valid;
  logic [32:0]                a_term;
  logic signed [31:0]         b_term;
  logic [TERMS_SIDE_BITS-1:0] terms_side;

  element_terms #(
    .SIDE_BITS (TERMS_SIDE_BITS)
  ) u_terms (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (valid_in),
    .n         (n),
    .rx_pos    (position),
    .side_in   ({side_in, beam_sin}),
    .valid_out (terms_valid),
    .a_term    (a_term),
    .b_term    (b_term),
    .side_out  (terms_side)
  );

  // Distance
  distance_pipe #(
    .CONTROL_BITS (1),
    .SIDE_BITS    (SIDE_BITS)
  ) u_distance (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_term      (a_term),
    .b_term      (b_term),
    .beam_sin    (terms_side[15:0]),
    .control_in  (terms_valid),
    .side_in     (terms_side[TERMS_SIDE_BITS-1:16]),
    .distance    (distance),
    .control_out (valid_out),
    .side_out    (side_out)
  );

endmodule
