// =============================================================================
// gray_sync.sv: Gray pointer synchronizer with binary copy
// =============================================================================

module gray_sync #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_synced;
  logic [WIDTH-1:0] binary_d;
  logic [WIDTH-1:0] binary_q;

  // Bit synchronizers
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    bit_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gray[i]),
      .q     (gray_synced[i])
    );
  end

  // Gray to binary
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      binary_d[i] = ^(gray_synced >> i);
    end
  end

  // Local copy, cleared while the FIFO side is emptied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binary_q <= '0;
    end else if (clear) begin
      binary_q <= '0;
    end else begin
      binary_q <= binary_d;
    end
  end

  assign binary = binary_q;

endmodule
