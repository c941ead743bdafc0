// =============================================================================
// tb_gating.sv: gated registers against hold-multiplexer registers
// =============================================================================

`timescale 1ns / 1ps

module gating_check #(
  parameter int WIDTH  = 8,
  parameter int HOLDS  = 40,
  parameter int CYCLES = 3000
) (
  input  logic clk,
  output bit   done,
  output int   errors
);

  logic             enable_first  = 1'b0;
  logic             enable_second = 1'b0;
  logic             test_enable   = 1'b0;
  logic [WIDTH-1:0] d;
  logic [WIDTH-1:0] first_q;
  logic [WIDTH-1:0] second_q;
  logic [WIDTH-1:0] first_expected;
  logic [WIDTH-1:0] second_expected;
  logic [WIDTH-1:0] first_start;
  logic [WIDTH-1:0] second_start;
  bit               hold    = 1'b1;
  bit               compare = 1'b0;
  int               loads;
  int               holds;
  int               test_loads;
  int               high_changes;

  // ---------------------------------------------------------------------------
  // Two registers in a row, as the window taps shift
  // ---------------------------------------------------------------------------
  gated_register #(
    .WIDTH (WIDTH)
  ) u_first (
    .clk         (clk),
    .enable      (enable_first),
    .test_enable (test_enable),
    .d           (d),
    .q           (first_q)
  );

  gated_register #(
    .WIDTH (WIDTH)
  ) u_second (
    .clk         (clk),
    .enable      (enable_second),
    .test_enable (test_enable),
    .d           (first_q),
    .q           (second_q)
  );

  // ---------------------------------------------------------------------------
  // Reference, hold multiplexers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (enable_first || test_enable) begin
      first_expected <= d;
    end
    if (enable_second || test_enable) begin
      second_expected <= first_expected;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  task automatic fail(input string message);
    $display("%0t ERROR width %0d: %s", $realtime, WIDTH, message);
    errors++;
    if (errors > 10) begin
      $fatal(1, "too many errors");
    end
  endtask

  task automatic check(input string when);
    if (compare) begin
      if (first_q !== first_expected) begin
        fail($sformatf("%s: first register %h, expected %h", when, first_q, first_expected));
      end
      if (second_q !== second_expected) begin
        fail($sformatf("%s: second register %h, expected %h", when, second_q, second_expected));
      end
    end else if (hold) begin
      if (first_q !== first_start) begin
        fail($sformatf("%s: first register left its start state %h for %h", when, first_start, first_q));
      end
      if (second_q !== second_start) begin
        fail($sformatf("%s: second register left its start state %h for %h", when, second_start, second_q));
      end
    end
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    return WIDTH'({$urandom, $urandom});
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Inputs are set in the low phase for the next edge. They also change in
  // the high phase, as an enable from a flop on the same clock does, and the
  // gate's latch must keep the value that it took before the edge.
  task automatic run_cycle(input bit next_first, input bit next_second, input bit next_test);
    @(posedge clk);
    #(0.2 + 0.1 * $urandom_range(0, 20));
    if ($urandom_range(0, 3) != 0) begin
      enable_first  = $urandom_range(0, 1);
      enable_second = $urandom_range(0, 1);
      test_enable   = $urandom_range(0, 7) == 0;
      d             = random_word();
      high_changes++;
      #(0.1 * $urandom_range(0, 15));
      enable_first  = !enable_first;
      test_enable   = !test_enable;
    end

    @(negedge clk);
    #0.5;
    check("after the high phase");
    enable_first  = next_first;
    enable_second = next_second;
    test_enable   = next_test;
    d             = random_word();
    if (next_test) begin
      test_loads++;
    end else if (next_first) begin
      loads++;
    end else begin
      holds++;
    end
    #4.0;
    check("before the edge");
  endtask

  initial begin
    errors = 0;
    d      = random_word();
    #1;
    first_start  = first_q;
    second_start = second_q;

    // Random start state held
    for (int cycle = 0; cycle < HOLDS; cycle++) begin
      run_cycle(1'b0, 1'b0, 1'b0);
    end

    // Two loads leave the start state
    run_cycle(1'b1, 1'b1, 1'b0);
    hold = 1'b0;
    run_cycle(1'b1, 1'b1, 1'b0);
    compare = 1'b1;

    // Random enables
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      run_cycle($urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 9) == 0);
    end

    // Test enable alone loads every cycle
    for (int cycle = 0; cycle < 50; cycle++) begin
      run_cycle(1'b0, 1'b0, 1'b1);
    end
    run_cycle(1'b0, 1'b0, 1'b0);
    run_cycle(1'b0, 1'b0, 1'b0);

    if (loads < CYCLES / 4 || holds < CYCLES / 4 || test_loads < 50 || high_changes < CYCLES / 2) begin
      fail($sformatf("stimulus too thin: %0d loads, %0d holds, %0d test loads, %0d high-phase changes",
                     loads, holds, test_loads, high_changes));
    end
    $display("tb_gating: width %2d, %0d loads, %0d holds, %0d test loads, %0d high-phase changes",
             WIDTH, loads, holds, test_loads, high_changes);
    done = 1'b1;
  end

endmodule

// =============================================================================
// Widths of the gated registers in the core
// =============================================================================

module tb_gating;

  logic clk = 1'b0;

  always #5.0 clk = !clk;

  localparam int COUNT = 8;
  localparam int WIDTHS [COUNT] = '{5, 8, 12, 16, 19, 24, 33, 64};

  bit done [COUNT];
  int errors [COUNT];

  for (genvar index = 0; index < COUNT; index++) begin : g_width
    gating_check #(
      .WIDTH (WIDTHS[index])
    ) u_check (
      .clk    (clk),
      .done   (done[index]),
      .errors (errors[index])
    );
  end

  initial begin
    int total;

    foreach (done[index]) begin
      wait (done[index]);
    end
    total = errors.sum();
    if (total != 0) begin
      $fatal(1, "tb_gating FAILED with %0d errors", total);
    end
    $display("tb_gating PASSED");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "tb_gating timed out");
  end

endmodule
