// =============================================================================
// tb_crossing.sv: west crossing resets, clock stops and gating
// =============================================================================

`timescale 1ns / 1ps

module tb_crossing;

  import bayard_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic core_clk   = 1'b0;
  logic fe_clk     = 1'b0;
  logic host_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic fe_rst_n   = 1'b1;
  logic host_rst_n = 1'b1;
  bit   core_run   = 1'b1;
  bit   fe_run     = 1'b1;

  always #5.5555 core_clk = core_run ? !core_clk : 1'b0;
  always #10.0   fe_clk   = fe_run ? !fe_clk : 1'b0;
  always #6.6665 host_clk = !host_clk;

  // Resets are asserted just after time zero, so that the asynchronous
  // resets see an edge from a random start state.
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    fe_rst_n   = 1'b0;
    host_rst_n = 1'b0;
  end

  logic core_free_clk;
  logic core_gated_clk;
  logic fe_root_clk;
  logic host_root_clk;
  logic core_reset_n;
  logic fe_reset_n;
  logic host_reset_n;
  logic fe_ready_reset_n;
  logic core_gate_enable;
  logic fe_core_reset;
  logic fe_west_hold;
  logic core_west_flush;
  logic core_west_hold;
  logic core_east_flush;
  logic core_east_hold;
  logic host_east_flush;
  logic host_east_hold;

  clock_reset u_clock_reset (
    .core_clk         (core_clk),
    .fe_clk           (fe_clk),
    .host_clk         (host_clk),
    .scan_clk         (1'b0),
    .scan_mode        (1'b0),
    .core_rst_n       (core_rst_n),
    .fe_rst_n         (fe_rst_n),
    .host_rst_n       (host_rst_n),
    .core_gate_enable (core_gate_enable),
    .core_free_clk    (core_free_clk),
    .core_gated_clk   (core_gated_clk),
    .fe_root_clk      (fe_root_clk),
    .host_root_clk    (host_root_clk),
    .core_reset_n     (core_reset_n),
    .fe_reset_n       (fe_reset_n),
    .host_reset_n     (host_reset_n),
    .fe_ready_reset_n (fe_ready_reset_n),
    .fe_core_reset    (fe_core_reset),
    .fe_west_hold     (fe_west_hold),
    .core_west_flush  (core_west_flush),
    .core_west_hold   (core_west_hold),
    .core_east_flush  (core_east_flush),
    .core_east_hold   (core_east_hold),
    .host_east_flush  (host_east_flush),
    .host_east_hold   (host_east_hold)
  );

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------
  logic             ctl_write    = 1'b0;
  control_entry_t   ctl_data     = '0;
  logic [4:0]       ctl_used;
  logic             ctl_valid;
  control_entry_t   ctl_entry;
  logic             ctl_pop;
  logic             ctl_pop_enable = 1'b0;
  logic             eb_write     = 1'b0;
  logic [4:0]       eb_element   = '0;
  logic [31:0]      eb_data      = '0;
  logic             eb_commit    = 1'b0;
  logic [6:0]       eb_used;
  logic             eb_valid;
  logic [5:0]       eb_head_slot;
  logic             eb_read      = 1'b0;
  logic [8:0]       eb_read_addr = '0;
  logic [3:0][31:0] eb_read_data;
  logic             eb_pop       = 1'b0;
  logic             busy;
  logic             wake_toggle  = 1'b0;

  assign ctl_pop = ctl_pop_enable && ctl_valid;

  control_fifo u_control_fifo (
    .write_clk     (fe_root_clk),
    .write_rst_n   (fe_reset_n),
    .write_hold    (fe_west_hold),
    .write         (ctl_write),
    .write_data    (ctl_data),
    .write_used    (ctl_used),
    .read_clk      (core_gated_clk),
    .read_free_clk (core_free_clk),
    .read_rst_n    (core_reset_n),
    .read_hold     (core_west_hold),
    .ctl_valid     (ctl_valid),
    .ctl_entry     (ctl_entry),
    .ctl_pop       (ctl_pop)
  );

  element_buffer u_element_buffer (
    .write_clk     (fe_root_clk),
    .write_rst_n   (fe_reset_n),
    .write_hold    (fe_west_hold),
    .write         (eb_write),
    .write_element (eb_element),
    .write_data    (eb_data),
    .commit        (eb_commit),
    .write_used    (eb_used),
    .read_clk      (core_gated_clk),
    .read_free_clk (core_free_clk),
    .read_rst_n    (core_reset_n),
    .read_hold     (core_west_hold),
    .eb_valid      (eb_valid),
    .eb_head_slot  (eb_head_slot),
    .eb_read       (eb_read),
    .eb_read_addr  (eb_read_addr),
    .eb_read_data  (eb_read_data),
    .eb_pop        (eb_pop)
  );

  idle_control u_idle_control (
    .clk         (core_free_clk),
    .rst_n       (core_reset_n),
    .wake_toggle (wake_toggle),
    .ctl_valid   (ctl_valid),
    .eb_valid    (eb_valid),
    .fe_flush    (core_west_flush),
    .host_flush  (core_east_flush),
    .busy        (busy),
    .ctl_pop     (ctl_pop),
    .eb_pop      (eb_pop),
    .gate_enable (core_gate_enable)
  );

  // ---------------------------------------------------------------------------
  // Writer, fe_clk
  // ---------------------------------------------------------------------------
  // Values count up across resets. A hold on the write side makes every
  // value written before it invalid, and the reader's first value after its
  // own hold must be the first one written after the latest write hold.
  int unsigned ctl_next    = 0;
  int unsigned ctl_first   = 0;
  int unsigned frame_next  = 0;
  int unsigned frame_first = 0;
  int          element     = -1;
  bit          writer_on   = 1'b1;
  int          ctl_rate    = 50;
  int          frame_rate  = 30;

  always @(negedge fe_root_clk) begin
    ctl_write <= 1'b0;
    eb_write  <= 1'b0;
    eb_commit <= 1'b0;

    if (fe_west_hold) begin
      if (element >= 0) begin
        frame_next++;
      end
      element     = -1;
      ctl_first   = ctl_next;
      frame_first = frame_next;
    end else begin
      if (writer_on && ctl_used < 5'd16 && $urandom_range(99) < ctl_rate) begin
        ctl_write <= 1'b1;
        ctl_data  <= control_entry_t'(ctl_next);
        ctl_next++;
      end

      if (element < 0 && writer_on && eb_used < 7'd64 && $urandom_range(99) < frame_rate) begin
        element = 0;
      end

      if (element >= 0) begin
        eb_write   <= 1'b1;
        eb_element <= 5'(element);
        eb_data    <= {frame_next[26:0], 5'(element)};
        eb_commit  <= element == 31;
        element++;
        if (element == 32) begin
          element = -1;
          frame_next++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reader, gated core_clk
  // ---------------------------------------------------------------------------
  bit          ctl_new_epoch   = 1'b1;
  bit          frame_new_epoch = 1'b1;
  logic [18:0] ctl_last        = '0;
  logic [26:0] frame_last      = '0;
  int unsigned ctl_received    = 0;
  int unsigned frames_received = 0;
  int          pop_rate        = 75;
  bit          reader_on       = 1'b1;
  int          read_index      = -1;
  int          check_count     = 0;
  logic [8:0]  read_pipe [2];
  bit          read_pipe_valid [2];
  int unsigned frame_seen;
  logic [5:0]  read_slot;
  int          errors          = 0;

  // A stalled reader stands for a core held up downstream, which is busy
  assign busy = read_index >= 0 || !reader_on;

  task automatic fail(input string message);
    $display("%0t ERROR %s", $realtime, message);
    errors++;
    if (errors > 10) begin
      $fatal(1, "too many errors");
    end
  endtask

  always @(posedge core_gated_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ctl_new_epoch      = 1'b1;
      frame_new_epoch    = 1'b1;
      read_index         = -1;
      read_pipe_valid[0] = 1'b0;
      read_pipe_valid[1] = 1'b0;
      eb_read           <= 1'b0;
      eb_pop            <= 1'b0;
      ctl_pop_enable    <= 1'b0;
    end else if (core_west_hold) begin
      ctl_new_epoch      = 1'b1;
      frame_new_epoch    = 1'b1;
      read_index         = -1;
      read_pipe_valid[0] = 1'b0;
      read_pipe_valid[1] = 1'b0;
      eb_read           <= 1'b0;
      eb_pop            <= 1'b0;
      ctl_pop_enable    <= 1'b0;
    end else begin
      // Control entries
      if (ctl_pop) begin
        logic [18:0] expected;
        expected = ctl_new_epoch ? 19'(ctl_first) : ctl_last + 19'd1;
        if (ctl_entry != expected) begin
          fail($sformatf("control entry %0h, expected %0h", ctl_entry, expected));
        end
        ctl_last      = ctl_entry;
        ctl_new_epoch = 1'b0;
        ctl_received++;
      end
      ctl_pop_enable <= reader_on && $urandom_range(99) < pop_rate;

      // Frame words, two edges after each read
      if (read_pipe_valid[1]) begin
        for (int m = 0; m < 4; m++) begin
          logic [31:0] word;
          word = eb_read_data[m];
          if (word[4:0] != {2'(m), read_pipe[1][8:6]}) begin
            fail($sformatf("element %0d read as %0d", {m[1:0], read_pipe[1][8:6]}, word[4:0]));
          end
          if (check_count == 0 && m == 0) begin
            frame_seen = 32'(word[31:5]);
          end else if (word[31:5] != frame_seen[26:0]) begin
            fail("frame words of two frames in one slot");
          end
        end
        check_count++;
      end
      read_pipe[1]       = read_pipe[0];
      read_pipe_valid[1] = read_pipe_valid[0];
      read_pipe[0]       = eb_read_addr;
      read_pipe_valid[0] = eb_read;

      if (eb_pop) begin
        logic [26:0] expected;
        expected = frame_new_epoch ? 27'(frame_first) : frame_last + 27'd1;
        if (frame_seen[26:0] != expected) begin
          fail($sformatf("frame %0d, expected %0d", frame_seen, expected));
        end
        frame_last      = frame_seen[26:0];
        frame_new_epoch = 1'b0;
        frames_received++;
        read_index = -1;
      end

      // A slot popped at this edge is still shown as the head until after it
      if (read_index < 0 && !eb_pop && eb_valid && reader_on && $urandom_range(99) < pop_rate) begin
        read_index  = 0;
        check_count = 0;
        read_slot   = eb_head_slot;
      end
      eb_read <= 1'b0;
      eb_pop  <= 1'b0;
      if (read_index >= 0 && read_index < 8) begin
        eb_read      <= 1'b1;
        eb_read_addr <= {3'(read_index), read_slot};
        read_index++;
      end else if (read_index == 8 && check_count == 8 && !eb_pop) begin
        eb_pop <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------
  int unsigned gated_edges = 0;
  int unsigned free_edges  = 0;

  always @(posedge core_gated_clk) gated_edges++;
  always @(posedge core_free_clk) free_edges++;

  task automatic wait_fe(input int cycles);
    repeat (cycles) @(posedge fe_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Both sides open and traffic moving again
  task automatic expect_progress(input string name);
    int unsigned ctl_before;
    int unsigned frames_before;
    ctl_before    = ctl_received;
    frames_before = frames_received;
    wait_core(1500);
    if (ctl_received < ctl_before + 20 || frames_received < frames_before + 3) begin
      fail($sformatf("%s: no traffic after recovery (%0d entries, %0d frames)", name,
                     ctl_received - ctl_before, frames_received - frames_before));
    end
  endtask

  task automatic pulse(ref logic rst_n, input realtime width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  // Recovery time after the later of release and restart
  task automatic expect_open(input string name);
    realtime start;
    start = $realtime;
    fork
      begin
        wait (!fe_west_hold && !core_west_hold);
      end
      begin
        #(8 * 20.0 + 8 * 11.111 + 40.0);
      end
    join_any
    disable fork;
    if (fe_west_hold || core_west_hold) begin
      fail($sformatf("%s: crossing still closed %0.1f ns after release", name, $realtime - start));
    end else begin
      $display("%s: open %0.1f ns after release", name, $realtime - start);
    end
  endtask

  initial begin
    #100;
    fe_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    expect_open("power-up");
    expect_progress("power-up");

    // Each side alone, in every cycle of a frame transfer
    for (int offset = 0; offset < 68; offset++) begin
      @(posedge eb_commit);
      wait_fe((offset / 2) % 34);
      #(0.3 * offset);
      if (offset % 2 == 0) begin
        pulse(fe_rst_n, 80.0);
      end else begin
        pulse(core_rst_n, 45.0);
      end
      wait_core(60);
      expect_progress($sformatf("reset at offset %0d", offset));
    end

    // Short pulses, shorter than a clock period
    pulse(fe_rst_n, 1.5);
    wait_core(50);
    expect_progress("short fe reset");
    pulse(core_rst_n, 1.5);
    wait_core(50);
    expect_progress("short core reset");

    // Both together
    fork
      pulse(fe_rst_n, 90.0);
      pulse(core_rst_n, 60.0);
    join
    expect_progress("both resets");

    // fe reset with core_clk stopped during and after it
    core_run = 1'b0;
    #200;
    pulse(fe_rst_n, 100.0);
    #2000;
    if (!fe_west_hold) begin
      fail("fe side opened while core_clk was stopped");
    end
    core_run = 1'b1;
    expect_open("fe reset, core_clk stopped");
    expect_progress("fe reset, core_clk stopped");

    // core reset with fe_clk stopped during and after it
    fe_run = 1'b0;
    #200;
    pulse(core_rst_n, 60.0);
    #2000;
    if (!core_west_hold) begin
      fail("core side opened while fe_clk was stopped");
    end
    fe_run = 1'b1;
    expect_open("core reset, fe_clk stopped");
    expect_progress("core reset, fe_clk stopped");

    // Clock gating while the writer is idle, then wake on a pending entry
    writer_on = 1'b0;
    wait_core(100);
    gated_edges = 0;
    free_edges  = 0;
    wait_core(200);
    if (gated_edges > 0) begin
      fail($sformatf("gate open while idle (%0d gated edges)", gated_edges));
    end

    // fe reset while the gate is closed
    pulse(fe_rst_n, 80.0);
    expect_open("fe reset, gate closed");
    wait_core(100);
    writer_on = 1'b1;
    expect_progress("after gating");

    // Long reader stall with the writer at full rate fills both FIFOs
    reader_on  = 1'b0;
    ctl_rate   = 100;
    frame_rate = 100;
    wait_fe(4000);
    if (ctl_used != 5'd16 || eb_used != 7'd64) begin
      fail($sformatf("buffers not full after a stall (%0d entries, %0d frames)", ctl_used, eb_used));
    end
    reader_on = 1'b1;
    expect_progress("after stall");

    // Reset of each side while both FIFOs are full
    reader_on = 1'b0;
    wait_fe(3000);
    pulse(core_rst_n, 50.0);
    reader_on = 1'b1;
    expect_progress("core reset when full");
    reader_on = 1'b0;
    wait_fe(3000);
    pulse(fe_rst_n, 80.0);
    reader_on = 1'b1;
    expect_progress("fe reset when full");

    $display("tb_crossing: %0d control entries, %0d frames checked", ctl_received, frames_received);
    if (errors != 0) begin
      $fatal(1, "tb_crossing FAILED with %0d errors", errors);
    end
    $display("tb_crossing PASSED");
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "tb_crossing timed out");
  end

endmodule
