// =============================================================================
// RM_IHPSG13_1P_2048x64_late.sv: bank macro with two-cycle read data
// =============================================================================

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [2048];
  logic [63:0] word;
  logic        word_read;
  logic        settled;

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------
  // A write leaves no word to show, and a read with A_WEN writes through as
  // in the kit's model.
  always @(posedge A_CLK) begin
    if (A_MEN && (A_WEN || A_REN)) begin
      if (A_WEN) begin
        memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
        word           <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      end else begin
        word <= memory[A_ADDR];
      end
      word_read <= A_REN;
      settled   <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  // DOUT changes only at falling edges, so that no capture edge races it. In
  // the cycle after an access, and after a write until the next read, it
  // shows the word with every 16-bit field flipped by a fresh random mask.
  // The word itself is seen from the second rising edge after its read on.
  function automatic logic [63:0] poison_mask();
    logic [63:0] mask;
    mask = {$urandom, $urandom};
    for (int field = 0; field < 4; field++)
      if (mask[16*field +: 16] == 16'h0000) mask[16*field +: 16] = 16'h8000;
    return mask;
  endfunction

  always @(negedge A_CLK) begin
    if (settled && word_read) A_DOUT <= word;
    else A_DOUT <= word ^ poison_mask();
  end

  // BIST port not modelled
  always @(posedge A_CLK) begin
    if (A_BIST_EN) $error("BIST access to the two-cycle bank model");
  end

endmodule
