--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -948,14 +948,36 @@
   // ===========================================================================
   logic [15:0] pixel_beats;
   logic [5:0]  trailer_value;
+  logic        tables_applied;
 
   assign pixel_beats   = trailer_zero ? 16'd0 : {1'b0, words_written, 1'b0};
   assign trailer_value = trailer_cut ? trailer_flags : flags;
   assign desc_write    = header_write || trailer_write;
-  assign desc_data     = header_write ? {1'b0, 6'b0, count, frame_number}
+  assign desc_data     = header_write ? {1'b0, 5'b0, tables_applied, count, frame_number}
                                       : {1'b1, pixel_beats, 8'b0, 2'b0, trailer_value};
 
   // ===========================================================================
+  // Tables applied (header bit 26)
+  // ===========================================================================
+  // Set by a copy of the shadow tables to the active set, and by the host
+  // reset's flush, since a header that carried the bit may have been lost
+  // with the descriptor FIFO; cleared by the header that carries it. A copy
+  // starts a transmitter-0 ping and a header a transmitter-3 ping, and no
+  // header is written while the flush is high, so a set and a clear never
+  // meet in one cycle.
+  logic copy_enable;
+
+  assign copy_enable = geo_copy && shadow_valid;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tables_applied <= 1'b0;
+    end else begin
+      tables_applied <= copy_enable || host_flush || (tables_applied && !header_write);
+    end
+  end
+
+  // ===========================================================================
   // Busy
   // ===========================================================================
   logic quiet;
