--- a/rtl/jtb_regs_core.sv
+++ b/rtl/jtb_regs_core.sv
@@ -225,20 +225,20 @@
   assign depth_clear   = read_busy & (core_read_address == 4'd9);
 
   always_ff @(posedge clk) begin
-    if (core_rst) begin
-      latency_max <= 8'd0;
-    end else if (latency_clear) begin
+    if (latency_clear) begin
       latency_max <= latency_valid_q ? latency_q : 8'd0;
+    end else if (core_rst) begin
+      latency_max <= 8'd0;
     end else if (latency_valid_q & (latency_q > latency_max)) begin
       latency_max <= latency_q;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (core_rst) begin
-      depth_max <= 12'd0;
-    end else if (depth_clear) begin
+    if (depth_clear) begin
       depth_max <= depth_q;
+    end else if (core_rst) begin
+      depth_max <= 12'd0;
     end else if (depth_q > depth_max) begin
       depth_max <= depth_q;
     end
