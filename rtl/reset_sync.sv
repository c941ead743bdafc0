// =============================================================================
// reset_sync.sv: reset synchronizer with scan bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 1'b0;
      sync_q  <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      sync_q  <= stage_q;
    end
  end

  // Reset pin drives the domain directly in scan mode
  assign rst_sync_n = scan_mode ? rst_n : sync_q;

endmodule
