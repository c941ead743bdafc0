// =============================================================================
// tb_bank.sv: accumulator bank against a two-cycle macro
// =============================================================================

`timescale 1ns / 1ps

module tb_bank;

  localparam int UPDATES    = 4000;
  localparam int HOT_WORDS  = 24;
  localparam int MIN_EVENTS = 200;
  localparam int MAX_ERRORS = 10;

  // Updates of one bank at least five cycles apart, of one word six
  localparam int BANK_SPACING = 5;
  localparam int WORD_SPACING = 6;

  typedef enum int {OVERWRITE, ADD, EMIT} kind_t;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================
  real  period_ns;
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // ===========================================================================
  // Bank
  // ===========================================================================
  logic        update  = 1'b0;
  logic        read    = 1'b0;
  logic        emit    = 1'b0;
  logic [10:0] address = '0;
  logic [63:0] pair    = '0;
  logic [63:0] result;
  logic [63:0] result_next;
  logic        emit_next;
  logic        emit_ready;
  logic        active;

  accum_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .update      (update),
    .read        (read),
    .emit        (emit),
    .address     (address),
    .pair        (pair),
    .result      (result),
    .result_next (result_next),
    .emit_next   (emit_next),
    .emit_ready  (emit_ready),
    .active      (active)
  );

  // Macro port, seen through the wrapper
  wire        macro_enable  = dut.u_mem.enable;
  wire        macro_write   = dut.u_mem.write;
  wire [10:0] macro_address = dut.u_mem.addr;
  wire [63:0] macro_wdata   = dut.u_mem.wdata;

  // ===========================================================================
  // Reference
  // ===========================================================================
  // A transmitter-0 update writes its pair, a transmitter 1 or 2 update
  // writes the stored word plus the pair, and a transmitter-3 update emits
  // that sum and leaves the stored word as it was. The sum saturates in each
  // of the four 16-bit fields.
  function automatic logic [63:0] add_pair(input logic [63:0] word, input logic [63:0] value);
    logic signed [16:0] total;
    for (int field = 0; field < 4; field++) begin
      total = 17'(signed'(word[16*field +: 16])) + 17'(signed'(value[16*field +: 16]));
      if (total > 17'sd32767) add_pair[16*field +: 16] = 16'h7fff;
      else if (total < -17'sd32768) add_pair[16*field +: 16] = 16'h8000;
      else add_pair[16*field +: 16] = total[15:0];
    end
  endfunction

  logic [63:0] stored [2048];
  bit          known [2048];

  // Update in flight, numbered by the cycle after the edge that takes it
  int          cycle      = 0;
  int          taken      = -100;
  bit          taken_read;
  bit          taken_emit;
  logic [10:0] taken_address;
  logic [63:0] taken_word;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && update) begin
      taken         = cycle;
      taken_read    = read;
      taken_emit    = emit;
      taken_address = address;
      taken_word    = read ? add_pair(stored[address], pair) : pair;
      if (!emit) begin
        stored[address] = taken_word;
        known[address]  = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  int errors  = 0;
  int writes  = 0;
  int emits   = 0;
  int checked = 0;

  task automatic fail(input string message);
    $display("%0t ERROR %s", $realtime, message);
    errors++;
    if (errors >= MAX_ERRORS) $fatal(1, "tb_bank: too many errors");
  endtask

  // Word checks are tagged "word", so that a negative run can tell them from
  // the control checks.
  always @(negedge clk) begin
    int  age;
    bit  expect_read;
    bit  expect_write;
    bit  expect_next;
    bit  expect_ready;

    if (rst_n) begin
      age          = cycle - taken;
      expect_read  = age == 0 && taken_read;
      expect_next  = age == 3 && taken_emit;
      expect_ready = age == 4 && taken_emit;
      expect_write = age == 4 && !taken_emit;

      // Timeline
      if (active !== (age <= 4))
        fail($sformatf("active %b, expected %b", active, age <= 4));
      if ((macro_enable && !macro_write) !== expect_read)
        fail($sformatf("macro read %b, expected %b", macro_enable && !macro_write, expect_read));
      else if (expect_read && macro_address !== taken_address)
        fail($sformatf("macro read of %h, expected %h", macro_address, taken_address));
      if ((macro_enable && macro_write) !== expect_write)
        fail($sformatf("macro write %b, expected %b", macro_enable && macro_write, expect_write));
      if (emit_next !== expect_next)
        fail($sformatf("emit_next %b, expected %b", emit_next, expect_next));
      if (emit_ready !== expect_ready)
        fail($sformatf("emit_ready %b, expected %b", emit_ready, expect_ready));

      // Words
      if (expect_write && macro_enable && macro_write) begin
        writes++;
        if (macro_address !== taken_address)
          fail($sformatf("word written to %h, expected at %h", macro_address, taken_address));
        else if (macro_wdata !== taken_word)
          fail($sformatf("word written to %h is %h, expected %h", macro_address, macro_wdata, taken_word));
      end
      if (expect_next && emit_next) begin
        if (result_next !== taken_word)
          fail($sformatf("word emitted from %h on result_next is %h, expected %h",
                         taken_address, result_next, taken_word));
      end
      if (expect_ready && emit_ready) begin
        emits++;
        if (result !== taken_word)
          fail($sformatf("word emitted from %h on result is %h, expected %h", taken_address, result, taken_word));
      end
      checked++;
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  logic [10:0] hot [HOT_WORDS];
  int          touched [2048];
  int          written [2048];
  int          kinds [3];
  int          back_to_back = 0;
  int          merges       = 0;
  int          saturated    = 0;

  // Inputs change a quarter period after the edge, as from flops of the same
  // clock.
  task automatic drive(input logic next_update, input logic next_read, input logic next_emit,
                       input logic [10:0] next_address, input logic [63:0] next_pair);
    update  = next_update;
    read    = next_read;
    emit    = next_emit;
    address = next_address;
    pair    = next_pair;
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Idle cycles show unrelated controls and data, which must be ignored
  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, 1'($urandom), 1'($urandom), 11'($urandom), {$urandom, $urandom});
  endtask

  // Mostly small fields, some full-range ones and a few at the limits
  function automatic logic [63:0] random_pair();
    int choice;
    for (int field = 0; field < 4; field++) begin
      choice = $urandom_range(99);
      if (choice < 30) random_pair[16*field +: 16] = 16'($urandom);
      else if (choice < 92) random_pair[16*field +: 16] = 16'($signed($urandom_range(2048)) - 1024);
      else random_pair[16*field +: 16] = $urandom_range(1) ? 16'h7fff - 16'($urandom_range(3))
                                                               : 16'h8000 + 16'($urandom_range(3));
    end
  endfunction

  function automatic bit saturates(input logic [63:0] word, input logic [63:0] value);
    logic signed [16:0] total;
    saturates = 1'b0;
    for (int field = 0; field < 4; field++) begin
      total = 17'(signed'(word[16*field +: 16])) + 17'(signed'(value[16*field +: 16]));
      if (total > 17'sd32767 || total < -17'sd32768) saturates = 1'b1;
    end
  endfunction

  function automatic logic [10:0] pick_address();
    return $urandom_range(9) == 0 ? 11'($urandom) : hot[$urandom_range(HOT_WORDS - 1)];
  endfunction

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    kind_t       kind;
    logic [10:0] next_address;
    logic [63:0] next_pair;
    int          gap;
    int          choice;
    int          last_taken;

    for (int index = 0; index < HOT_WORDS; index++) hot[index] = 11'($urandom);
    for (int word = 0; word < 2048; word++) begin
      known[word]   = 1'b0;
      touched[word] = -100;
      written[word] = -100;
    end

    // Reset, with the random start state in every register and the macro
    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    idle(3);

    last_taken = cycle - BANK_SPACING + 1;
    for (int count = 0; count < UPDATES; count++) begin
      // The last word again, or another one
      if ($urandom_range(99) < 25 && known[taken_address]) next_address = taken_address;
      else next_address = pick_address();

      choice = $urandom_range(99);
      if (!known[next_address]) kind = OVERWRITE;
      else kind = choice < 20 ? OVERWRITE : choice < 70 ? ADD : EMIT;

      // Mostly back to back, as far as the word's last update allows. The gap
      // counts cycles between the edges that take two updates.
      choice = $urandom_range(99);
      gap    = choice < 60 ? BANK_SPACING : choice < 80 ? WORD_SPACING : $urandom_range(20, 7);
      while (last_taken + gap < touched[next_address] + WORD_SPACING) gap++;
      idle(last_taken + gap - cycle - 1);

      next_pair = random_pair();
      kinds[kind]++;
      if (gap == BANK_SPACING) back_to_back++;
      if (kind != OVERWRITE && last_taken + gap - written[next_address] == WORD_SPACING) merges++;
      if (kind != OVERWRITE && saturates(stored[next_address], next_pair)) saturated++;

      drive(1'b1, kind != OVERWRITE, kind == EMIT, next_address, next_pair);
      last_taken            = cycle;
      touched[next_address] = cycle;
      if (kind != EMIT) written[next_address] = cycle;
    end
    idle(8);

    if (kinds[OVERWRITE] < MIN_EVENTS || kinds[ADD] < MIN_EVENTS || kinds[EMIT] < MIN_EVENTS
        || back_to_back < MIN_EVENTS || merges < MIN_EVENTS || saturated < MIN_EVENTS)
      fail($sformatf({"stimulus too thin: %0d overwrites, %0d adds, %0d emissions, ",
                      "%0d back to back, %0d merges, %0d saturated"},
                     kinds[OVERWRITE], kinds[ADD], kinds[EMIT], back_to_back, merges, saturated));
    if (writes != kinds[OVERWRITE] + kinds[ADD] || emits != kinds[EMIT])
      fail($sformatf("%0d writes and %0d emissions seen, %0d and %0d made",
                     writes, emits, kinds[OVERWRITE] + kinds[ADD], kinds[EMIT]));
    $display("tb_bank: period %0.3f ns, %0d updates in %0d cycles (%0d overwrites, %0d adds, %0d emissions)",
             period_ns, UPDATES, checked, kinds[OVERWRITE], kinds[ADD], kinds[EMIT]);
    $display("tb_bank: %0d back to back, %0d merges into the word just written, %0d sums saturated",
             back_to_back, merges, saturated);
    if (errors != 0) $fatal(1, "tb_bank FAILED with %0d errors", errors);
    $display("tb_bank PASSED");
    $finish;
  end

  initial begin
    #(10ms);
    $fatal(1, "tb_bank timed out");
  end

endmodule
