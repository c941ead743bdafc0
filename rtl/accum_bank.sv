// =============================================================================
// accum_bank.sv: read-modify-write of one image bank
// =============================================================================

module accum_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        update,
  input  logic        read,
  input  logic        emit,
  input  logic [10:0] address,
  input  logic [63:0] pair,
  output logic [63:0] result,
  output logic [63:0] result_next,
  output logic        emit_next,
  output logic        emit_ready,
  output logic        active
);

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------
  logic [4:0]  valid_stage;
  logic [3:0]  read_stage;
  logic [4:0]  emit_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      read_stage  <= '0;
      emit_stage  <= '0;
    end else begin
      valid_stage <= {valid_stage[3:0], update};
      read_stage  <= {read_stage[2:0], update && read};
      emit_stage  <= {emit_stage[3:0], update && emit};
    end
  end

  // ---------------------------------------------------------------------------
  // Pair and address registers
  // ---------------------------------------------------------------------------
  // The pair is held in one register from cycle 0 to the add in cycle 3. The
  // next update of this bank is at least one round later.
  logic [63:0] pair_q;
  logic [10:0] address_stage [5];

  gated_register #(
    .WIDTH (64)
  ) u_pair (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .d           (pair),
    .q           (pair_q)
  );

  always_ff @(posedge clk) begin
    address_stage[0] <= address;
    address_stage[1] <= address_stage[0];
    address_stage[2] <= address_stage[1];
    address_stage[3] <= address_stage[2];
    address_stage[4] <= address_stage[3];
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  logic        macro_read;
  logic        macro_write;
  logic        macro_enable;
  logic [10:0] macro_address;
  logic [63:0] macro_data;

  assign macro_read    = read_stage[0];
  assign macro_write   = valid_stage[4] && !emit_stage[4];
  assign macro_enable  = macro_read || macro_write;
  assign macro_address = macro_write ? address_stage[4] : address_stage[0];

  sram_1p_2048x64 u_mem (
    .clk    (clk),
    .enable (macro_enable),
    .write  (macro_write),
    .addr   (macro_address),
    .wdata  (result),
    .rdata  (macro_data)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------
  // Read data is captured at the second edge after the access, with the macro
  // idle at the edge between, because its clock-to-output exceeds one core
  // cycle. The constraints hold this path as a two-cycle multicycle in
  // functional mode, and the assertions below prove it. The enable drives the
  // clock gate so that no logic sits on the data path.
  logic        stored_load;
  logic [63:0] stored_q;

  assign stored_load = read_stage[2];

  gated_register #(
    .WIDTH (64)
  ) u_stored (
    .clk         (clk),
    .enable      (stored_load),
    .test_enable (scan_en),
    .d           (macro_data),
    .q           (stored_q)
  );

  // ---------------------------------------------------------------------------
  // Saturating add and select
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] add_saturate(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [16:0] total;
    total = 17'(a) + 17'(b);
    if (total > 17'sd32767) begin
      add_saturate = 16'h7fff;
    end else if (total < -17'sd32768) begin
      add_saturate = 16'h8000;
    end else begin
      add_saturate = total[15:0];
    end
  endfunction

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      if (read_stage[3]) begin
        result_next[16*field +: 16] = add_saturate(stored_q[16*field +: 16], pair_q[16*field +: 16]);
      end else begin
        result_next[16*field +: 16] = pair_q[16*field +: 16];
      end
    end
  end

  gated_register #(
    .WIDTH (64)
  ) u_result (
    .clk         (clk),
    .enable      (valid_stage[3]),
    .test_enable (scan_en),
    .d           (result_next),
    .q           (result)
  );

  // ---------------------------------------------------------------------------
  // Emission handshake
  // ---------------------------------------------------------------------------
  assign emit_next  = emit_stage[3];
  assign emit_ready = emit_stage[4];
  assign active     = |valid_stage;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Word hazards
  property one_update_per_word;
    @(posedge clk) disable iff (!rst_n)
      update |-> !(valid_stage[0] && address_stage[0] == address)
              && !(valid_stage[1] && address_stage[1] == address)
              && !(valid_stage[2] && address_stage[2] == address)
              && !(valid_stage[3] && address_stage[3] == address)
              && !(valid_stage[4] && address_stage[4] == address);
  endproperty

  property pair_held_to_add;
    @(posedge clk) disable iff (!rst_n)
      update |-> !(|valid_stage[3:0]);
  endproperty

  assert property (one_update_per_word)
    else $error("two updates of one bank word in flight");
  assert property (pair_held_to_add)
    else $error("bank update before the previous add");

  // Two-cycle read
  property capture_after_read;
    @(posedge clk) disable iff (!rst_n)
      $past(macro_enable && !macro_write, 2) |-> stored_load;
  endproperty

  property capture_only_after_read;
    @(posedge clk) disable iff (!rst_n)
      stored_load |-> $past(macro_enable && !macro_write, 2);
  endproperty

  property macro_idle_before_capture;
    @(posedge clk) disable iff (!rst_n)
      stored_load |-> !$past(macro_enable);
  endproperty

  assert property (capture_after_read)
    else $error("bank read not captured two cycles after the access");
  assert property (capture_only_after_read)
    else $error("bank read capture without an access two cycles before");
  assert property (macro_idle_before_capture)
    else $error("bank macro accessed between a read and its capture");

endmodule
