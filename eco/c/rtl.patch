--- a/rtl/jtb_regs_core.sv
+++ b/rtl/jtb_regs_core.sv
@@ -176,8 +176,12 @@
   logic [31:0] stall_count;
   logic [7:0]  latency_max;
   logic [11:0] depth_max;
+  logic        latency_clear;
+  logic        depth_clear;
   logic [31:0] refill_count;
   logic [31:0] spill_count;
+  logic        read_busy;
+  logic [3:0]  core_read_address;
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
@@ -215,9 +219,16 @@
     end
   end
 
+  // A mark restarts from the sample of the cycle in which a read captures it,
+  // so a new maximum arriving in that cycle opens the next interval.
+  assign latency_clear = read_busy & (core_read_address == 4'd8);
+  assign depth_clear   = read_busy & (core_read_address == 4'd9);
+
   always_ff @(posedge clk) begin
     if (core_rst) begin
       latency_max <= 8'd0;
+    end else if (latency_clear) begin
+      latency_max <= latency_valid_q ? latency_q : 8'd0;
     end else if (latency_valid_q & (latency_q > latency_max)) begin
       latency_max <= latency_q;
     end
@@ -226,6 +237,8 @@
   always_ff @(posedge clk) begin
     if (core_rst) begin
       depth_max <= 12'd0;
+    end else if (depth_clear) begin
+      depth_max <= depth_q;
     end else if (depth_q > depth_max) begin
       depth_max <= depth_q;
     end
@@ -236,8 +249,6 @@
   // ==========================================================================
 
   logic        read_start;
-  logic        read_busy;
-  logic [3:0]  core_read_address;
   logic [31:0] status_select;
 
   assign read_start = status_request_sync & ~status_ack & ~read_busy & ~core_rst;
--- a/rtl/jtb_regs_port.sv
+++ b/rtl/jtb_regs_port.sv
@@ -30,7 +30,7 @@
   input  logic        core_in_reset
 );
 
-  localparam logic [31:0] ID_VALUE            = 32'h4A54_4201;
+  localparam logic [31:0] ID_VALUE            = 32'h4A54_4203;
   localparam logic [6:0]  DRAIN_LEVEL_DEFAULT = 7'd64;
   localparam logic [6:0]  DRAIN_LEVEL_MAX     = 7'd120;
   localparam logic [3:0]  CORE_LAST_INDEX     = 4'd11;
