--- a/rtl/jtb_tape.sv
+++ b/rtl/jtb_tape.sv
@@ -528,7 +528,7 @@
     stamp_delay_1  <= ev_patch_stamp;
     stamp_delay_2  <= stamp_delay_1;
     merge_latency  <= stamp - ev_patch_stamp;
-    write_latency  <= stamp - stamp_delay_2;
+    write_latency  <= stamp - stamp_delay_2 - 8'd1;
     bypass_latency <= stamp - stamp_delay_1;
   end
 
