--- a/rtl/jtb_regs_core.sv
+++ b/rtl/jtb_regs_core.sv
@@ -292,7 +292,7 @@
   always_ff @(posedge clk) begin
     if (core_rst) begin
       read_busy  <= 1'b0;
-      status_ack <= status_ack & status_request_sync;
+      status_ack <= (status_ack | read_busy) & status_request_sync;
     end else begin
       read_busy <= read_start;
 
