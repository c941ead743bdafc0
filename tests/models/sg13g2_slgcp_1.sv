// =============================================================================
// sg13g2_slgcp_1.sv: behavioural clock gate for Verilator runs
// =============================================================================

module sg13g2_slgcp_1
(
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  // Latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
