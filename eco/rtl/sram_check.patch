diff -ruN a/rtl/capture_controller.sv b/rtl/capture_controller.sv
--- a/rtl/capture_controller.sv
+++ b/rtl/capture_controller.sv
@@ -12,7 +12,8 @@
   input  logic [15:0]        access_data,
   output logic               access_dropped,
   output logic [15:0]        read_data0,
-  output logic [15:0]        read_data1
+  output logic [15:0]        read_data1,
+  input  logic               test_mode    // read by the SRAM input check alone
 );
 
   logic        busy;
@@ -60,6 +61,7 @@
     .write  (memory_write),
     .addr   (memory_address),
     .wdata  (memory_data0),
+    .test_mode (test_mode),
     .rdata  (memory_read0)
   );
 
@@ -69,6 +71,7 @@
     .write  (memory_write),
     .addr   (memory_address),
     .wdata  (memory_data1),
+    .test_mode (test_mode),
     .rdata  (memory_read1)
   );
 
diff -ruN a/rtl/driggs_tsc.sv b/rtl/driggs_tsc.sv
--- a/rtl/driggs_tsc.sv
+++ b/rtl/driggs_tsc.sv
@@ -387,7 +387,8 @@
     .address        (log_address),
     .wdata          (access_wdata),
     .done           (log_done),
-    .rdata          (log_rdata)
+    .rdata          (log_rdata),
+    .test_mode      (test_mode)
   );
 
   // FRAME BUS
diff -ruN a/rtl/lane_pair.sv b/rtl/lane_pair.sv
--- a/rtl/lane_pair.sv
+++ b/rtl/lane_pair.sv
@@ -323,7 +323,8 @@
     .access_data    (memory_data),
     .access_dropped (memory_dropped),
     .read_data0     (memory_read0),
-    .read_data1     (memory_read1)
+    .read_data1     (memory_read1),
+    .test_mode      (test_mode)
   );
 
   // SCAN
diff -ruN a/rtl/sram_256x16.sv b/rtl/sram_256x16.sv
--- a/rtl/sram_256x16.sv
+++ b/rtl/sram_256x16.sv
@@ -5,6 +5,7 @@
   input  logic        write,
   input  logic [7:0]  addr,
   input  logic [15:0] wdata,
+  input  logic        test_mode,   // read by the input check alone
   output logic [15:0] rdata
 );
 
@@ -28,4 +29,31 @@
     .A_BIST_BM   (16'd0)
   );
 
+  // CHECK
+  // The macro has no reset, and an input that moves between clock edges while
+  // it is enabled can make it write a word that no access named. So in
+  // functional mode every input must stand still from a falling edge of the
+  // clock to the next rising edge, also when a reset asserts in that
+  // half-cycle. Where the enable is low at both edges only the enable is
+  // judged, since the macro times its other inputs only when enabled. With
+  // test_mode high at either edge nothing is judged: a core reset there
+  // clears the inputs' registers at once. In zero-delay simulation every
+  // other change falls on a rising edge. Inputs still unknown from power-up
+  // are not judged.
+  logic [25:0] at_fall;
+  logic        test_at_fall;
+  logic        fall_seen = 1'b0;
+
+  always @(negedge clk) begin
+    at_fall      <= {enable, write, addr, wdata};
+    test_at_fall <= test_mode;
+    fall_seen    <= 1'b1;
+  end
+
+  always @(posedge clk) begin
+    assert (!fall_seen || $isunknown(at_fall) || test_mode === 1'b1 || test_at_fall === 1'b1
+            || (enable === 1'b0 && at_fall[25] === 1'b0) || {enable, write, addr, wdata} === at_fall)
+      else $error("%m: SRAM inputs changed between a falling and a rising clock edge");
+  end
+
 endmodule
diff -ruN a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -5,6 +5,7 @@
   input  logic        write,
   input  logic [7:0]  addr,
   input  logic [31:0] wdata,
+  input  logic        test_mode,   // read by the input check alone
   output logic [31:0] rdata
 );
 
@@ -28,4 +29,31 @@
     .A_BIST_BM   (32'd0)
   );
 
+  // CHECK
+  // The macro has no reset, and an input that moves between clock edges while
+  // it is enabled can make it write a word that no access named. So in
+  // functional mode every input must stand still from a falling edge of the
+  // clock to the next rising edge, also when a reset asserts in that
+  // half-cycle. Where the enable is low at both edges only the enable is
+  // judged, since the macro times its other inputs only when enabled. With
+  // test_mode high at either edge nothing is judged: a core reset there
+  // clears the inputs' registers at once. In zero-delay simulation every
+  // other change falls on a rising edge. Inputs still unknown from power-up
+  // are not judged.
+  logic [41:0] at_fall;
+  logic        test_at_fall;
+  logic        fall_seen = 1'b0;
+
+  always @(negedge clk) begin
+    at_fall      <= {enable, write, addr, wdata};
+    test_at_fall <= test_mode;
+    fall_seen    <= 1'b1;
+  end
+
+  always @(posedge clk) begin
+    assert (!fall_seen || $isunknown(at_fall) || test_mode === 1'b1 || test_at_fall === 1'b1
+            || (enable === 1'b0 && at_fall[41] === 1'b0) || {enable, write, addr, wdata} === at_fall)
+      else $error("%m: SRAM inputs changed between a falling and a rising clock edge");
+  end
+
 endmodule
diff -ruN a/rtl/telemetry_logger.sv b/rtl/telemetry_logger.sv
--- a/rtl/telemetry_logger.sv
+++ b/rtl/telemetry_logger.sv
@@ -19,7 +19,8 @@
   input  logic [7:0]   address,
   input  logic [31:0]  wdata,
   output logic         done,
-  output logic [31:0]  rdata
+  output logic [31:0]  rdata,
+  input  logic         test_mode     // read by the SRAM input check alone
 );
 
   logic        logging;
@@ -100,6 +101,7 @@
     .write  (port_write),
     .addr   (port_address),
     .wdata  (iq_wdata),
+    .test_mode (test_mode),
     .rdata  (iq_dout)
   );
 
@@ -109,6 +111,7 @@
     .write  (port_write),
     .addr   (port_address),
     .wdata  (delay_wdata),
+    .test_mode (test_mode),
     .rdata  (delay_dout)
   );
 
