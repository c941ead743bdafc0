// =============================================================================
// gated_register.sv: register loaded through integrated clock gates
// =============================================================================

module gated_register #(
  parameter int WIDTH = 8,
  parameter int PART  = 4
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A gate drives at most PART flops, since the kit's gates come in drive 1
  // only. The bits are split evenly between the fewest gates that allows.
  localparam int PARTS = (WIDTH + PART - 1) / PART;

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    localparam int LOW  = part * WIDTH / PARTS;
    localparam int HIGH = (part + 1) * WIDTH / PARTS;

    logic              part_clk;
    logic [HIGH-1:LOW] part_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_q <= d[HIGH-1:LOW];
    end

    assign q[HIGH-1:LOW] = part_q;
  end

endmodule
