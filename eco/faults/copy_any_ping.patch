--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -967,7 +967,7 @@
   // meet in one cycle.
   logic copy_enable;
 
-  assign copy_enable = geo_copy && shadow_valid;
+  assign copy_enable = geo_copy;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
