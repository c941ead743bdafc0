// =============================================================================
// reset_x_tb.sv: four-state reset check of the bayard_bf outputs
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic [15:0] fe_tdata;
  logic        fe_tvalid;
  logic        fe_tlast;
  logic        fe_tready;
  logic [31:0] host_tdata;
  logic        host_tvalid;
  logic        host_tlast;
  logic        host_tuser;
  logic        host_tready;
  logic        core_clk_on;
  logic        core_busy;
  logic        core_clk = 1'b0;
  logic        fe_clk   = 1'b0;
  logic        host_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n;
  logic        fe_rst_n;
  logic        host_rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bayard_bf dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  always #5.5555 core_clk = ~core_clk;
  always #10.000 fe_clk   = ~fe_clk;
  always #6.6665 host_clk = ~host_clk;
  always #20.000 scan_clk = ~scan_clk;

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------

  // A domain is checked from the second rising edge of its clock after its
  // reset pin is released. fe_tready is also cleared by the core reset, so it
  // waits for both releases.
  logic fe_armed   = 1'b0;
  logic host_armed = 1'b0;
  logic scan_armed = 1'b0;
  logic core_armed = 1'b0;
  int   fe_samples   = 0;
  int   host_samples = 0;
  int   scan_samples = 0;
  int   core_samples = 0;
  int   failures     = 0;

  always @(posedge fe_clk) begin
    if (fe_armed) begin
      fe_samples++;
      if ($isunknown(fe_tready)) begin
        failures++;
        $error("fe_tready is %b at %0t", fe_tready, $time);
      end
    end
  end

  always @(posedge host_clk) begin
    if (host_armed) begin
      host_samples++;
      if ($isunknown({host_tvalid, host_tlast, host_tuser})) begin
        failures++;
        $error("host_tvalid %b host_tlast %b host_tuser %b at %0t",
               host_tvalid, host_tlast, host_tuser, $time);
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown({core_clk_on, core_busy})) begin
        failures++;
        $error("core_clk_on %b core_busy %b at %0t", core_clk_on, core_busy, $time);
      end
    end
  end

  always @(posedge scan_clk) begin
    if (scan_armed) begin
      scan_samples++;
      if ($isunknown(scan_out)) begin
        failures++;
        $error("scan_out is %b at %0t", scan_out, $time);
      end
    end
  end

  task automatic arm_after(ref logic clk, ref logic armed);
    repeat (2) @(posedge clk);
    #0.1 armed = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // The front end sends a null packet, one beat of type 0x0000 with fe_tlast,
  // and holds it until the block accepts it.
  task automatic send_null_packet();
    int waited = 0;
    @(negedge fe_clk);
    fe_tdata  = 16'h0000;
    fe_tvalid = 1'b1;
    fe_tlast  = 1'b1;
    do begin
      @(posedge fe_clk);
      waited++;
    end while (fe_tready !== 1'b1 && waited < 200);
    if (fe_tready !== 1'b1) begin
      failures++;
      $error("null packet not accepted within %0d fe_clk cycles", waited);
    end
    @(negedge fe_clk);
    fe_tvalid = 1'b0;
    fe_tlast  = 1'b0;
  endtask

  initial begin
    fe_tdata    = 16'h0000;
    fe_tvalid   = 1'b0;
    fe_tlast    = 1'b0;
    host_tready = 1'b1;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 16'h0000;
    core_rst_n  = 1'b0;
    fe_rst_n    = 1'b0;
    host_rst_n  = 1'b0;

    // Release at different times, each at a falling edge of its own clock,
    // after at least ten cycles of every clock
    #400;
    @(negedge fe_clk)   fe_rst_n   = 1'b1;
    #30;
    @(negedge host_clk) host_rst_n = 1'b1;
    fork
      arm_after(host_clk, host_armed);
    join_none
    #30;
    @(negedge core_clk) core_rst_n = 1'b1;
    fork
      arm_after(fe_clk, fe_armed);
      arm_after(core_clk, core_armed);
      arm_after(scan_clk, scan_armed);
    join_none

    repeat (40) @(posedge core_clk);
    $display("reset_x: released, fe %0d host %0d core %0d scan %0d samples, %0d failures",
             fe_samples, host_samples, core_samples, scan_samples, failures);

    send_null_packet();
    repeat (40) @(posedge core_clk);
    $display("reset_x: null packet, fe %0d host %0d core %0d scan %0d samples, %0d failures",
             fe_samples, host_samples, core_samples, scan_samples, failures);

    if (failures != 0 || fe_samples == 0 || host_samples == 0 || core_samples == 0 || scan_samples == 0)
      $error("RESET_X FAIL");
    else
      $display("RESET_X PASS");
    $finish;
  end

  initial begin
    #100000;
    $error("RESET_X FAIL: time-out");
    $finish;
  end

endmodule
