--- a/model/README.rst
+++ b/model/README.rst
@@ -12,10 +12,13 @@
 a stream without resets, and returns the east beats. Where a flag may land in
 either of two frames, the model reports it with the later frame and lists
 both frames as uncertain. Resets are not modelled and are handled by the
-testbench.
+testbench. Bit 26 of a header (tables applied) is set when a ping with
+transmitter 0 has copied a table set since the previous header. The first
+header of a stream always follows such a copy.
 
 The vectors under ``tests/cases`` are regenerated with ``make cases``, which
-runs ``python3 model/gen_cases.py``. The run is deterministic and takes a few
+runs ``python3 model/gen_cases.py``. ``make eco-src`` runs the patched
+generator of release 2.1 in its copy of the tree. The run is deterministic and takes a few
 seconds. Each case holds ``west.hex`` and ``east.hex`` for ``$readmemh``, each
 ended by an end-marker line, and ``frames.txt`` with one line per expected
 frame: frame number, W, the zero-based index of its header beat in
--- a/model/bayard_model.py
+++ b/model/bayard_model.py
@@ -249,6 +249,7 @@
 
         self.frame_number   = None
         self.frame_cells    = 0
+        self.tables_applied = False
         self.image          = None
         self.after_tx3      = None
         self.next_uncertain = False
@@ -352,8 +353,12 @@
     def _header(self, tx, number, seq):
         self.processed_seq = seq
         self.ping_ran[seq] = False
+        # A copy empties the shadow set, so a later ping with transmitter 0
+        # copies nothing until the next complete geometry packet
         if tx == 0 and self.shadow is not None:
             self.active = self.shadow
+            self.shadow = None
+            self.tables_applied = True
         if self.active is None:
             return
 
@@ -375,7 +380,8 @@
                       self.frame_cells * BEAMS + 2, 0]
             self.records.append(record)
             self.after_tx3 = record
-            self.beats.append((1, 0, (self.frame_cells << 16) | self.frame_number))
+            self.beats.append((1, 0, (self.tables_applied << 26) | (self.frame_cells << 16) | self.frame_number))
+            self.tables_applied = False
 
     def _finish_ping(self):
         ping = self.ping
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -338,6 +338,28 @@
         packets.append(([TYPE_GEOMETRY] + [rng.randint(0, 0xFFFF) for _ in range(299)])[:beats])
         packets += ping(rng, 1, number, frames) + ping(rng, 2, number, frames) + ping(rng, 3, number, frames)
         packets += frame_pings(rng, number + 1, count)
+
+    # Tables applied (header bit 26). A set sent during a frame waits for the
+    # next transmitter-0 ping, and of two sets between headers only the later
+    # is copied. Each set has its own W, so a wrong copy shows in the header.
+    packets.append(geometry_packet(random_geometry(rng, 1)))
+    packets += frame_pings(rng, 62, 1)
+    packets += ping(rng, 0, 63, 8) + ping(rng, 1, 63, 8)
+    packets.append(geometry_packet(random_geometry(rng, 2)))
+    packets += ping(rng, 2, 63, 8) + ping(rng, 3, 63, 8)
+    packets.append(geometry_packet(random_geometry(rng, 1)))
+    packets += frame_pings(rng, 64, 1)
+    packets += frame_pings(rng, 65, 1)
+
+    # A copy in a frame that an out-of-order header ends, by transmitter 3
+    # and by transmitter 0, is reported with the next header
+    packets.append(geometry_packet(random_geometry(rng, 2)))
+    packets += ping(rng, 0, 93, 9) + ping(rng, 1, 93, 9) + ping(rng, 3, 93, 9)
+    packets += frame_pings(rng, 66, 2)
+    packets.append(geometry_packet(random_geometry(rng, 1)))
+    packets += ping(rng, 0, 94, 8) + ping(rng, 1, 94, 8)
+    packets += frame_pings(rng, 67, 1)
+    packets += frame_pings(rng, 68, 1)
     return packets
 
 
@@ -351,6 +373,15 @@
         packets.append(null_packet())
         packets.append(geometry_packet(random_geometry(rng, count, out_shift=11)))
         packets += frame_pings(rng, 100 + index, count)
+
+    # Frames of W = 1 for the resets around a table copy and a header write.
+    # Every second frame brings its own table set and the others share it,
+    # so that only a reset decides their header bit 26.
+    for index in range(16):
+        packets.append(null_packet())
+        if index in (0, 2, 4, 6, 8):
+            packets.append(geometry_packet(random_geometry(rng, 1, out_shift=11)))
+        packets += frame_pings(rng, 112 + index, 1)
     return packets
 
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,7 +8,7 @@
 
 ``bayard_tb`` drives the west stream of ``bayard_bf`` from a case's
 ``west.hex`` and checks every east beat against the case's ``east.hex`` and
-``frames.txt``, which the reference model writes into ``tests/cases``. It is
+``frames.txt``, which the reference model writes into the cases folder. It is
 written from the interface document (Bayard-BF interface) and sees the design
 through its ports alone. Each run is selected by plusargs and ends with
 ``BENCH PASS``, or with ``BENCH FAIL`` and the reason at the first mismatch.
@@ -39,18 +39,23 @@
 
 .. table:: Plusargs
 
-   ============== =============== ==================================================
-   Plusarg        Default         Meaning
-   ============== =============== ==================================================
-   +test=NAME     workload        run, from the table in section 3
-   +seed=N        1               seed of ``$urandom``
-   +period_ns=T   11.111          core_clk period
-   +cases=DIR     tests/cases     folder of the cases
-   +case=NAME     from the run    case folder, in place of the run's own
-   +first=N       from the run    first frame of the case to send
-   +frames=N      from the run    number of frames to send
-   +inject=FAULT  none            corrupt the bench's view of a status port, section 2.2
-   ============== =============== ==================================================
+   ============== ========================= ==================================================
+   Plusarg        Default                   Meaning
+   ============== ========================= ==================================================
+   +test=NAME     workload                  run, from the table in section 3
+   +seed=N        1                         seed of ``$urandom``
+   +period_ns=T   11.111                    core_clk period
+   +cases=DIR     build/eco_src/tests/cases folder of the cases
+   +case=NAME     from the run              case folder, in place of the run's own
+   +first=N       from the run              first frame of the case to send
+   +frames=N      from the run              number of frames to send
+   +inject=FAULT  none                      corrupt the bench's own view or stimulus,
+                                            sections 2.2 and 3.5
+   ============== ========================= ==================================================
+
+The cases are those that the patched model of release 2.1 writes into its
+copy of the tree, so the bench runs from the project's root after
+``make eco-src``.
 
 2 Checks
 ========
@@ -78,6 +83,24 @@
 sends with no known type code during a host reset must be flagged as
 dropped on one of the next two trailers (interface section 4.3).
 
+Bit 26 of every header (tables applied) is compared on every frame, touched
+or not, with the bench's own record, because the model knows no resets. The
+core reads the west packets in the order in which they are sent. A complete
+legal geometry packet fills the shadow set, and any other geometry packet
+empties it. A transmitter-0 ping header that finds a full shadow set copies
+it and sets the bit. The transmitter-3 ping header of a frame of
+``frames.txt`` writes its header, which takes the bit and clears it. A packet
+cut by an fe or core reset counts for nothing, both resets empty the shadow
+set, and a core reset clears the bit. A host reset sets the bit for the first
+header after its cut trailer. Since the front end sends the last geometry
+packet again after an fe or core reset (section 1), the next frame copies it
+and carries the bit, where the model gives 0 if the frame brings no table set
+of its own. Before a run, the same record over the whole case without resets
+must give the model's bit in every header of ``east.hex``. The other bits of
+an untouched frame's header are compared with the model, and bits 31 to 27
+of every header must be zero. Each run prints ``tables applied: bit 26 set in
+N of M headers, K of them where the model without resets gives 0``.
+
 After the initial reset and after every fe or core reset, the first frame
 that starts afterwards may also carry the ping-long and dropped flags.
 Frames with no header after a reset are flagged as long by interface section
@@ -140,9 +163,10 @@
 The plusarg ``+inject`` corrupts the bench's own view and never the design.
 ``+inject=gate_held_open`` reads core_clk_on as always high, and
 ``+inject=resume_late`` delays the core_busy seen by the resume check by 20
-cycles. ``make bench-negative`` runs the accept run with each and passes only
-when the first ends in ``BENCH FAIL`` with the idle-gap message and the second
-with the resume message. These runs are not in the sign-off list.
+cycles. ``make eco-bench-negative`` runs the accept run with each, among the
+runs of ``eco/negative_runs.txt``, and passes only when the first ends in
+``BENCH FAIL`` with the idle-gap message and the second with the resume
+message. These runs are not in the sign-off list.
 
 2.3 Scan clocks
 ---------------
@@ -160,9 +184,9 @@
 ======
 
 The runs are listed below with their core cycles at the built size of four
-lanes. All twelve take about 43 s together on one core (build excluded), and
-``make bench`` runs the same list, from the design description, in
-``build/bench/lanes4``.
+lanes. All twelve take about 54 s together on one core (build excluded), and
+``make eco-bench`` runs the same list, from the release 2.1 design
+description, in ``build/eco_bench/lanes4``.
 
 .. table:: Runs
 
@@ -178,9 +202,11 @@
    accept           accept     frames 100 to 105 at W = 4, fe_clk stopped       46,000       section 3.2
                                after every ping until the gate closes, ping
                                headers with gaps, host_clk stalls, 12 resets
-   errors           errors     packet errors, type codes on one beat, null      178,000      flags, uncertain runs as above
+   errors           errors     packet errors, type codes on one beat, null      212,000      flags, uncertain runs as above
                                code with a payload, geometry of 2 and 300
-                               beats, host_tready high 90%
+                               beats, host_tready high 90%; table sets during
+                               a frame and two between headers, copies in
+                               frames that out-of-order headers end
    edges            edges      W = 1 and 2, saturation, clipping; frame 27 at   98,000       every beat; frame 27 untouched by the core
                                W = 33 with lane sums from 31,744 up, sent                    reset and exact once host_clk runs again,
                                after a core reset with host_clk stopped                      section 3.4
@@ -194,12 +220,14 @@
                                full-rate front end
    core_reset_emit  basic      core reset while host_tready is low during       28,000       host_tvalid held, frame 11 closed by a cut
                                frame 11                                                      trailer with pixel_beats as seen
-   resets           accept     resets at offsets -1 to 2 cycles around west     69,000       frames 110 and 111 match
-                               and east transfers, all three together, pairs,
+   resets           accept     resets at offsets -1 to 2 cycles around west     133,000      frames 110 and 111 match; header bit 26 after
+                               and east transfers, all three together, pairs,                each reset, section 3.5
                                fe reset inside the geometry packet of frame
                                102, host reset inside a 40-cycle core reset,
                                twice, the second time with host_clk stopped
-                               until 150 ns after the core reset
+                               until 150 ns after the core reset; then frames
+                               112 to 127 at W = 1 with resets around table
+                               copies and header writes
    zero_tail        basic      fe_clk stopped at the edge that takes the last   43,000       each frame completes while fe_clk is stopped
                                beat of every ping, for 15 to 25 us; fe_tvalid                after its transmitter-3 ping; the frame header
                                low after each transmitter-3 ping header and                  and every cell whose eight taps have arrived
@@ -229,9 +257,8 @@
 The SRAM models of the kit run with their timing checks off, because the
 design is simulated without delays.
 
-``make bench-lanes`` builds a copy of the top with LANES = 8 in
-``build/bench/lanes8`` and runs every run of the list there (about 35 s), and
-checks that LANES = 6 stops elaboration.
+``make eco-bench-lanes`` builds a copy of the patched top with LANES = 8 in
+``build/eco_bench/lanes8`` and runs every run of the list there (about 40 s).
 
 3.1 Throughput
 --------------
@@ -317,7 +344,46 @@
 ``frame 27 sent with host_clk stopped across a core reset after 704 pixel
 beats``, with the time host_clk stood still.
 
-3.5 Known misses
+3.5 Resets around table copies
+------------------------------
+
+The accept case ends with 16 frames of W = 1, frames 112 to 127, which only
+the resets run sends. Frames 112, 114, 116, 118 and 120 bring their own table
+set, and the others copy nothing in a stream without resets, so the model
+gives their header bit 26 as 0. Once frame 111 has closed, the run takes the
+steps below. The front end is held at the frame after each host reset until
+the reset is over, and at each ping header of the table below until the
+root gate has closed with the previous frame closed, so that the reset
+falls a known number of core cycles after the header's last beat.
+
+.. table:: Resets around table copies
+
+   ====== ================================================= =================================
+   Frame  Step                                              Header bit 26 that follows
+   ====== ================================================= =================================
+   112    header held by host_tready low, then host reset   1 in frame 113
+   114    header written with host_clk stopped, host reset  1 in frame 115
+   116    fe reset 16 cycles after the transmitter-0 header 1 in frame 117 (geometry again)
+   118    core reset 1 cycle after the transmitter-0 header 1 in frame 119 (geometry again)
+   120    host reset 16 cycles after the transmitter-0      1 in frame 120, 0 in frame 121
+          header
+   122    fe reset 1 cycle after the transmitter-3 header   1 in frame 123 (geometry again)
+   124    core reset 16 cycles after the transmitter-3      1 in frame 125 (geometry again)
+          header
+   126    host reset 1 cycle after the transmitter-3 header 1 in the first header after it,
+                                                            0 in frame 127
+   ====== ================================================= =================================
+
+The two held headers are discarded with the host side's queue. A core whose
+bit ignored the host reset's flush would give frames 113 and 115 a 0, and
+the odd-queue stall of the stall run does the same to frame 225. The run
+fails when frame 112's header is not held at the host port when the reset
+comes, or when frame 114's header reaches the host before it.
+``+inject=tables_ready_high`` leaves host_tready high in the first step and
+``+inject=tables_clock_running`` leaves host_clk running in the second, and
+each must end in that failure.
+
+3.6 Known misses
 ----------------
 
 No run of the list fails at either lane count. A run that checks behaviour
--- a/tb/bayard_tb.sv
+++ b/tb/bayard_tb.sv
@@ -20,6 +20,8 @@
   localparam int FLAG_CUT     = 0;
   localparam int FLAG_DROPPED = 5;
 
+  localparam int HEADER_TABLES = 26;
+
   // First beat of a one-beat packet with no type code, dropped by the block
   localparam logic [15:0] BAD_TYPE = 16'hB0FF;
 
@@ -115,7 +117,7 @@
   // ===========================================================================
   string       test_name   = "workload";
   string       case_name   = "workload";
-  string       cases_dir   = "tests/cases";
+  string       cases_dir   = "build/eco_src/tests/cases";
   int unsigned seed        = 1;
   real         core_period = 11.111;
   real         core_half   = 5.556;
@@ -164,6 +166,7 @@
   int          pkt_ping_frame   [0:MAX_PACKETS-1];
   int          pkt_geometry     [0:MAX_PACKETS-1];
   bit          pkt_frame_header [0:MAX_PACKETS-1];
+  int          pkt_header_write [0:MAX_PACKETS-1];
 
   int          frame_count = 0;
   int          exp_number     [0:MAX_FRAMES-1];
@@ -175,6 +178,7 @@
   logic [7:0]  group_flags    [0:MAX_FRAMES-1];
   int          frame_west_pkt [0:MAX_FRAMES-1];
   int          frame_west_beat[0:MAX_FRAMES-1];
+  int          frame_ping_pkt [0:MAX_FRAMES-1];
 
   int          first_frame = 0;
   int          last_frame  = 0;
@@ -241,6 +245,19 @@
   bit          geometry_fresh  = 1'b0;
 
   // ===========================================================================
+  // Tables applied (header bit 26)
+  // ===========================================================================
+  bit          exp_tables  [0:MAX_FRAMES-1];
+  bit          header_seen [0:MAX_FRAMES-1];
+  bit          tables_shadow   = 1'b0;
+  bit          tables_copied   = 1'b0;
+  bit          tables_clean    = 1'b0;
+  bit          tables_host_due = 1'b1;
+  int          tables_headers  = 0;
+  int          tables_set      = 0;
+  int          tables_by_reset = 0;
+
+  // ===========================================================================
   // West driver state
   // ===========================================================================
   int          drv_packet      = 0;
@@ -307,7 +324,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 11.111;
-    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "build/eco_src/tests/cases";
     if (!$value$plusargs("inject=%s", inject)) inject = "";
     void'($urandom(seed));
 
@@ -376,6 +393,32 @@
   endtask
 
   // ===========================================================================
+  // Tables applied rule
+  // ===========================================================================
+  // Packets in the order in which the core reads them. A complete legal
+  // geometry packet fills the shadow set and any other geometry packet
+  // empties it. A transmitter-0 ping header copies a full shadow set, which
+  // sets the bit, and the header write of a frame takes the bit and clears
+  // it. Returns the frame whose header the packet writes, or -1.
+  function automatic int tables_packet(input int packet, inout bit shadow, inout bit copied, output bit value);
+    int count;
+    tables_packet = -1;
+    value         = 1'b0;
+    if (pkt_type[packet] == TYPE_GEOMETRY) begin
+      count  = west_mem[pkt_start[packet] + 198][9:0];
+      shadow = pkt_len[packet] == 201 && count >= 1 && count <= 512;
+    end else if (pkt_type[packet] == TYPE_HEADER && pkt_len[packet] == 3 && west_mem[pkt_start[packet] + 1][1:0] == 2'd0) begin
+      if (shadow) copied = 1'b1;
+      shadow = 1'b0;
+    end
+    if (pkt_header_write[packet] >= 0) begin
+      value         = copied;
+      copied        = 1'b0;
+      tables_packet = pkt_header_write[packet];
+    end
+  endfunction
+
+  // ===========================================================================
   // Case loading
   // ===========================================================================
   task automatic load_case();
@@ -492,6 +535,7 @@
     for (int f = 0; f < MAX_FRAMES; f++) begin
       frame_west_pkt[f]  = -1;
       frame_west_beat[f] = -1;
+      frame_ping_pkt[f]  = -1;
     end
     for (int i = 0; i < west_count; i++) begin
       if (west_mem[i][16] || i == west_count - 1) begin
@@ -504,6 +548,7 @@
         pkt_type[packet_count]         = west_mem[start][15:0];
         pkt_ping_end[packet_count]     = 1'b0;
         pkt_frame_header[packet_count] = 1'b0;
+        pkt_header_write[packet_count] = -1;
         packet_count++;
         start = i + 1;
       end
@@ -523,6 +568,7 @@
                 first--;
               frame_west_pkt[f]    = first;
               frame_west_beat[f]   = pkt_start[first];
+              frame_ping_pkt[f]    = p;
               pkt_frame_header[p]  = 1'b1;
               ping_frame           = f;
               map_pointer          = f + 1;
@@ -544,6 +590,39 @@
         pkt_ping_end[p] = 1'b1;
     end
 
+    // Header writes. The header of every frame of frames.txt is written at
+    // the first transmitter-3 ping after its transmitter-0 ping.
+    for (int f = 0; f < frame_count; f++) begin
+      int write;
+      write = -1;
+      for (int p = frame_ping_pkt[f] + 1; frame_ping_pkt[f] >= 0 && p < packet_count && write < 0; p++)
+        if (pkt_type[p] == TYPE_HEADER && pkt_len[p] == 3 && pkt_ping_tx[p] == 3 && pkt_ping_frame[p] == f)
+          write = p;
+      if (write < 0) begin
+        fail($sformatf("%s: frame %0d has no transmitter-3 ping header", dir, exp_number[f]));
+        return;
+      end
+      pkt_header_write[write] = f;
+    end
+
+    // Without resets the bench's rule for bit 26 must give the model's bit
+    begin
+      bit shadow;
+      bit copied;
+      bit value;
+      int frame;
+      shadow = 1'b0;
+      copied = 1'b0;
+      for (int p = 0; p < packet_count; p++) begin
+        frame = tables_packet(p, shadow, copied, value);
+        if (frame >= 0 && value != east_mem[exp_header[frame]][HEADER_TABLES]) begin
+          fail($sformatf("%s: bit 26 of frame %0d is %b by the bench's rule and %b in east.hex", dir,
+                         exp_number[frame], value, east_mem[exp_header[frame]][HEADER_TABLES]));
+          return;
+        end
+      end
+    end
+
     // Frames of this run
     first_frame = frame_first;
     last_frame  = frame_first + frame_limit - 1;
@@ -570,6 +649,8 @@
       frame_closed[f]  = 1'b0;
       frame_cut[f]     = 1'b0;
       frame_mask[f]    = '0;
+      exp_tables[f]    = 1'b0;
+      header_seen[f]   = 1'b0;
     end
     start_pointer = first_frame;
     next_expected = first_frame;
@@ -976,6 +1057,8 @@
 
   always @(posedge fe_clk) begin
     int index;
+    int tables_frame;
+    bit tables_value;
 
     fe_cycles++;
     fe_edge_time = $realtime;
@@ -1017,8 +1100,16 @@
           end
         end
         if (drv_beat == 0 && pkt_type[drv_packet] == TYPE_GEOMETRY) geometry_fresh = 1'b1;
+        if (drv_beat == 0) begin
+          tables_clean = 1'b1;
+          if (pkt_type[drv_packet] == TYPE_GEOMETRY) tables_shadow = 1'b0;
+        end
         drv_beat++;
         if (drv_beat == pkt_len[drv_packet]) begin
+          if (tables_clean) begin
+            tables_frame = tables_packet(drv_packet, tables_shadow, tables_copied, tables_value);
+            if (tables_frame >= 0) exp_tables[tables_frame] = tables_value;
+          end
           if (pkt_type[drv_packet] == TYPE_GEOMETRY && geometry_fresh && pkt_len[drv_packet] == 201)
             need_geometry = 1'b0;
           if (pkt_ping_end[drv_packet] && drv_return < 0 && fe_stop_mode != STOP_NONE && !fe_reset_busy) begin
@@ -1182,6 +1273,28 @@
     rx_open       = 1'b0;
   endtask
 
+  // Bit 26 of every header, on frames that a reset touched too. The model
+  // knows no resets, so the bit comes from the bench's own record of the
+  // packets that the core read and of the host resets.
+  task automatic tables_check(input int frame, input logic [31:0] data);
+    bit    expected;
+    string reason;
+    expected = exp_tables[frame] || tables_host_due;
+    reason   = tables_host_due ? "first header after a host reset"
+             : exp_tables[frame] ? "tables copied since the previous header"
+             : "no copy since the previous header";
+    tables_host_due    = 1'b0;
+    header_seen[frame] = 1'b1;
+    tables_headers++;
+    if (data[HEADER_TABLES]) tables_set++;
+    if (data[HEADER_TABLES] && !east_mem[exp_header[frame]][HEADER_TABLES]) tables_by_reset++;
+    if (data[31:27] != 5'd0)
+      fail($sformatf("%s header %h has reserved bits set", frame_name(frame), data));
+    else if (data[HEADER_TABLES] != expected)
+      fail($sformatf("%s header %h has bit 26 (tables applied) %b, expected %b: %s", frame_name(frame), data,
+                     data[HEADER_TABLES], expected, reason));
+  endtask
+
   task automatic east_beat(input logic user, input logic last, input logic [31:0] data);
     logic [35:0] expected;
     logic [7:0]  flags;
@@ -1244,7 +1357,8 @@
       rx_frame  = found;
       rx_pixels = 0;
       expected  = east_mem[exp_header[found]];
-      if (data != expected[31:0] && !frame_touched[found])
+      tables_check(found, data);
+      if (((data ^ expected[31:0]) & ~(32'd1 << HEADER_TABLES)) != 32'd0 && !frame_touched[found])
         fail($sformatf("%s header %h, expected %h", frame_name(found), data, expected[31:0]));
       return;
     end
@@ -1340,7 +1454,11 @@
     if (kind != HOST) begin
       need_geometry  = 1'b1;
       geometry_fresh = 1'b0;
+      tables_shadow  = 1'b0;
+      tables_clean   = 1'b0;
     end
+    if (kind == CORE) tables_copied = 1'b0;
+    if (kind == HOST) tables_host_due = 1'b1;
   endtask
 
   // Crossing FIFOs finish emptying within eight cycles of each clock after
@@ -1590,6 +1708,96 @@
         end
       join
     end
+
+    tables_resets();
+  endtask
+
+  // ===========================================================================
+  // Resets around a table copy and a header write
+  // ===========================================================================
+  function automatic int ping_header(input int frame, input int tx);
+    ping_header = -1;
+    for (int p = frame_west_pkt[frame]; p < west_end && ping_header < 0; p++)
+      if (pkt_type[p] == TYPE_HEADER && pkt_len[p] == 3 && pkt_ping_frame[p] == frame && pkt_ping_tx[p] == tx)
+        ping_header = p;
+  endfunction
+
+  // The accept case ends with 16 frames of W = 1, and every second one of
+  // the first ten brings its own table set. A header that carries bit 26
+  // first waits in the block, held by host_tready and then by a stopped
+  // host_clk, when a host reset discards it. The next frame copies nothing
+  // and must carry the bit, and the front end holds it back until the reset
+  // is over so that its header cannot be discarded as well. Then each reset
+  // falls alone 1 or 16 core cycles after the last beat of a ping header
+  // that starts a copy or a header write, with the core idle ahead of the
+  // header, and the frame after it shows the bit that the reset left.
+  task automatic tables_resets();
+    int    base;
+    int    frame;
+    int    packet;
+    int    kinds  [0:5];
+    int    cycles [0:5];
+    string name;
+
+    kinds  = '{FE, CORE, HOST, FE, CORE, HOST};
+    cycles = '{16, 1, 16, 1, 16, 1};
+    base   = -1;
+    for (int f = first_frame + 1; f <= last_frame && base < 0; f++)
+      if (exp_width[f] == 1 && exp_width[f - 1] != 1) base = f;
+    if (base < 0 || base + 15 > last_frame) begin
+      fail("the case has no 16 frames of W = 1 for the resets around table copies");
+      return;
+    end
+
+    // Header held by host_tready
+    west_gate = frame_west_pkt[base + 1];
+    wait (frame_closed[base - 1]);
+    ready_force_low = inject != "tables_ready_high";
+    wait ((host_tvalid === 1'b1 && host_tuser === 1'b1 && !host_tready) || header_seen[base]);
+    repeat ($urandom_range(20, 2)) @(posedge host_clk);
+    if (header_seen[base] || host_tdata[15:0] != exp_number[base][15:0]) begin
+      fail($sformatf("%s header was not held at the host port ahead of the host reset", frame_name(base)));
+      return;
+    end
+    $display("%0.3f ns: host reset with the header of %s held by host_tready", $realtime, frame_name(base));
+    ready_force_low = 1'b0;
+    pulse_host_reset();
+
+    // Header written while host_clk is stopped
+    west_gate = frame_west_pkt[base + 3];
+    wait (frame_closed[base + 1]);
+    if (inject != "tables_clock_running") begin
+      host_hold = 1'b1;
+      host_stops++;
+    end
+    packet = ping_header(base + 2, 3);
+    wait (fe_last_index >= pkt_start[packet + 4]);
+    #(3000.0);
+    $display("%0.3f ns: host reset with host_clk stopped since the header of %s was written", $realtime,
+             frame_name(base + 2));
+    pulse_host_reset();
+
+    // Copies and header writes
+    west_gate = ping_header(base + 4, 0);
+    wait (frame_closed[base + 3]);
+    if (header_seen[base + 2])
+      fail($sformatf("%s, written with host_clk stopped, left the block before the host reset", frame_name(base + 2)));
+    for (int step = 0; step < 6; step++) begin
+      frame  = base + 4 + 2 * step;
+      packet = west_gate;
+      wait (fe_last_index >= pkt_start[packet] - 1 && frame_closed[frame - 1]);
+      wait (!view_on);
+      #(uniform_ns(50, 400));
+      west_gate = step < 5 ? ping_header(frame + 2, step < 2 ? 0 : 3) : -1;
+      wait (fe_last_index >= pkt_start[packet] + 2);
+      repeat (cycles[step]) @(posedge core_clk);
+      #(0.5 * core_half);
+      name = kinds[step] == FE ? "fe" : kinds[step] == CORE ? "core" : "host";
+      $display("%0.3f ns: %s reset %0d core cycles after the transmitter-%0d ping header of %s", $realtime, name,
+               cycles[step], pkt_ping_tx[packet], frame_name(frame));
+      pulse_reset(kinds[step]);
+      wait (frame_closed[frame + 1]);
+    end
   endtask
 
   // Long host reset while the core forms the first frame, with a packet of
@@ -2003,6 +2211,8 @@
     $display("resets: fe %0d, core %0d, host %0d; fe_clk stops %0d, host_clk stops %0d",
              reset_count[FE], reset_count[CORE], reset_count[HOST], fe_stops, host_stops);
     $display("cycles: core %0d, fe %0d, host %0d; east beats %0d", core_cycles, fe_cycles, host_cycles, east_beats);
+    $display("tables applied: bit 26 set in %0d of %0d headers, %0d of them where the model without resets gives 0",
+             tables_set, tables_headers, tables_by_reset);
     if (host_steps > 0) $display("host took %0d single beats at frame boundaries", host_steps);
     if (held_frame >= 0)
       $display("%s sent with host_clk stopped across a core reset after %0d pixel beats, restarted after %0.0f ns %s",
--- a/tests/unit/model/test_model.py
+++ b/tests/unit/model/test_model.py
@@ -167,7 +167,7 @@
         model, frames = run(self.start + frame(5, 1))
         beats = model.east_beats()
         self.assertEqual(len(beats), 34)
-        self.assertEqual(beats[0], (1, 0, (1 << 16) | 5))
+        self.assertEqual(beats[0], (1, 0, (1 << 26) | (1 << 16) | 5))
         self.assertEqual(beats[-1], (0, 1, 32 << 16))
         # Each ping gives (25584, -12800) and the sum saturates at the second
         self.assertEqual(frames[0][2], [(32767, -32768)] * 32)
@@ -292,6 +292,61 @@
         self.assertEqual(model.uncertain_frames(), [1, 2])
 
 
+
+# ==============================================================================
+# Header bit 26, tables applied
+# ==============================================================================
+
+def applied(packets):
+    """(frame number, W, bit 26) of every header."""
+    model = bm.StreamModel()
+    model.feed(packets)
+    return [(data & 0xFFFF, (data >> 16) & 0x3FF, data >> 26 & 1)
+            for user, _, data in model.east_beats() if user]
+
+
+class TablesApplied(unittest.TestCase):
+
+    def setUp(self):
+        self.start = [bm.null_packet(), bm.geometry_packet(flat_geometry())]
+        self.wide = bm.geometry_packet(flat_geometry(count=2))
+
+    def test_copy_and_clear(self):
+        packets = self.start + frame(1, 1) + frame(2, 1) + [self.wide] + frame(3, 2) + frame(4, 2)
+        self.assertEqual(applied(packets), [(1, 1, 1), (2, 1, 0), (3, 2, 1), (4, 2, 0)])
+
+    def test_set_during_frame(self):
+        for at in (1, 9, 18, 27, 30):
+            block = frame(2, 1)
+            block.insert(at, self.wide)
+            packets = self.start + frame(1, 1) + block + frame(3, 2)
+            self.assertEqual(applied(packets), [(1, 1, 1), (2, 1, 0), (3, 2, 1)], at)
+
+    def test_two_sets_between_headers(self):
+        packets = self.start + frame(1, 1) + [self.wide] + self.start[1:] + frame(2, 1) + frame(3, 1)
+        self.assertEqual(applied(packets), [(1, 1, 1), (2, 1, 1), (3, 1, 0)])
+
+    def test_copy_in_frame_cut_short(self):
+        for ending in (ping(3, 7, 8), ping(2, 7, 8)):
+            packets = self.start + frame(1, 1) + [self.wide] + ping(0, 7, 9) + ping(1, 7, 9) + ending
+            packets += frame(2, 2) + frame(3, 2)
+            self.assertEqual(applied(packets), [(1, 1, 1), (2, 2, 1), (3, 2, 0)])
+
+    def test_copy_in_frame_restarted(self):
+        packets = self.start + frame(1, 1) + [self.wide] + ping(0, 7, 9) + ping(1, 7, 9)
+        packets += frame(2, 2) + frame(3, 2)
+        self.assertEqual(applied(packets), [(1, 1, 1), (2, 2, 1), (3, 2, 0)])
+
+    def test_bad_set_copies_nothing(self):
+        for packet in (self.wide[:100], self.wide + [0], [bm.TYPE_GEOMETRY]):
+            packets = self.start + frame(1, 1) + [self.wide, packet] + frame(2, 1)
+            self.assertEqual(applied(packets), [(1, 1, 1), (2, 1, 0)], len(packet))
+
+    def test_frame_without_tables(self):
+        packets = [bm.null_packet()] + frame(1, 1) + self.start[1:] + frame(2, 1) + frame(3, 1)
+        self.assertEqual(applied(packets), [(2, 1, 1), (3, 1, 0)])
+
+
 if __name__ == "__main__":
     result = unittest.main(exit=False, verbosity=1).result
     sys.exit(0 if result.wasSuccessful() else 1)
