diff -ruN a/rtl/driggs_tsc.sv b/rtl/driggs_tsc.sv
--- a/rtl/driggs_tsc.sv
+++ b/rtl/driggs_tsc.sv
@@ -53,17 +53,21 @@
 
   // RESETS
   // The APB bridge also samples the core's synchronized reset, through its
-  // own two-flop synchronizer.
+  // own two-flop synchronizer. The partitions and the telemetry logger, which
+  // drive the SRAMs, take the copy that asserts on a rising edge, so that no
+  // SRAM input changes between edges when the core reset asserts.
   /* verilator lint_off SYNCASYNCNET */
   logic core_reset_n;
   /* verilator lint_on SYNCASYNCNET */
+  logic core_edge_reset_n;
   logic apb_reset_n;
 
-  reset_sync u_core_reset (
+  reset_sync_edge u_core_reset (
     .clk        (core_clk),
     .rst_n      (core_rst_n),
     .test_mode  (test_mode),
-    .rst_sync_n (core_reset_n)
+    .rst_sync_n (core_reset_n),
+    .rst_edge_n (core_edge_reset_n)
   );
 
   reset_sync u_apb_reset (
@@ -373,7 +377,7 @@
   // TELEMETRY LOGGER
   telemetry_logger u_telemetry_logger (
     .clk            (core_clk),
-    .rst_n          (core_reset_n),
+    .rst_n          (core_edge_reset_n),
     .scan_en        (scan_en),
     .dump           (dump),
     .log_write      (log_write),
@@ -442,7 +446,7 @@
 
   lane_pair u_pair0 (
     .core_clk   (core_clk),
-    .core_rst_n (core_reset_n),
+    .core_rst_n (core_edge_reset_n),
     .pair_index (2'd0),
     .raw_lane0  (raw_lanes[11:0]),
     .raw_lane1  (raw_lanes[23:12]),
@@ -477,7 +481,7 @@
 
   lane_pair u_pair1 (
     .core_clk   (core_clk),
-    .core_rst_n (core_reset_n),
+    .core_rst_n (core_edge_reset_n),
     .pair_index (2'd1),
     .raw_lane0  (raw_lanes[35:24]),
     .raw_lane1  (raw_lanes[47:36]),
@@ -512,7 +516,7 @@
 
   lane_pair u_pair2 (
     .core_clk   (core_clk),
-    .core_rst_n (core_reset_n),
+    .core_rst_n (core_edge_reset_n),
     .pair_index (2'd2),
     .raw_lane0  (raw_lanes[59:48]),
     .raw_lane1  (raw_lanes[71:60]),
@@ -547,7 +551,7 @@
 
   lane_pair u_pair3 (
     .core_clk   (core_clk),
-    .core_rst_n (core_reset_n),
+    .core_rst_n (core_edge_reset_n),
     .pair_index (2'd3),
     .raw_lane0  (raw_lanes[83:72]),
     .raw_lane1  (raw_lanes[95:84]),
diff -ruN a/rtl/reset_sync_edge.sv b/rtl/reset_sync_edge.sv
--- a/rtl/reset_sync_edge.sv
+++ b/rtl/reset_sync_edge.sv
@@ -0,0 +1,38 @@
+// Core reset synchronizer: asynchronous assert and synchronous release, as
+// reset_sync, plus a copy of the reset that asserts and releases on a rising
+// clock edge, for the logic that drives the SRAMs.
+module reset_sync_edge (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic test_mode,
+  output logic rst_sync_n,
+  output logic rst_edge_n
+);
+
+  logic stage1;
+  logic stage2;
+  logic edge_stage;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage1 <= 1'b0;
+      stage2 <= 1'b0;
+    end else begin
+      stage1 <= 1'b1;
+      stage2 <= stage1;
+    end
+  end
+
+  // No asynchronous clear: edge_stage follows stage2 one edge later. The
+  // copy releases with stage2, and edge_stage holds it high until the first
+  // rising edge after stage2 clears. Only stage2 reads stage1, as a
+  // synchronizer needs.
+  always_ff @(posedge clk) begin
+    edge_stage <= stage2;
+  end
+
+  // scan bypass: the pin drives both reset trees directly
+  assign rst_sync_n = test_mode ? rst_n : stage2;
+  assign rst_edge_n = test_mode ? rst_n : (stage2 | edge_stage);
+
+endmodule
