// =============================================================================
// tb_parser.sv: west stream parser, buffers and fe_tready
// =============================================================================

`timescale 1ns / 1ps

module tb_parser;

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

  always #5.5555 core_clk = !core_clk;
  always #10.0   fe_clk   = !fe_clk;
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
  logic [15:0]      fe_tdata  = '0;
  logic             fe_tvalid = 1'b0;
  logic             fe_tlast  = 1'b0;
  logic             fe_tready;
  logic             ctl_write;
  control_entry_t   ctl_data;
  logic [4:0]       ctl_used;
  logic             eb_write;
  logic [4:0]       eb_element;
  logic [31:0]      eb_data;
  logic             eb_commit;
  logic [6:0]       eb_used;
  logic             wake_toggle;
  logic             ctl_valid;
  control_entry_t   ctl_entry;
  logic             ctl_pop;
  logic             ctl_pop_enable = 1'b0;
  logic             eb_valid;
  logic [5:0]       eb_head_slot;
  logic             eb_read      = 1'b0;
  logic [8:0]       eb_read_addr = '0;
  logic [3:0][31:0] eb_read_data;
  logic             eb_pop       = 1'b0;
  logic             busy;

  assign ctl_pop = ctl_pop_enable && ctl_valid;

  fe_parser u_fe_parser (
    .clk         (fe_root_clk),
    .rst_n       (fe_reset_n),
    .ready_rst_n (fe_ready_reset_n),
    .hold        (fe_west_hold),
    .core_reset  (fe_core_reset),
    .fe_tdata    (fe_tdata),
    .fe_tvalid   (fe_tvalid),
    .fe_tlast    (fe_tlast),
    .fe_tready   (fe_tready),
    .ctl_write   (ctl_write),
    .ctl_data    (ctl_data),
    .ctl_used    (ctl_used),
    .eb_write    (eb_write),
    .eb_element  (eb_element),
    .eb_data     (eb_data),
    .eb_commit   (eb_commit),
    .eb_used     (eb_used),
    .wake_toggle (wake_toggle)
  );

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

  int errors = 0;

  task automatic fail(input string message);
    $display("%0t ERROR %s", $realtime, message);
    errors++;
    if (errors > 10) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stream driver
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [15:0] data;
    logic        last;
  } beat_t;

  beat_t beats_to_send [$];
  int    valid_rate = 80;

  always @(negedge fe_root_clk) begin
    if (!fe_tvalid && beats_to_send.size() > 0 && $urandom_range(99) < valid_rate) begin
      fe_tvalid <= 1'b1;
      fe_tdata  <= beats_to_send[0].data;
      fe_tlast  <= beats_to_send[0].last;
      void'(beats_to_send.pop_front());
    end
  end

  // ---------------------------------------------------------------------------
  // Parser model
  // ---------------------------------------------------------------------------
  typedef logic [31:0] frame_t [32];

  control_entry_t expected_entries [$];
  frame_t         expected_frames [$];
  logic [15:0]    packet [$];
  logic [1:0]     model_ping    = '0;
  bit             model_discard = 1'b1;
  int             packets_done  = 0;
  int             mid_packet    = 0;

  function automatic control_entry_t entry(input bit is_header, input bit first, input bit last,
                                           input logic [15:0] data);
    control_entry_t value;
    value.is_header = is_header;
    value.first     = first;
    value.last      = last;
    value.data      = data;
    return value;
  endfunction

  function automatic void model_packet();
    int length;
    length = packet.size();
    case (packet[0])
      TYPE_NULL: begin
        if (length != 1) begin
          expected_entries.push_back(entry(1, 1, 1, 16'h0));
        end
      end
      TYPE_HEADER: begin
        if (length == HEADER_BEATS) begin
          model_ping++;
          expected_entries.push_back(entry(1, 1, 0, {6'd0, model_ping, 6'd0, packet[1][1:0]}));
          expected_entries.push_back(entry(1, 0, 1, packet[2]));
        end else begin
          expected_entries.push_back(entry(1, 1, 1, 16'h0));
        end
      end
      TYPE_GEOMETRY: begin
        if (length == 1) begin
          expected_entries.push_back(entry(0, 1, 1, TYPE_GEOMETRY));
        end
      end
      TYPE_FRAME: begin
        if (length == FRAME_BEATS) begin
          frame_t frame;
          for (int e = 0; e < 32; e++) begin
            frame[e] = {6'd0, model_ping, packet[2 + 2 * e][11:0], packet[1 + 2 * e][11:0]};
          end
          expected_frames.push_back(frame);
        end else begin
          expected_entries.push_back(entry(1, 1, 1, 16'h0));
        end
      end
      default: begin
        expected_entries.push_back(entry(1, 1, 1, 16'h0));
      end
    endcase
  endfunction

  // Beats taken. A packet cut by a reset or flush is discarded to its last
  // beat, and one that starts after the flush is taken.
  always @(posedge fe_root_clk or negedge fe_reset_n) begin
    if (!fe_reset_n) begin
      model_ping    = '0;
      model_discard = 1'b1;
      packet.delete();
    end else if (fe_west_hold) begin
      model_discard = model_discard || packet.size() > 0;
      packet.delete();
    end else if (fe_tvalid && fe_tready) begin
      packet.push_back(fe_tdata);

      // Geometry beats are passed on as they arrive
      if (!model_discard && packet.size() > 1 && packet[0] == TYPE_GEOMETRY) begin
        expected_entries.push_back(entry(0, packet.size() == 2, fe_tlast, fe_tdata));
      end

      if (fe_tlast) begin
        if (!model_discard) begin
          model_packet();
        end
        model_discard = 1'b0;
        packet.delete();
        packets_done++;
      end
    end
    if (fe_tvalid && fe_tready) begin
      fe_tvalid <= 1'b0;
    end
  end

  // fe_tready after a beat taken at the edge it falls
  always @(posedge fe_root_clk) begin
    if (fe_tready && eb_write && eb_used >= 7'd64) begin
      fail("frame word written with no free slot");
    end
  end

  // ---------------------------------------------------------------------------
  // Reader, gated core_clk
  // ---------------------------------------------------------------------------
  int          pop_rate        = 75;
  bit          reader_on       = 1'b1;
  int          read_index      = -1;
  int          check_count     = 0;
  logic [8:0]  read_pipe [2];
  bit          read_pipe_valid [2];
  logic [5:0]  read_slot;
  frame_t      read_frame;
  int unsigned entries_checked = 0;
  int unsigned frames_checked  = 0;
  logic        core_hold_seen  = 1'b0;

  // A stalled reader stands for a core held up downstream, which is busy
  assign busy = read_index >= 0 || !reader_on;

  // Whatever was expected and not yet read is emptied with the buffers
  always @(posedge core_free_clk) begin
    if (core_west_hold && !core_hold_seen) begin
      expected_entries.delete();
      expected_frames.delete();
    end
    core_hold_seen <= core_west_hold;
  end

  always @(posedge core_gated_clk or negedge core_reset_n) begin
    if (!core_reset_n || core_west_hold) begin
      read_index         = -1;
      read_pipe_valid[0] = 1'b0;
      read_pipe_valid[1] = 1'b0;
      eb_read           <= 1'b0;
      eb_pop            <= 1'b0;
      ctl_pop_enable    <= 1'b0;
    end else begin
      if (ctl_pop) begin
        if (expected_entries.size() == 0) begin
          fail($sformatf("unexpected control entry %h", ctl_entry));
        end else begin
          if (ctl_entry != expected_entries[0]) begin
            fail($sformatf("control entry %h, expected %h", ctl_entry, expected_entries[0]));
          end
          void'(expected_entries.pop_front());
        end
        entries_checked++;
      end
      ctl_pop_enable <= reader_on && $urandom_range(99) < pop_rate;

      if (read_pipe_valid[1]) begin
        for (int m = 0; m < 4; m++) begin
          read_frame[{m[1:0], read_pipe[1][8:6]}] = eb_read_data[m];
        end
        check_count++;
      end
      read_pipe[1]       = read_pipe[0];
      read_pipe_valid[1] = read_pipe_valid[0];
      read_pipe[0]       = eb_read_addr;
      read_pipe_valid[0] = eb_read;

      if (eb_pop) begin
        if (expected_frames.size() == 0) begin
          fail("unexpected frame");
        end else begin
          for (int e = 0; e < 32; e++) begin
            if (read_frame[e] != expected_frames[0][e]) begin
              fail($sformatf("frame %0d element %0d: %h, expected %h", frames_checked, e,
                             read_frame[e], expected_frames[0][e]));
            end
          end
          void'(expected_frames.pop_front());
        end
        frames_checked++;
        read_index = -1;
      end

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
  // Packets
  // ---------------------------------------------------------------------------
  task automatic send(input logic [15:0] type_code, input int length);
    for (int i = 0; i < length; i++) begin
      beat_t beat;
      beat.data = i == 0 ? type_code : 16'($urandom);
      beat.last = i == length - 1;
      beats_to_send.push_back(beat);
    end
  endtask

  task automatic send_random();
    int choice;
    choice = $urandom_range(99);
    if (choice < 10) begin
      send(TYPE_NULL, 1);
    end else if (choice < 12) begin
      send(TYPE_NULL, $urandom_range(5, 2));
    end else if (choice < 30) begin
      send(TYPE_HEADER, 3);
    end else if (choice < 33) begin
      send(TYPE_HEADER, $urandom_range(2, 1));
    end else if (choice < 35) begin
      send(TYPE_HEADER, $urandom_range(6, 4));
    end else if (choice < 40) begin
      send(TYPE_GEOMETRY, GEOMETRY_BEATS);
    end else if (choice < 43) begin
      send(TYPE_GEOMETRY, $urandom_range(30, 1));
    end else if (choice < 85) begin
      send(TYPE_FRAME, FRAME_BEATS);
    end else if (choice < 90) begin
      send(TYPE_FRAME, $urandom_range(64, 1));
    end else if (choice < 93) begin
      send(TYPE_FRAME, $urandom_range(70, 66));
    end else begin
      send(16'(TYPE_FRAME + 16'($urandom_range(5, 1))), $urandom_range(4, 1));
    end
  endtask

  task automatic drain(input string name);
    int waited;
    waited = 0;
    while ((beats_to_send.size() > 0 || fe_tvalid) && waited < 100000) begin
      @(posedge fe_clk);
      waited++;
    end
    repeat (400) @(posedge core_clk);
    if (expected_entries.size() != 0 || expected_frames.size() != 0) begin
      fail($sformatf("%s: %0d entries and %0d frames not delivered", name,
                     expected_entries.size(), expected_frames.size()));
    end
  endtask

  task automatic wait_open();
    wait (!fe_west_hold && !core_west_hold);
  endtask

  initial begin
    #100;
    fe_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    wait_open();

    // Every packet type, legal and not
    send(TYPE_NULL, 1);
    send(TYPE_HEADER, 3);
    send(TYPE_GEOMETRY, GEOMETRY_BEATS);
    send(TYPE_FRAME, FRAME_BEATS);
    send(TYPE_NULL, 2);
    send(TYPE_HEADER, 1);
    send(TYPE_HEADER, 2);
    send(TYPE_HEADER, 4);
    send(TYPE_GEOMETRY, 1);
    send(TYPE_GEOMETRY, 2);
    send(TYPE_GEOMETRY, 205);
    send(TYPE_FRAME, 1);
    send(TYPE_FRAME, 64);
    send(TYPE_FRAME, 66);
    send(16'h1234, 1);
    send(16'hB004, 7);
    send(TYPE_HEADER, 3);
    send(TYPE_FRAME, FRAME_BEATS);
    drain("each type");

    // Random traffic with a busy reader
    repeat (300) send_random();
    drain("random");

    // Reader stalled while the stream runs at full rate
    valid_rate = 100;
    reader_on  = 1'b0;
    repeat (150) send_random();
    repeat (20000) @(posedge fe_clk);
    if (fe_tready) begin
      fail("fe_tready high with the reader stalled");
    end
    reader_on = 1'b1;
    drain("stalled reader");

    // Frames only, so the element buffer fills first
    reader_on = 1'b0;
    repeat (70) send(TYPE_FRAME, FRAME_BEATS);
    repeat (10000) @(posedge fe_clk);
    if (fe_tready || eb_used != 7'd64) begin
      fail($sformatf("element buffer not full with the reader stalled (%0d frames)", eb_used));
    end
    reader_on = 1'b1;
    drain("stalled reader, frames");

    // fe reset in mid-packet; the rest of that packet is discarded
    valid_rate = 80;
    for (int i = 0; i < 12; i++) begin
      repeat (40) send_random();
      repeat ($urandom_range(1500, 50)) @(posedge fe_clk);
      mid_packet += int'(packet.size() > 0);
      #($urandom_range(19));
      fe_rst_n = 1'b0;
      repeat (4) @(posedge fe_clk);
      fe_rst_n = 1'b1;
      drain("fe reset");
    end

    // core reset in mid-packet
    for (int i = 0; i < 12; i++) begin
      repeat (40) send_random();
      repeat ($urandom_range(1500, 50)) @(posedge fe_clk);
      mid_packet += int'(packet.size() > 0);
      #($urandom_range(11));
      core_rst_n = 1'b0;
      repeat (4) @(posedge core_clk);
      core_rst_n = 1'b1;
      drain("core reset");
    end

    // fe_tready low during and right after either reset
    repeat (40) send_random();
    repeat (500) @(posedge fe_clk);
    core_rst_n = 1'b0;
    #1;
    if (fe_tready) begin
      fail("fe_tready high during a core reset");
    end
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    drain("fe_tready during core reset");

    $display("tb_parser: %0d packets, %0d control entries, %0d frames checked, %0d resets in mid-packet",
             packets_done, entries_checked, frames_checked, mid_packet);
    if (errors != 0) begin
      $fatal(1, "tb_parser FAILED with %0d errors", errors);
    end
    $display("tb_parser PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_parser timed out");
  end

endmodule
