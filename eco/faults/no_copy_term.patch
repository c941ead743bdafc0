--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -973,7 +973,7 @@
     if (!rst_n) begin
       tables_applied <= 1'b0;
     end else begin
-      tables_applied <= copy_enable || host_flush || (tables_applied && !header_write);
+      tables_applied <= host_flush || (tables_applied && !header_write);
     end
   end
 
