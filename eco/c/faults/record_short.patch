--- a/rtl/jtb_tape.sv
+++ b/rtl/jtb_tape.sv
@@ -529,7 +529,7 @@
     stamp_delay_2  <= stamp_delay_1;
     merge_latency  <= stamp - ev_patch_stamp;
     write_latency  <= stamp - stamp_delay_2;
-    bypass_latency <= stamp - stamp_delay_1;
+    bypass_latency <= stamp - stamp_delay_1 - 8'd1;
   end
 
   always_ff @(posedge clk) begin
