// =============================================================================
// tb_core.sv: beam_core testbench with crossing FIFO stand-ins
// =============================================================================

`timescale 1ns / 1ps

module tb_core;

  parameter int LANES = 8;

  localparam int CTL_DEPTH  = 16;
  localparam int EB_SLOTS   = 64;
  localparam int OF_DEPTH   = 512;
  localparam int DESC_DEPTH = 4;
  localparam int SYNC_DELAY = 3;
  localparam int FLUSH_HOLD = 8;

  // ===========================================================================
  // Clock, reset and clock gate
  // ===========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gate_open = 1'b1;
  logic core_clk;

  always #5.555 clk = !clk;

  assign core_clk = clk && gate_open;

  // ===========================================================================
  // Core
  // ===========================================================================
  logic             ctl_valid;
  logic [18:0]      ctl_entry;
  logic             ctl_pop;
  logic             eb_valid;
  logic [5:0]       eb_head_slot;
  logic             eb_read;
  logic [8:0]       eb_read_addr;
  logic [3:0][31:0] eb_read_data;
  logic             eb_pop;
  logic             fe_flush = 1'b0;
  logic [9:0]       of_free;
  logic             of_write;
  logic [63:0]      of_data;
  logic [2:0]       desc_free;
  logic             desc_write;
  logic [32:0]      desc_data;
  logic             host_flush = 1'b0;
  logic             busy;

  beam_core #(
    .LANES (LANES)
  ) dut (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ctl_valid    (ctl_valid),
    .ctl_entry    (ctl_entry),
    .ctl_pop      (ctl_pop),
    .eb_valid     (eb_valid),
    .eb_head_slot (eb_head_slot),
    .eb_read      (eb_read),
    .eb_read_addr (eb_read_addr),
    .eb_read_data (eb_read_data),
    .eb_pop       (eb_pop),
    .fe_flush     (fe_flush),
    .of_free      (of_free),
    .of_write     (of_write),
    .of_data      (of_data),
    .desc_free    (desc_free),
    .desc_write   (desc_write),
    .desc_data    (desc_data),
    .host_flush   (host_flush),
    .busy         (busy)
  );

  // ===========================================================================
  // Stimulus file
  // ===========================================================================
  typedef struct {
    byte         kind;
    logic [18:0] entry;
    logic [31:0] words [32];
  } event_t;

  event_t events [$];
  int     frame_gap = 0;
  int     host_mode = 0;
  string  flush_kind = "";
  int     flush_tx = 0;
  int     flush_cell = 0;
  int     dump;

  initial begin
    string path;
    string dump_path;
    int    file;
    string line;
    if (!$value$plusargs("events=%s", path)) begin
      $fatal(1, "no +events file");
    end
    if (!$value$plusargs("dump=%s", dump_path)) begin
      $fatal(1, "no +dump file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      event_t item;
      string  key;
      if (line.len() < 1) begin
        continue;
      end
      item.kind = line[0];
      if (line[0] == "K") begin
        string value;
        void'($sscanf(line, "K %s", key));
        if (key == "frame_gap") begin
          void'($sscanf(line, "K frame_gap %d", frame_gap));
        end else if (key == "host_mode") begin
          void'($sscanf(line, "K host_mode %d", host_mode));
        end else if (key == "flush") begin
          void'($sscanf(line, "K flush %s %d %d", flush_kind, flush_tx, flush_cell));
        end
        continue;
      end
      if (line[0] == "C") begin
        void'($sscanf(line, "C %h", item.entry));
      end else if (line[0] == "F") begin
        string rest;
        rest = line.substr(2, line.len() - 1);
        for (int w = 0; w < 32; w++) begin
          void'($sscanf(rest.substr(9 * w, 9 * w + 7), "%h", item.words[w]));
        end
      end
      events.push_back(item);
    end
    $fclose(file);
    dump = $fopen(dump_path, "w");
  end

  // ===========================================================================
  // Control FIFO and element buffer stand-ins
  // ===========================================================================
  logic [18:0] ctl_mem [CTL_DEPTH];
  int          ctl_written = 0;
  int          ctl_read = 0;
  int          ctl_seen [SYNC_DELAY];
  logic [31:0] eb_mem [EB_SLOTS][32];
  int          eb_written = 0;
  int          eb_popped = 0;
  int          eb_seen [SYNC_DELAY];
  int          eb_popped_seen [SYNC_DELAY];
  int          ctl_read_seen [SYNC_DELAY];
  logic [3:0][31:0] eb_macro;
  int          event_index = 0;
  int          gap_count = 0;
  int          flush_count = 0;
  bit          flush_done = 0;

  assign ctl_valid    = !fe_flush && ctl_seen[SYNC_DELAY-1] > ctl_read;
  assign ctl_entry    = ctl_mem[ctl_read % CTL_DEPTH];
  assign eb_valid     = !fe_flush && eb_seen[SYNC_DELAY-1] > eb_popped;
  assign eb_head_slot = 6'(eb_popped % EB_SLOTS);

  always @(posedge clk) begin
    event_t item;

    // Core side
    if (rst_n && !fe_flush && gate_open) begin
      if (ctl_pop) begin
        if (!ctl_valid) begin
          $error("control pop with no entry");
        end
        ctl_read <= ctl_read + 1;
      end
      if (eb_pop) begin
        if (!eb_valid) begin
          $error("element buffer pop with no frame");
        end
        eb_popped <= eb_popped + 1;
      end
    end
    if (eb_read && gate_open) begin
      for (int m = 0; m < 4; m++) begin
        eb_macro[m] <= eb_mem[eb_read_addr[5:0]][8 * m + int'(eb_read_addr[8:6])];
      end
    end
    if (gate_open) begin
      eb_read_data <= eb_macro;
    end

    // Pointer synchronizers
    for (int s = SYNC_DELAY - 1; s > 0; s--) begin
      ctl_seen[s]       <= ctl_seen[s - 1];
      eb_seen[s]        <= eb_seen[s - 1];
      eb_popped_seen[s] <= eb_popped_seen[s - 1];
      ctl_read_seen[s]  <= ctl_read_seen[s - 1];
    end
    ctl_seen[0]       <= ctl_written;
    eb_seen[0]        <= eb_written;
    eb_popped_seen[0] <= eb_popped;
    ctl_read_seen[0]  <= ctl_read;

    // West side, in stream order
    if (rst_n && !fe_flush && event_index < events.size()) begin
      item = events[event_index];
      if (item.kind == "C") begin
        if (ctl_written - ctl_read_seen[SYNC_DELAY-1] < CTL_DEPTH) begin
          ctl_mem[ctl_written % CTL_DEPTH] <= item.entry;
          ctl_written <= ctl_written + 1;
          event_index <= event_index + 1;
        end
      end else if (item.kind == "F") begin
        if (gap_count > 0) begin
          gap_count <= gap_count - 1;
        end else if (eb_written - eb_popped_seen[SYNC_DELAY-1] < EB_SLOTS) begin
          for (int w = 0; w < 32; w++) begin
            eb_mem[eb_written % EB_SLOTS][w] <= item.words[w];
          end
          eb_written  <= eb_written + 1;
          event_index <= event_index + 1;
          gap_count   <= frame_gap;
        end
      end else if (item.kind == "M") begin
        event_index <= event_index + 1;
      end
    end

    // An fe flush empties both FIFOs and drops the rest of the segment
    if (fe_flush) begin
      int next;
      ctl_read  <= ctl_written;
      eb_popped <= eb_written;
      for (int s = 0; s < SYNC_DELAY; s++) begin
        ctl_seen[s]       <= ctl_written;
        eb_seen[s]        <= eb_written;
        eb_popped_seen[s] <= eb_written;
        ctl_read_seen[s]  <= ctl_written;
      end
      next = event_index;
      while (next < events.size() && events[next].kind != "M" && events[next].kind != "E") begin
        next = next + 1;
      end
      event_index <= next;
    end
  end

  // ===========================================================================
  // Output FIFO and descriptor stand-ins, host side
  // ===========================================================================
  logic [63:0] of_queue [$];
  logic [32:0] desc_queue [$];
  int          of_taken = 0;
  int          desc_taken = 0;
  int          of_taken_seen [SYNC_DELAY];
  int          desc_taken_seen [SYNC_DELAY];
  int          of_total = 0;
  int          desc_total = 0;
  bit          frame_open = 0;
  int          beats_sent = 0;
  int          host_cycle = 0;
  bit          host_ready;

  assign of_free   = host_flush ? 10'd0 : 10'(OF_DEPTH - (of_total - of_taken_seen[SYNC_DELAY-1]));
  assign desc_free = host_flush ? 3'd0 : 3'(DESC_DEPTH - (desc_total - desc_taken_seen[SYNC_DELAY-1]));

  always @(posedge clk) begin
    case (host_mode)
      1:       host_ready = ($urandom % 2) == 0;
      2:       host_ready = (host_cycle % 6000) < 100;
      default: host_ready = 1'b1;
    endcase
    host_cycle <= host_cycle + 1;

    for (int s = SYNC_DELAY - 1; s > 0; s--) begin
      of_taken_seen[s]   <= of_taken_seen[s - 1];
      desc_taken_seen[s] <= desc_taken_seen[s - 1];
    end
    of_taken_seen[0]   <= of_taken;
    desc_taken_seen[0] <= desc_taken;

    // Core writes
    if (rst_n && gate_open && of_write) begin
      if (of_total - of_taken >= OF_DEPTH) begin
        $error("output FIFO overflow");
      end
      of_queue.push_back(of_data);
      of_total <= of_total + 1;
    end
    if (rst_n && gate_open && desc_write) begin
      if (desc_total - desc_taken >= DESC_DEPTH) begin
        $error("descriptor FIFO overflow");
      end
      desc_queue.push_back(desc_data);
      desc_total <= desc_total + 1;
    end

    // Host port
    if (rst_n && !host_flush && host_ready) begin
      if (!frame_open && desc_queue.size() > 0 && !desc_queue[0][32]) begin
        $fwrite(dump, "H %08x\n", desc_queue[0][31:0]);
        frame_open = 1;
        beats_sent = 0;
        void'(desc_queue.pop_front());
        desc_taken <= desc_taken + 1;
      end else if (frame_open && of_queue.size() > 0
                   && !(desc_queue.size() > 0 && desc_queue[0][32]
                        && beats_sent >= int'(desc_queue[0][31:16]))) begin
        $fwrite(dump, "P %08x\n", of_queue[0][31:0]);
        $fwrite(dump, "P %08x\n", of_queue[0][63:32]);
        beats_sent += 2;
        void'(of_queue.pop_front());
        of_taken <= of_taken + 1;
      end else if (desc_queue.size() > 0 && desc_queue[0][32]) begin
        if (!frame_open) begin
          $fwrite(dump, "I %08x\n", desc_queue[0][31:0]);
          void'(desc_queue.pop_front());
          desc_taken <= desc_taken + 1;
        end else if (beats_sent == int'(desc_queue[0][31:16])) begin
          $fwrite(dump, "T %08x %0d\n", desc_queue[0][31:0], cycle);
          frame_open = 0;
          void'(desc_queue.pop_front());
          desc_taken <= desc_taken + 1;
        end
      end
    end

    // A host flush empties both FIFOs, and the port closes an open frame
    if (host_flush) begin
      of_queue.delete();
      desc_queue.delete();
      of_taken   <= of_total + (of_write ? 1 : 0);
      desc_taken <= desc_total + (desc_write ? 1 : 0);
      for (int s = 0; s < SYNC_DELAY; s++) begin
        of_taken_seen[s]   <= of_total;
        desc_taken_seen[s] <= desc_total;
      end
      if (frame_open) begin
        $fwrite(dump, "T %08x\n", 32'h0000_0001);
        frame_open = 0;
      end
    end
  end

  // ===========================================================================
  // Flush trigger
  // ===========================================================================
  int         credit_waits = 0;
  logic       core_credit;

  assign core_credit = dut.u_sequencer.credit_ok;

  always @(posedge clk) begin
    if (rst_n && core_state == 3'd3 && !core_credit) begin
      credit_waits <= credit_waits + 1;
    end
  end

  logic [2:0] core_state;
  logic [1:0] core_tx;
  logic [9:0] core_cell;
  bit         flush_point;

  assign core_state = dut.u_sequencer.state;
  assign core_tx    = dut.u_sequencer.header_tx;
  assign core_cell  = dut.u_sequencer.next_cell;

  always @(posedge clk) begin
    flush_point = core_state == 3'd3 && int'(core_tx) == flush_tx && int'(core_cell) >= flush_cell;
    if (rst_n && !flush_done && flush_kind != "" && flush_count == 0 && flush_point) begin
      flush_done  <= 1;
      flush_count <= FLUSH_HOLD;
      if (flush_kind == "fe") begin
        fe_flush <= 1'b1;
        $fwrite(dump, "FE %0d\n", cycle);
      end else begin
        host_flush <= 1'b1;
        $fwrite(dump, "HOST %0d\n", cycle);
      end
    end
    if (flush_count > 0) begin
      flush_count <= flush_count - 1;
      if (flush_count == 1) begin
        fe_flush   <= 1'b0;
        host_flush <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Clock gate, as the idle control closes it
  // ===========================================================================
  int idle_cycles = 0;

  always @(negedge clk) begin
    if (busy || ctl_valid || eb_valid || fe_flush || host_flush || !rst_n) begin
      idle_cycles <= 0;
      gate_open   <= 1'b1;
    end else begin
      idle_cycles <= idle_cycles + 1;
      if (idle_cycles >= 8) begin
        gate_open <= 1'b0;
      end
    end
  end

  // The core must make no move while it reports itself idle.
  always @(posedge clk) begin
    if (rst_n && gate_open && !busy && (ctl_pop || eb_read || eb_pop || of_write || desc_write)) begin
      $error("core active while not busy");
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================
  int cycle = 0;
  int last_activity = 0;
  int trace_from = 0;
  int max_cycles = 1500000;
  bit trace_checks = 0;

  initial begin
    void'($value$plusargs("trace=%d", trace_from));
    trace_checks = $test$plusargs("checks");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (trace_checks && cycle % 500 == 0) begin
      $display("cycle %0d events %0d of %0d ctl %0d/%0d eb %0d/%0d of %0d desc %0d", cycle, event_index,
               events.size(), ctl_written, ctl_read, eb_written, eb_popped, of_queue.size(), desc_queue.size());
      $fflush();
    end
    if (ctl_pop || eb_pop || of_write || desc_write || busy || event_index < events.size() - 1
        || of_queue.size() > 0 || desc_queue.size() > 0 || flush_count > 0 || frame_open) begin
      last_activity <= cycle;
    end
    if (trace_from > 0 && cycle >= trace_from && cycle < trace_from + 400) begin
      $display("%0d st=%0d tx=%0d nc=%0d nr=%0d iv=%0d el=%0d sv=%0d sc=%0d scell=%0d wcell=%0d wf=%0d sf=%0d sl=%0d ld=%0d fc=%0d pend=%0d sh=%0d ce=%0d fb=%0d eb=%0d",
               cycle, dut.u_sequencer.state, dut.u_sequencer.header_tx, dut.u_sequencer.next_cell,
               dut.u_sequencer.next_round, dut.u_sequencer.issue_valid, dut.u_sequencer.element,
               dut.u_sequencer.select_valid, dut.u_sequencer.select_count, dut.u_sequencer.select_cell,
               dut.u_sequencer.window_cell, dut.u_sequencer.window_frames, dut.u_sequencer.staging_full,
               dut.u_sequencer.staging_loading, dut.u_sequencer.loaded_count, dut.u_sequencer.fetch_count,
               dut.u_sequencer.pending_shift, dut.u_sequencer.window_shift, dut.u_sequencer.cell_end,
               dut.u_sequencer.fetch_busy, eb_valid);
    end
    if (trace_checks && dut.u_sequencer.tag_data.check && gate_open) begin
      $display("%0d check ping=%0d cur=%0d last=%0d/%0d mask=%b disp=%0d acc=%0d later=%0d disc=%0d hold=%0d long=%0d fc=%0d st=%0d",
               cycle, dut.u_sequencer.eb_ping, dut.u_sequencer.ping_number, dut.u_sequencer.last_header,
               dut.u_sequencer.last_header_valid, dut.u_sequencer.dropped_mask, dut.u_sequencer.tag_data.dispose,
               dut.u_sequencer.check_accept, dut.u_sequencer.check_later, dut.u_sequencer.check_discard,
               dut.u_sequencer.check_hold, dut.u_sequencer.check_long, dut.u_sequencer.fetch_count,
               dut.u_sequencer.state);
    end
    if (trace_checks && (dut.u_sequencer.ping_start || dut.u_sequencer.ping_drop) && gate_open) begin
      $display("%0d header ping=%0d tx=%0d start=%0d", cycle, dut.u_sequencer.header_ping,
               dut.u_sequencer.header_tx, dut.u_sequencer.ping_start);
    end
    if (rst_n && dut.u_sequencer.ping_start) begin
      $fwrite(dump, "S %0d %0d\n", cycle, dut.u_sequencer.header_tx);
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (cycle > last_activity + 2000 || cycle > max_cycles);
    if (cycle > max_cycles) begin
      $error("no end after %0d cycles", max_cycles);
    end
    $fwrite(dump, "CYCLES %0d\n", cycle);
    $fwrite(dump, "CREDIT %0d\n", credit_waits);
    $fclose(dump);
    $finish;
  end

endmodule
