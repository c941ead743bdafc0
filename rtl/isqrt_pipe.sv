// =============================================================================
// isqrt_pipe.sv: pipelined integer square root, 34 to 17 bits
// =============================================================================

module isqrt_pipe #(
  parameter int CONTROL_BITS = 1,
  parameter int SIDE_BITS    = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [33:0]             radicand,
  input  logic [CONTROL_BITS-1:0] control_in,
  input  logic [SIDE_BITS-1:0]    side_in,
  output logic [16:0]             root,
  output logic [CONTROL_BITS-1:0] control_out,
  output logic [SIDE_BITS-1:0]    side_out
);

  // Stage 0 resolves root bits 16 to 14, every later stage two bits
  localparam int STAGES     = 8;
  localparam int FIRST_BITS = 3;
  localparam int STEP_BITS  = 2;

  logic [33:0]             radicand_q  [STAGES];
  logic [17:0]             remainder_q [STAGES];
  logic [16:0]             partial_q   [STAGES];
  // Packed, so that a stage's bits keep the same names in every reader of
  // the RTL when the control or side field is one bit wide.
  logic [STAGES-1:0][CONTROL_BITS-1:0] control_q;
  logic [STAGES-1:0][SIDE_BITS-1:0]    side_q;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int BITS_BEFORE = (s == 0) ? 0 : FIRST_BITS + STEP_BITS * (s - 1);
    localparam int BITS        = (s == 0) ? FIRST_BITS : STEP_BITS;
    localparam int BITS_AFTER  = BITS_BEFORE + BITS;

    logic [33:0]             radicand_in;
    logic [17:0]             remainder_in;
    logic [16:0]             partial_in;
    logic [CONTROL_BITS-1:0] control_stage;
    logic [SIDE_BITS-1:0]    side_stage;
    logic [19:0]             remainder;
    logic [16:0]             partial;
    logic [19:0]             widened;
    logic [19:0]             trial;
    logic [17:0]             remainder_next;
    logic [16:0]             partial_next;

    if (s == 0) begin : g_input
      assign radicand_in   = radicand;
      assign remainder_in  = '0;
      assign partial_in    = '0;
      assign control_stage = control_in;
      assign side_stage    = side_in;
    end else begin : g_chain
      assign radicand_in   = radicand_q[s-1];
      assign remainder_in  = remainder_q[s-1];
      assign partial_in    = partial_q[s-1];
      assign control_stage = control_q[s-1];
      assign side_stage    = side_q[s-1];
    end

    // Restoring steps, one per root bit
    always_comb begin
      remainder = {2'b00, remainder_in};
      partial   = partial_in;
      for (int i = 16 - BITS_BEFORE; i > 16 - BITS_AFTER; i--) begin
        widened = {remainder[17:0], radicand_in[2*i+1 -: 2]};
        trial   = {1'b0, partial[16:0], 2'b01};
        if (widened >= trial) begin
          remainder = widened - trial;
          partial   = {partial[15:0], 1'b1};
        end else begin
          remainder = widened;
          partial   = {partial[15:0], 1'b0};
        end
      end
    end

    // The remainder never exceeds twice the partial root, so the bits above
    // are cleared here and their registers drop out in synthesis.
    always_comb begin
      remainder_next = '0;
      partial_next   = '0;
      remainder_next[BITS_AFTER:0]  = remainder[BITS_AFTER:0];
      partial_next[BITS_AFTER-1:0] = partial[BITS_AFTER-1:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control_q[s] <= '0;
      end else begin
        control_q[s] <= control_stage;
      end
    end

    always_ff @(posedge clk) begin
      radicand_q[s]  <= radicand_in;
      remainder_q[s] <= remainder_next;
      partial_q[s]   <= partial_next;
      side_q[s]      <= side_stage;
    end
  end

  assign root        = partial_q[STAGES-1];
  assign control_out = control_q[STAGES-1];
  assign side_out    = side_q[STAGES-1];

endmodule
