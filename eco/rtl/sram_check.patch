diff -ruN a/rtl/sram_256x16.sv b/rtl/sram_256x16.sv
--- a/rtl/sram_256x16.sv
+++ b/rtl/sram_256x16.sv
@@ -28,4 +28,24 @@
     .A_BIST_BM   (16'd0)
   );
 
+  // CHECK
+  // The macro has no reset, and an input that moves between clock edges can
+  // make it write a word that no access named. So every input must stand
+  // still from a falling edge of the clock to the next rising edge, also
+  // when a reset asserts in that half-cycle. In zero-delay simulation every
+  // other change falls on a rising edge. Inputs still unknown from power-up
+  // are not judged.
+  logic [25:0] at_fall;
+  logic        fall_seen = 1'b0;
+
+  always @(negedge clk) begin
+    at_fall   <= {enable, write, addr, wdata};
+    fall_seen <= 1'b1;
+  end
+
+  always @(posedge clk) begin
+    assert (!fall_seen || $isunknown(at_fall) || {enable, write, addr, wdata} === at_fall)
+      else $error("%m: SRAM inputs changed between a falling and a rising clock edge");
+  end
+
 endmodule
diff -ruN a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -28,4 +28,24 @@
     .A_BIST_BM   (32'd0)
   );
 
+  // CHECK
+  // The macro has no reset, and an input that moves between clock edges can
+  // make it write a word that no access named. So every input must stand
+  // still from a falling edge of the clock to the next rising edge, also
+  // when a reset asserts in that half-cycle. In zero-delay simulation every
+  // other change falls on a rising edge. Inputs still unknown from power-up
+  // are not judged.
+  logic [41:0] at_fall;
+  logic        fall_seen = 1'b0;
+
+  always @(negedge clk) begin
+    at_fall   <= {enable, write, addr, wdata};
+    fall_seen <= 1'b1;
+  end
+
+  always @(posedge clk) begin
+    assert (!fall_seen || $isunknown(at_fall) || {enable, write, addr, wdata} === at_fall)
+      else $error("%m: SRAM inputs changed between a falling and a rising clock edge");
+  end
+
 endmodule
