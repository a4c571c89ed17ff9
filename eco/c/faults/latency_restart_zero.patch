--- a/rtl/jtb_regs_core.sv
+++ b/rtl/jtb_regs_core.sv
@@ -228,7 +228,7 @@
     if (core_rst) begin
       latency_max <= 8'd0;
     end else if (latency_clear) begin
-      latency_max <= latency_valid_q ? latency_q : 8'd0;
+      latency_max <= 8'd0;
     end else if (latency_valid_q & (latency_q > latency_max)) begin
       latency_max <= latency_q;
     end
