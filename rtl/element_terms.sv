// =============================================================================
// element_terms.sv: receive distance terms of one element
// =============================================================================

module element_terms #(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 valid_in,
  input  logic [12:0]          n,
  input  logic signed [15:0]   rx_pos,
  input  logic [SIDE_BITS-1:0] side_in,
  output logic                 valid_out,
  output logic [32:0]          a_term,
  output logic signed [31:0]   b_term,
  output logic [SIDE_BITS-1:0] side_out
);

  // Products of n and the position
  logic [25:0]          range_square_q;
  logic [30:0]          position_square_q;
  logic signed [28:0]   cross_q;
  logic                 valid_q;
  logic [SIDE_BITS-1:0] side_q;

  always_ff @(posedge clk) begin
    range_square_q    <= n * n;
    position_square_q <= 31'(rx_pos * rx_pos);
    cross_q           <= $signed({1'b0, n}) * rx_pos;
    side_q            <= side_in;
  end

  // Terms at rq = 8 n
  always_ff @(posedge clk) begin
    a_term   <= {1'b0, range_square_q, 6'b000000} + {2'b00, position_square_q};
    b_term   <= {cross_q, 3'b000};
    side_out <= side_q;
  end

  // Valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      valid_q   <= valid_in;
      valid_out <= valid_q;
    end
  end

endmodule
