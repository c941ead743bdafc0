// =============================================================================
// tb_host_port.sv: output FIFO and east stream framing
// =============================================================================

`timescale 1ns / 1ps

module tb_host_port;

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
  bit   host_run   = 1'b1;

  always #5.5555 core_clk = !core_clk;
  always #10.0   fe_clk   = !fe_clk;
  always #6.6665 host_clk = host_run ? !host_clk : 1'b0;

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
  logic [9:0]  of_free;
  logic        of_write   = 1'b0;
  logic [63:0] of_data    = '0;
  logic [2:0]  desc_free;
  logic        desc_write = 1'b0;
  logic [32:0] desc_data  = '0;
  logic        word_available;
  logic        word_read;
  logic [63:0] word_data;
  logic        descriptor_valid;
  logic [32:0] descriptor;
  logic        descriptor_pop;
  logic [31:0] host_tdata;
  logic        host_tvalid;
  logic        host_tlast;
  logic        host_tuser;
  logic        host_tready = 1'b0;
  logic        busy;

  output_fifo u_output_fifo (
    .write_clk        (core_gated_clk),
    .write_free_clk   (core_free_clk),
    .write_rst_n      (core_reset_n),
    .write_hold       (core_east_hold),
    .of_free          (of_free),
    .of_write         (of_write),
    .of_data          (of_data),
    .desc_free        (desc_free),
    .desc_write       (desc_write),
    .desc_data        (desc_data),
    .read_clk         (host_root_clk),
    .read_rst_n       (host_reset_n),
    .read_hold        (host_east_hold),
    .word_available   (word_available),
    .word_read        (word_read),
    .word_data        (word_data),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .descriptor_pop   (descriptor_pop)
  );

  host_port u_host_port (
    .clk              (host_root_clk),
    .rst_n            (host_reset_n),
    .flush            (host_east_flush),
    .hold             (host_east_hold),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .descriptor_pop   (descriptor_pop),
    .word_available   (word_available),
    .word_read        (word_read),
    .word_data        (word_data),
    .host_tdata       (host_tdata),
    .host_tvalid      (host_tvalid),
    .host_tlast       (host_tlast),
    .host_tuser       (host_tuser),
    .host_tready      (host_tready)
  );

  idle_control u_idle_control (
    .clk         (core_free_clk),
    .rst_n       (core_reset_n),
    .wake_toggle (1'b0),
    .ctl_valid   (1'b0),
    .eb_valid    (1'b0),
    .fe_flush    (core_west_flush),
    .host_flush  (core_east_flush),
    .busy        (busy),
    .ctl_pop     (1'b0),
    .eb_pop      (1'b0),
    .gate_enable (core_gate_enable)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("%0t ERROR %s", $realtime, message);
    errors++;
    if (errors > 10) begin
      $fatal(1, "too many errors");
    end
  endtask

  function automatic logic [31:0] pixel(input int unsigned frame, input int unsigned index);
    return {frame[11:0], index[19:0]};
  endfunction

  function automatic logic [7:0] frame_flags(input int unsigned frame);
    return {2'b00, frame[4:0], 1'b0};
  endfunction

  // ---------------------------------------------------------------------------
  // Core model, gated core_clk
  // ---------------------------------------------------------------------------
  // Writes frames of W = 1 to 4 cells: a header, 16 W words and a trailer.
  // A host flush ends the frame with a cut trailer, as the core does.
  int unsigned frame_next    = 1;
  int unsigned frames_sent   = 0;
  int unsigned last_written  = 0;
  int          words_left    = -1;
  int unsigned words_written = 0;
  int unsigned cells;
  bit          cut_pending   = 1'b0;
  bit          core_on       = 1'b1;
  int          write_rate    = 60;
  int          early_cut_rate = 0;
  int          min_cells      = 1;
  bit          cut_frames [int unsigned];

  assign busy = words_left >= 0 || cut_pending || core_on;

  always @(posedge core_gated_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      words_left   = -1;
      cut_pending  = 1'b0;
      of_write    <= 1'b0;
      desc_write  <= 1'b0;
    end else begin
      int unsigned room;
      int unsigned desc_room;
      room      = of_free - 10'(of_write);
      desc_room = desc_free - 3'(desc_write);
      of_write   <= 1'b0;
      desc_write <= 1'b0;

      if (core_east_flush) begin
        if (words_left >= 0) begin
          cut_pending = 1'b1;
          frame_next++;
        end
        words_left = -1;
      end else if (cut_pending) begin
        if (desc_room >= 1) begin
          desc_write <= 1'b1;
          desc_data  <= {1'b1, 16'(2 * words_written), 8'd0, 8'h01};
          cut_pending = 1'b0;
        end
      end else if (words_left < 0) begin
        if (core_on && desc_room >= 2 && $urandom_range(99) < write_rate) begin
          cells         = $urandom_range(4, min_cells);
          words_left    = 16 * cells;
          words_written = 0;
          desc_write   <= 1'b1;
          desc_data    <= {1'b0, 6'd0, 10'(cells), frame_next[15:0]};
        end
      end else if (words_left > 0 && $urandom_range(999) < early_cut_rate) begin
        // Frame ended early, as after an fe reset
        desc_write <= 1'b1;
        desc_data  <= {1'b1, 16'(2 * words_written), 8'd0, 8'h01};
        cut_frames[frame_next] = 1'b1;
        last_written = frame_next;
        words_left  = -1;
        frame_next++;
      end else if (words_left > 0) begin
        if (room >= 1 && $urandom_range(99) < write_rate) begin
          of_write <= 1'b1;
          of_data  <= {pixel(frame_next, 2 * words_written + 1), pixel(frame_next, 2 * words_written)};
          words_written++;
          words_left--;
        end
      end else if (desc_room >= 1) begin
        desc_write <= 1'b1;
        desc_data  <= {1'b1, 16'(32 * cells), 8'd0, frame_flags(frame_next)};
        last_written = frame_next;
        words_left  = -1;
        frame_next++;
        frames_sent++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Host model and checks
  // ---------------------------------------------------------------------------
  typedef enum {READY_ALWAYS, READY_RANDOM, READY_ALTERNATE, READY_LOW} ready_mode_t;

  ready_mode_t ready_mode         = READY_RANDOM;
  bit          expect_reset_beat  = 1'b1;
  bit          frame_open         = 1'b0;
  bit          reset_in_frame     = 1'b0;
  bit          reset_since_frame  = 1'b1;
  int unsigned frame             = 0;
  int unsigned frame_cells       = 0;
  int unsigned beats_in_frame    = 0;
  int unsigned frames_received   = 0;
  int unsigned last_received     = 0;
  int unsigned frames_cut        = 0;
  int unsigned orphan_trailers   = 0;
  int unsigned beats_received    = 0;
  int unsigned reset_beat_limit  = 0;

  always @(negedge host_root_clk) begin
    unique case (ready_mode)
      READY_ALWAYS:    host_tready <= 1'b1;
      READY_RANDOM:    host_tready <= $urandom_range(1) == 1;
      READY_ALTERNATE: host_tready <= !host_tready;
      READY_LOW:       host_tready <= 1'b0;
    endcase
  end

  always @(negedge host_reset_n) begin
    expect_reset_beat = 1'b1;
    frame_open        = 1'b0;
    reset_since_frame = 1'b1;
    reset_beat_limit  = beats_received;
  end

  // The port goes on until the core reset reaches it as a flush. Then up to
  // two beats are past the FIFO (the beat on offer and the skid register),
  // so a header among them may still be cut.
  always @(negedge core_reset_n) begin
    reset_in_frame    = 1'b1;
    reset_since_frame = 1'b1;
    reset_beat_limit  = 32'hFFFF_FFFF;
  end

  always @(posedge host_root_clk) begin
    if (host_east_flush && reset_beat_limit == 32'hFFFF_FFFF) begin
      reset_beat_limit = beats_received + 2;
    end
  end

  always @(posedge host_root_clk) begin
    if (host_reset_n && host_tvalid && host_tready) begin
      bit in_flight_at_reset;
      in_flight_at_reset = beats_received < reset_beat_limit;
      beats_received++;
      if (expect_reset_beat) begin
        if (host_tdata != 32'h0000_0001 || !host_tlast || host_tuser) begin
          fail($sformatf("first beat after a host reset is %h (last %b user %b)", host_tdata,
                         host_tlast, host_tuser));
        end
        expect_reset_beat = 1'b0;
      end else if (host_tuser) begin
        if (host_tlast) begin
          fail("beat with both tuser and tlast");
        end
        if (frame_open) begin
          fail("header with a frame open");
        end
        if (!reset_since_frame && host_tdata[15:0] != 16'(frame + 1)) begin
          fail($sformatf("frame %0d after frame %0d", host_tdata[15:0], frame));
        end
        if (host_tdata[31:26] != 6'd0 || host_tdata[25:16] == 10'd0 || host_tdata[25:16] > 10'd4) begin
          fail($sformatf("bad header %h", host_tdata));
        end
        frame             = host_tdata[15:0];
        frame_cells       = host_tdata[25:16];
        frame_open        = 1'b1;
        beats_in_frame    = 0;
        reset_in_frame    = in_flight_at_reset;
        reset_since_frame = in_flight_at_reset;
      end else if (!host_tlast) begin
        if (!frame_open) begin
          fail("pixel with no frame open");
        end else if (host_tdata != pixel(frame, beats_in_frame)) begin
          fail($sformatf("frame %0d pixel %0d is %h", frame, beats_in_frame, host_tdata));
        end
        beats_in_frame++;
      end else if (!frame_open) begin
        orphan_trailers++;
      end else begin
        if (host_tdata[31:16] != 16'(beats_in_frame)) begin
          fail($sformatf("trailer counts %0d beats, %0d sent", host_tdata[31:16], beats_in_frame));
        end
        if (host_tdata[FLAG_CUT]) begin
          if (!reset_in_frame && !cut_frames.exists(frame)) begin
            fail($sformatf("frame %0d cut with no reset", frame));
          end
          frames_cut++;
        end else begin
          if (beats_in_frame != 32 * frame_cells) begin
            fail($sformatf("frame %0d has %0d beats", frame, beats_in_frame));
          end
          if (host_tdata[15:0] != {8'd0, frame_flags(frame)}) begin
            fail($sformatf("frame %0d trailer %h", frame, host_tdata));
          end
        end
        if (!host_tdata[FLAG_CUT] || cut_frames.exists(frame)) begin
          last_received = frame;
        end
        frame_open = 1'b0;
        frames_received++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------
  task automatic run_host(input ready_mode_t mode, input int cycles);
    ready_mode = mode;
    repeat (cycles) @(posedge host_clk);
  endtask

  // All frames written so far arrive
  task automatic expect_all(input string name);
    core_on = 1'b0;
    ready_mode = READY_ALWAYS;
    repeat (3000) @(posedge host_clk);
    if (last_received != last_written || frame_open) begin
      fail($sformatf("%s: last frame written %0d, last received %0d", name, last_written, last_received));
    end
    core_on = 1'b1;
  endtask

  initial begin
    int unsigned beats_before;

    #100;
    fe_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;

    // Ready patterns
    run_host(READY_ALWAYS, 3000);
    run_host(READY_RANDOM, 5000);
    run_host(READY_ALTERNATE, 5000);
    run_host(READY_LOW, 1000);
    run_host(READY_RANDOM, 3000);
    run_host(READY_LOW, 1000);
    run_host(READY_ALTERNATE, 3000);
    expect_all("ready patterns");

    // Full rate out of a full FIFO
    write_rate = 100;
    min_cells  = 4;
    run_host(READY_LOW, 1000);
    run_host(READY_ALWAYS, 20);
    beats_before = beats_received;
    run_host(READY_ALWAYS, 200);
    $display("tb_host_port: %0d beats in 200 host cycles after a stall", beats_received - beats_before);
    if (beats_received - beats_before < 190) begin
      fail("east stream below full rate");
    end
    write_rate = 60;
    min_cells  = 1;
    expect_all("full rate");

    // Frames ended early by the core
    early_cut_rate = 20;
    run_host(READY_RANDOM, 5000);
    run_host(READY_ALTERNATE, 3000);
    early_cut_rate = 0;
    expect_all("early cuts");

    // Host resets, frames in progress
    for (int i = 0; i < 10; i++) begin
      run_host(READY_RANDOM, $urandom_range(600, 50));
      #($urandom_range(13));
      host_rst_n = 1'b0;
      #($urandom_range(60, 2));
      host_rst_n = 1'b1;
      run_host(READY_RANDOM, 300);
    end

    // Host reset with host_clk stopped throughout
    host_run = 1'b0;
    #500;
    host_rst_n = 1'b0;
    #100;
    host_rst_n = 1'b1;
    #2000;
    host_run = 1'b1;
    run_host(READY_RANDOM, 500);

    // Core resets with the host stalled and running
    for (int i = 0; i < 12; i++) begin
      run_host(i % 2 == 0 ? READY_LOW : READY_RANDOM, $urandom_range(400, 30));
      #($urandom_range(11));
      core_rst_n = 1'b0;
      repeat (4) @(posedge core_clk);
      core_rst_n = 1'b1;
      run_host(READY_RANDOM, 400);
    end

    // Both at once
    fork
      begin
        host_rst_n = 1'b0;
        #70;
        host_rst_n = 1'b1;
      end
      begin
        core_rst_n = 1'b0;
        #50;
        core_rst_n = 1'b1;
      end
    join
    run_host(READY_RANDOM, 2000);

    run_host(READY_ALTERNATE, 3000);
    expect_all("after resets");

    $display("tb_host_port: %0d beats, %0d frames, %0d cut, %0d orphan trailers", beats_received,
             frames_received, frames_cut, orphan_trailers);
    if (errors != 0) begin
      $fatal(1, "tb_host_port FAILED with %0d errors", errors);
    end
    $display("tb_host_port PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_host_port timed out");
  end

endmodule
