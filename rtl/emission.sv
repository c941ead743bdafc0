// =============================================================================
// emission.sv: bank words into the output FIFO in beam order
// =============================================================================

module emission (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        discard,
  input  logic [63:0] first_word_next,
  input  logic        first_emit_next,
  input  logic [63:0] bank_word [1:3],
  input  logic [3:1]  bank_emit,
  output logic        of_write,
  output logic [63:0] of_data,
  output logic        word_valid,
  output logic        active
);

  // Bank k's word enters the emission register at edge 4 + k, so the FIFO
  // takes it at edge 5 + k. Bank 0 is taken from its adder ahead of the bank's
  // own result register to make its slot one edge earlier than bank 1's.
  logic       bank2_late;
  logic [1:0] bank3_late;
  logic [3:0] load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank2_late <= 1'b0;
      bank3_late <= '0;
      word_valid <= 1'b0;
    end else begin
      bank2_late <= bank_emit[2];
      bank3_late <= {bank3_late[0], bank_emit[3]};
      word_valid <= |load;
    end
  end

  assign load[0] = first_emit_next;
  assign load[1] = bank_emit[1];
  assign load[2] = bank2_late;
  assign load[3] = bank3_late[1];

  logic [63:0] load_word;

  assign load_word = load[0] ? first_word_next
                   : load[1] ? bank_word[1]
                   : load[2] ? bank_word[2]
                   : bank_word[3];

  gated_register #(
    .WIDTH (64)
  ) u_word (
    .clk         (clk),
    .enable      (|load),
    .test_enable (scan_en),
    .d           (load_word),
    .q           (of_data)
  );

  // Words of a frame that a host flush cut are dropped (the sequencer's
  // word_discard).
  assign of_write = word_valid && !discard;
  assign active   = word_valid || (|bank_emit) || bank2_late || (|bank3_late);

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(load))
    else $error("two bank words for the output FIFO in one cycle");

endmodule
