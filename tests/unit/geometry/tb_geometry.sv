// =============================================================================
// tb_geometry.sv: geometry tables loaded at any beat spacing
// =============================================================================

`timescale 1ns / 1ps

module tb_geometry;
  import bayard_pkg::*;

  localparam int PACKETS    = 400;
  localparam int MIN_COPIES = 25;
  localparam int MAX_ERRORS = 10;

  // A backlogged control FIFO gives one entry a cycle (burst). At 100 MHz a
  // steady west stream gives one idle cycle before each entry, with the next
  // entry already at the head (paced). Gaps in the west stream leave idle
  // cycles whose data is unrelated to the packet (gapped).
  typedef enum int {BURST, PACED, GAPPED, MIXED} spacing_t;
  typedef enum int {GOOD, SHORT, LONG, BAD_COUNT, CUT} kind_t;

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
  // Geometry tables
  // ===========================================================================
  logic               load       = 1'b0;
  logic               load_first = 1'b0;
  logic               load_last  = 1'b0;
  logic [15:0]        load_data  = '0;
  logic               abort      = 1'b0;
  logic               copy       = 1'b0;
  logic               shadow_valid;
  logic               active_valid;
  logic               load_error;
  logic signed [15:0] rx_pos [ELEMENTS];
  logic signed [15:0] tx_pos [TRANSMITTERS];
  logic signed [15:0] beam_sin [BEAMS];
  logic [7:0]         apod [TRANSMITTERS][ELEMENTS];
  logic [11:0]        start;
  logic [9:0]         count;
  logic [15:0]        phase_step;
  logic [4:0]         out_shift;

  geometry dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .load         (load),
    .load_first   (load_first),
    .load_last    (load_last),
    .load_data    (load_data),
    .abort        (abort),
    .copy         (copy),
    .shadow_valid (shadow_valid),
    .active_valid (active_valid),
    .load_error   (load_error),
    .rx_pos       (rx_pos),
    .tx_pos       (tx_pos),
    .beam_sin     (beam_sin),
    .apod         (apod),
    .start        (start),
    .count        (count),
    .phase_step   (phase_step),
    .out_shift    (out_shift)
  );

  // ===========================================================================
  // Reference
  // ===========================================================================
  // Payload words in packet order. A packet of exactly GEO_PAYLOAD beats with
  // a count of 1 to MAX_CELLS fills the shadow set, any other packet or a cut
  // one raises load_error, and a copy moves a full shadow set to the outputs.
  logic [15:0] shadow_words [GEO_PAYLOAD];
  logic [15:0] active_words [GEO_PAYLOAD];
  bit          shadow_expected = 1'b0;
  bit          active_expected = 1'b0;
  bit          error_expected  = 1'b0;
  bit          loading         = 1'b0;
  int          beats           = 0;
  int          copies          = 0;

  function automatic bit count_legal(input logic [15:0] word);
    return word[9:0] != 10'd0 && word[9:0] <= 10'(MAX_CELLS);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      shadow_expected = 1'b0;
      active_expected = 1'b0;
      error_expected  = 1'b0;
      loading         = 1'b0;
    end else begin
      error_expected = 1'b0;

      if (copy && shadow_expected) begin
        active_words    = shadow_words;
        active_expected = 1'b1;
        shadow_expected = 1'b0;
        copies++;
      end

      if (abort) begin
        error_expected = loading;
        loading        = 1'b0;
      end else if (load && load_first) begin
        error_expected  = loading || load_last;
        shadow_expected = 1'b0;
        shadow_words[0] = load_data;
        beats           = 1;
        loading         = !load_last;
      end else if (load && loading) begin
        if (beats < GEO_PAYLOAD) shadow_words[beats] = load_data;
        beats++;
        if (load_last) begin
          loading = 1'b0;
          if (beats == GEO_PAYLOAD && count_legal(shadow_words[GEO_COUNT])) shadow_expected = 1'b1;
          else error_expected = 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  int errors = 0;

  task automatic fail(input string message);
    $display("%0t ERROR %s", $realtime, message);
    errors++;
    if (errors >= MAX_ERRORS) $fatal(1, "tb_geometry: too many errors");
  endtask

  task automatic check_tables();
    for (int e = 0; e < ELEMENTS; e++)
      if (rx_pos[e] !== active_words[GEO_RX_POS + e])
        fail($sformatf("rx_pos[%0d] %h, expected %h", e, rx_pos[e], active_words[GEO_RX_POS + e]));
    for (int t = 0; t < TRANSMITTERS; t++)
      if (tx_pos[t] !== active_words[GEO_TX_POS + t])
        fail($sformatf("tx_pos[%0d] %h, expected %h", t, tx_pos[t], active_words[GEO_TX_POS + t]));
    for (int b = 0; b < BEAMS; b++)
      if (beam_sin[b] !== active_words[GEO_BEAM_SIN + b])
        fail($sformatf("beam_sin[%0d] %h, expected %h", b, beam_sin[b], active_words[GEO_BEAM_SIN + b]));
    for (int t = 0; t < TRANSMITTERS; t++)
      for (int e = 0; e < ELEMENTS; e++)
        if (apod[t][e] !== active_words[GEO_APOD + ELEMENTS * t + e][7:0])
          fail($sformatf("apod[%0d][%0d] %h, expected %h", t, e, apod[t][e],
                         active_words[GEO_APOD + ELEMENTS * t + e][7:0]));
    if (start !== active_words[GEO_START][11:0])
      fail($sformatf("start %h, expected %h", start, active_words[GEO_START][11:0]));
    if (count !== active_words[GEO_COUNT][9:0])
      fail($sformatf("count %h, expected %h", count, active_words[GEO_COUNT][9:0]));
    if (phase_step !== active_words[GEO_PHASE_STEP])
      fail($sformatf("phase_step %h, expected %h", phase_step, active_words[GEO_PHASE_STEP]));
    if (out_shift !== active_words[GEO_OUT_SHIFT][4:0])
      fail($sformatf("out_shift %h, expected %h", out_shift, active_words[GEO_OUT_SHIFT][4:0]));
  endtask

  // Outputs are read in the low phase, away from the edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (shadow_valid !== shadow_expected)
        fail($sformatf("shadow_valid %b, expected %b", shadow_valid, shadow_expected));
      if (active_valid !== active_expected)
        fail($sformatf("active_valid %b, expected %b", active_valid, active_expected));
      if (load_error !== error_expected)
        fail($sformatf("load_error %b, expected %b", load_error, error_expected));
      if (active_expected) check_tables();
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  // Inputs change a quarter period after the edge, as from flops of the
  // same clock.
  task automatic drive(input logic next_load, input logic first, input logic last, input logic [15:0] data);
    load       = next_load;
    load_first = first;
    load_last  = last;
    load_data  = data;
    @(posedge clk);
    #(period_ns / 4.0);
    copy  = 1'b0;
    abort = 1'b0;
  endtask

  // Idle cycles show unrelated data and marks, which must be ignored
  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, 1'($urandom_range(1)), 1'($urandom_range(1)), 16'($urandom));
  endtask

  task automatic make_packet(input kind_t kind, output logic [15:0] words [$]);
    int length;
    case (kind)
      SHORT:   length = $urandom_range(GEO_PAYLOAD - 1, 1);
      LONG:    length = $urandom_range(GEO_PAYLOAD + 60, GEO_PAYLOAD + 1);
      default: length = GEO_PAYLOAD;
    endcase
    words = {};
    for (int index = 0; index < length; index++) words.push_back(16'($urandom));
    if (length > GEO_COUNT) begin
      if (kind == BAD_COUNT)
        words[GEO_COUNT][9:0] = $urandom_range(1) ? 10'd0 : 10'($urandom_range(1023, MAX_CELLS + 1));
      else
        words[GEO_COUNT][9:0] = 10'($urandom_range(MAX_CELLS, 1));
    end
  endtask

  task automatic send(input logic [15:0] words [$], input spacing_t spacing, input int cut_at);
    spacing_t gap;
    int       last;
    last = words.size() - 1;
    for (int index = 0; index <= last; index++) begin
      gap = spacing == MIXED ? spacing_t'($urandom_range(GAPPED)) : spacing;
      if (index > 0 && gap == PACED) drive(1'b0, 1'b0, index == last, words[index]);
      if (index > 0 && gap == GAPPED) idle($urandom_range(4));
      if (index == cut_at) begin
        abort = 1'b1;
        idle(1);
        return;
      end
      copy = $urandom_range(99) == 0;
      drive(1'b1, index == 0, index == last, words[index]);
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  int good_copied [4];

  initial begin
    logic [15:0] words [$];
    kind_t       kind;
    spacing_t    spacing;
    int          choice;
    int          copies_before;
    int          kinds [5];

    // Reset, with the random start state on every table
    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    idle(4);

    for (int packet = 0; packet < PACKETS; packet++) begin
      choice  = $urandom_range(99);
      kind    = choice < 70 ? GOOD : choice < 77 ? SHORT : choice < 84 ? LONG : choice < 92 ? BAD_COUNT : CUT;
      spacing = spacing_t'($urandom_range(MIXED));
      kinds[kind]++;
      make_packet(kind, words);
      send(words, spacing, kind == CUT ? $urandom_range(GEO_PAYLOAD - 1, 1) : -1);

      // Unrelated entries, then usually a copy
      idle($urandom_range(6));
      if ($urandom_range(9) < 8) begin
        copies_before = copies;
        copy   = 1'b1;
        idle(1);
        if (kind == GOOD && copies > copies_before) good_copied[spacing]++;
      end
      idle($urandom_range(6));
    end
    idle(4);

    if (good_copied[BURST] < MIN_COPIES || good_copied[PACED] < MIN_COPIES
        || good_copied[GAPPED] < MIN_COPIES || good_copied[MIXED] < MIN_COPIES)
      fail($sformatf("stimulus too thin: good packets copied %0d burst, %0d paced, %0d gapped, %0d mixed",
                     good_copied[BURST], good_copied[PACED], good_copied[GAPPED], good_copied[MIXED]));
    $display("tb_geometry: period %0.3f ns, %0d packets (%0d good, %0d short, %0d long, %0d bad count, %0d cut)",
             period_ns, PACKETS, kinds[GOOD], kinds[SHORT], kinds[LONG], kinds[BAD_COUNT], kinds[CUT]);
    $display("tb_geometry: %0d copies, good packets copied %0d burst, %0d paced, %0d gapped, %0d mixed",
             copies, good_copied[BURST], good_copied[PACED], good_copied[GAPPED], good_copied[MIXED]);
    if (errors != 0) $fatal(1, "tb_geometry FAILED with %0d errors", errors);
    $display("tb_geometry PASSED");
    $finish;
  end

  initial begin
    #(20ms);
    $fatal(1, "tb_geometry timed out");
  end

endmodule
