// =============================================================================
// scan_capture.sv: capture testbench of the stitched bayard_bf netlist
// =============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 16;

  `include "scan_bench.svh"

  // Written for each netlist: CYCLES, FORCED, forced_values and the task
  // apply_forces with one force statement for each net of an allowed source.
  `include "capture_forces.svh"

  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;
  string values_file;

  // ---------------------------------------------------------------------------
  // Load, capture, unload
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $error("scan_capture: +pattern=FILE is required");
      $finish;
    end
    $readmemh(pattern_file, pattern);
    if ($value$plusargs("force_values=%s", values_file)) $readmemb(values_file, forced_values);
    apply_forces($test$plusargs("force_memory"), $test$plusargs("force_synchronizer"));

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #20 scan_in = pattern[cycle];
      #20 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end

    #20 scan_en = 1'b0;
    scan_in = '0;
    #20 scan_clk = 1'b1;
    #20 scan_clk = 1'b0;
    #20 scan_en = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #20 $display("scan_capture: unload %0d %b", cycle, scan_out);
      #20 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end
    $display("scan_capture: done");
    $finish;
  end

endmodule
