// =============================================================================
// scan_shift.sv: shift testbench of the stitched bayard_bf netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  `include "scan_bench.svh"

  // ---------------------------------------------------------------------------
  // Shift run
  // ---------------------------------------------------------------------------

  // The chains are first flushed with zeros, then each takes a marker bit
  // followed by its own pseudo-random pattern. The length of a chain is the
  // number of scan_clk edges from a bit at scan_in to that bit at scan_out.
  int flush_cycles;
  int pattern_cycles;
  logic [CHAINS-1:0] sent     [];
  logic [CHAINS-1:0] received [];

  function automatic logic [CHAINS-1:0] pattern_bits(int cycle, ref logic [31:0] state);
    logic [CHAINS-1:0] bits;
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    bits  = state[CHAINS-1:0] ^ state[31:32-CHAINS];
    return cycle == 0 ? '1 : bits;
  endfunction

  initial begin
    automatic logic [31:0] state = 32'h1D87_2B41;
    int total;

    if (!$value$plusargs("flush=%d", flush_cycles) || !$value$plusargs("pattern=%d", pattern_cycles)) begin
      $error("scan_shift: +flush=N and +pattern=N are required");
      $finish;
    end
    total    = flush_cycles + pattern_cycles;
    sent     = new[total];
    received = new[total];

    for (int cycle = 0; cycle < total; cycle++) begin
      sent[cycle] = cycle < flush_cycles ? '0 : pattern_bits(cycle - flush_cycles, state);
      #20 scan_in = sent[cycle];
      #20 scan_clk = 1'b1;
      #10 received[cycle] = scan_out;
      #10 scan_clk = 1'b0;
    end

    for (int k = 0; k < CHAINS; k++) begin
      automatic int length     = -1;
      automatic int mismatches = 0;
      automatic int unknown    = 0;
      for (int cycle = flush_cycles; cycle < total; cycle++) begin
        if ($isunknown(received[cycle][k])) unknown++;
        else if (length < 0 && received[cycle][k] === 1'b1) length = cycle - flush_cycles + 1;
      end
      if (length > 0) begin
        for (int cycle = flush_cycles; cycle < total; cycle++) begin
          automatic int   source   = cycle - length + 1;
          automatic logic expected = source < flush_cycles ? 1'b0 : sent[source][k];
          if (received[cycle][k] !== expected) mismatches++;
        end
      end
      $display("scan_shift: chain %0d length %0d mismatches %0d unknown %0d", k, length, mismatches, unknown);
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
