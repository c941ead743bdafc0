--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -953,7 +953,7 @@
   assign pixel_beats   = trailer_zero ? 16'd0 : {1'b0, words_written, 1'b0};
   assign trailer_value = trailer_cut ? trailer_flags : flags;
   assign desc_write    = header_write || trailer_write;
-  assign desc_data     = header_write ? {1'b0, 5'b0, tables_applied, count, frame_number}
+  assign desc_data     = header_write ? {1'b0, 4'b0, tables_applied, 1'b0, count, frame_number}
                                       : {1'b1, pixel_beats, 8'b0, 2'b0, trailer_value};
 
   // ===========================================================================
