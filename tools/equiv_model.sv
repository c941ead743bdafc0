// =============================================================================
// equiv_model.sv: gated register as a plain enable register
// =============================================================================

module gated_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (enable || test_enable) begin
      q <= d;
    end
  end

endmodule
