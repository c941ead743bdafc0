// =============================================================================
// lane_tb.sv: testbench of the lane arithmetic units
// =============================================================================

module lane_tb;
  import bayard_pkg::*;

  localparam int SIDE_BITS  = 5;
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_JOBS   = 4096;
  localparam int VECTORS    = 3000;

  logic clk;
  logic rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [151:0] lane_operands [MAX_CYCLES];
  logic [191:0] lane_taps     [MAX_CYCLES];
  logic [67:0]  lane_expected [MAX_JOBS];
  logic [35:0]  terms_inputs  [VECTORS];
  logic [71:0]  terms_expected[VECTORS];
  logic [51:0]  tx_inputs     [VECTORS];
  logic [23:0]  tx_expected   [VECTORS];
  logic [23:0]  carrier       [1024];
  logic [31:0]  counts        [3];
  string        folder;

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/lane_operands.hex"}, lane_operands);
    $readmemh({folder, "/lane_taps.hex"}, lane_taps);
    $readmemh({folder, "/lane_expected.hex"}, lane_expected);
    $readmemh({folder, "/terms_inputs.hex"}, terms_inputs);
    $readmemh({folder, "/terms_expected.hex"}, terms_expected);
    $readmemh({folder, "/tx_inputs.hex"}, tx_inputs);
    $readmemh({folder, "/tx_expected.hex"}, tx_expected);
    $readmemh({folder, "/carrier_expected.hex"}, carrier);
    $readmemh({folder, "/counts.hex"}, counts);
  end

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------
  logic               job_valid;
  logic               job_first;
  logic               job_last;
  logic [32:0]        a_term;
  logic signed [31:0] b_term;
  logic [16:0]        n_q;
  logic signed [15:0] beam_sin;
  logic [16:0]        tx_dist;
  logic [15:0]        phase_step;
  logic [7:0]         apod;
  logic [4:0]         out_shift;
  logic [191:0]       taps;
  logic               sum_valid;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic               sum_clipped;

  beam_lane u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .job_valid   (job_valid),
    .job_first   (job_first),
    .job_last    (job_last),
    .a_term      (a_term),
    .b_term      (b_term),
    .n_q         (n_q),
    .beam_sin    (beam_sin),
    .tx_dist     (tx_dist),
    .phase_step  (phase_step),
    .apod        (apod),
    .out_shift   (out_shift),
    .taps        (taps),
    .sum_valid   (sum_valid),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .sum_clipped (sum_clipped)
  );

  logic                 terms_valid_in;
  logic [12:0]          terms_n;
  logic signed [15:0]   terms_position;
  logic [SIDE_BITS-1:0] terms_side_in;
  logic                 terms_valid_out;
  logic [32:0]          terms_a;
  logic signed [31:0]   terms_b;
  logic [SIDE_BITS-1:0] terms_side_out;

  element_terms #(
    .SIDE_BITS (SIDE_BITS)
  ) u_terms (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (terms_valid_in),
    .n         (terms_n),
    .rx_pos    (terms_position),
    .side_in   (terms_side_in),
    .valid_out (terms_valid_out),
    .a_term    (terms_a),
    .b_term    (terms_b),
    .side_out  (terms_side_out)
  );

  logic                 tx_valid_in;
  logic [12:0]          tx_n;
  logic signed [15:0]   tx_position;
  logic signed [15:0]   tx_sin;
  logic [SIDE_BITS-1:0] tx_side_in;
  logic                 tx_valid_out;
  logic [16:0]          tx_distance_out;
  logic [SIDE_BITS-1:0] tx_side_out;

  tx_distance #(
    .SIDE_BITS (SIDE_BITS)
  ) u_tx_distance (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (tx_valid_in),
    .n         (tx_n),
    .position  (tx_position),
    .beam_sin  (tx_sin),
    .side_in   (tx_side_in),
    .valid_out (tx_valid_out),
    .distance  (tx_distance_out),
    .side_out  (tx_side_out)
  );

  logic [9:0]         table_phase;
  logic signed [11:0] table_cosine;
  logic signed [11:0] table_sine;

  sine_table u_sine_table (
    .phase  (table_phase),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int errors;
  int sums;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s", message);
    end
  endtask

  task automatic check_table();
    for (int phase = 0; phase < 1024; phase++) begin
      table_phase = 10'(phase);
      #1;
      if ({table_cosine, table_sine} != carrier[phase]) begin
        fail($sformatf("carrier phase %0d: got %0d %0d, expected %0d %0d", phase,
                       table_cosine, table_sine,
                       $signed(carrier[phase][23:12]), $signed(carrier[phase][11:0])));
      end
    end
  endtask

  task automatic drive(input int cycle);
    logic [151:0] word;
    int           vector;

    word = (cycle < counts[0]) ? lane_operands[cycle] : '0;
    {job_valid, job_first, job_last, out_shift, phase_step, apod, tx_dist, beam_sin, n_q, b_term, a_term} = word[146:0];
    if (cycle >= counts[0]) begin
      out_shift  = lane_operands[counts[0]-1][143:139];
      phase_step = lane_operands[counts[0]-1][138:123];
    end
    if (cycle >= LANE_TAP_DELAY && cycle - LANE_TAP_DELAY < counts[0]) begin
      taps = lane_taps[cycle - LANE_TAP_DELAY];
    end else begin
      taps = {6{$urandom()}};
    end

    vector = cycle < VECTORS ? cycle : 0;
    {terms_valid_in, terms_side_in, terms_n, terms_position} = terms_inputs[vector][34:0];
    {tx_valid_in, tx_side_in, tx_n, tx_position, tx_sin} = tx_inputs[vector][50:0];
    if (cycle >= VECTORS) begin
      terms_valid_in = 1'b0;
      tx_valid_in    = 1'b0;
    end
  endtask

  task automatic check_lane(input int cycle, inout int job);
    logic [67:0] expected;
    logic        due;

    expected = lane_expected[job];
    due      = job < counts[1] && expected[64:33] == 32'(cycle);
    if (sum_valid !== due) begin
      fail($sformatf("lane cycle %0d: sum_valid %b, expected %b", cycle, sum_valid, due));
    end
    if (due) begin
      sums++;
      if ({sum_clipped, sum_i, sum_q} !== expected[32:0]) begin
        fail($sformatf("lane job %0d: got %b %0d %0d, expected %b %0d %0d", job,
                       sum_clipped, sum_i, sum_q, expected[32],
                       $signed(expected[31:16]), $signed(expected[15:0])));
      end
      job++;
    end
  endtask

  task automatic check_terms(input int cycle);
    logic [71:0] expected;

    if (cycle < ELEMENT_TERMS_DELAY || cycle - ELEMENT_TERMS_DELAY >= VECTORS) begin
      return;
    end
    expected = terms_expected[cycle - ELEMENT_TERMS_DELAY];
    if (terms_valid_out !== expected[70]) begin
      fail($sformatf("terms cycle %0d: valid %b", cycle, terms_valid_out));
    end
    if (expected[70] && {terms_side_out, terms_a, terms_b} !== expected[69:0]) begin
      fail($sformatf("terms cycle %0d: got %h %h, expected %h %h", cycle,
                     terms_a, terms_b, expected[64:32], expected[31:0]));
    end
  endtask

  task automatic check_tx(input int cycle);
    logic [23:0] expected;

    if (cycle < TX_DISTANCE_DELAY || cycle - TX_DISTANCE_DELAY >= VECTORS) begin
      return;
    end
    expected = tx_expected[cycle - TX_DISTANCE_DELAY];
    if (tx_valid_out !== expected[22]) begin
      fail($sformatf("tx_distance cycle %0d: valid %b", cycle, tx_valid_out));
    end
    if (expected[22] && {tx_side_out, tx_distance_out} !== expected[21:0]) begin
      fail($sformatf("tx_distance cycle %0d: got %0d, expected %0d", cycle,
                     tx_distance_out, expected[16:0]));
    end
  endtask

  initial begin
    int job;
    int cycles;

    errors = 0;
    sums   = 0;
    job    = 0;
    #1;
    check_table();

    // Reset, then let the data registers settle
    drive(counts[0]);
    job_valid = 1'b0;
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (LANE_SUM_DELAY + TX_DISTANCE_DELAY + 2) begin
      @(negedge clk);
    end

    cycles = counts[0] + LANE_SUM_DELAY + 4;
    if (cycles < VECTORS + TX_DISTANCE_DELAY + 4) begin
      cycles = VECTORS + TX_DISTANCE_DELAY + 4;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_lane(cycle, job);
      check_terms(cycle);
      check_tx(cycle);
      drive(cycle);
    end

    if (job != counts[1]) begin
      fail($sformatf("lane: %0d of %0d sums seen", job, counts[1]));
    end
    $display("lane: %0d sums, %0d cycles, %0d errors", sums, cycles, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
