--- a/rtl/jtb_regs_core.sv
+++ b/rtl/jtb_regs_core.sv
@@ -221,8 +221,10 @@
 
   // A mark restarts from the sample of the cycle in which a read captures it,
   // so a new maximum arriving in that cycle opens the next interval.
-  assign latency_clear = read_busy & (core_read_address == 4'd8);
-  assign depth_clear   = read_busy & (core_read_address == 4'd9);
+  always_ff @(posedge clk) begin
+    latency_clear <= read_busy & (core_read_address == 4'd8);
+    depth_clear   <= read_busy & (core_read_address == 4'd9);
+  end
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
