--- a/rtl/jtb_regs_core.sv
+++ b/rtl/jtb_regs_core.sv
@@ -238,7 +238,7 @@
     if (core_rst) begin
       depth_max <= 12'd0;
     end else if (depth_clear) begin
-      depth_max <= depth_q;
+      depth_max <= 12'd0;
     end else if (depth_q > depth_max) begin
       depth_max <= depth_q;
     end
