diff -ruN a/rtl/ce_regs.sv b/rtl/ce_regs.sv
--- a/rtl/ce_regs.sv
+++ b/rtl/ce_regs.sv
@@ -186,8 +186,6 @@
     end
   end
 
-  // The core reset level rises asynchronously to this clock. A late arrival
-  // only moves the set by one cycle, because the level lasts several cycles.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       core_reset <= 1'b0;
diff -ruN a/rtl/ce_reset_merge.sv b/rtl/ce_reset_merge.sv
--- a/rtl/ce_reset_merge.sv
+++ b/rtl/ce_reset_merge.sv
@@ -3,7 +3,7 @@
   input  logic rst_core_n,
   input  logic rst_reg_n,
   input  logic core_seen_n,        // core reset as seen on the register clock
-  output logic crossing_rst_n,     // either reset clears both sides of a crossing
+  output logic crossing_rst_n,     // either reset, for the crossings in test mode
   output logic core_reset_seen
 );
 
diff -ruN a/rtl/ce_reset_sync.sv b/rtl/ce_reset_sync.sv
--- a/rtl/ce_reset_sync.sv
+++ b/rtl/ce_reset_sync.sv
@@ -29,3 +29,73 @@
   assign rst_out_n = test_mode ? rst_in_n : stage2;
 
 endmodule
+
+// Reset of one side of the clock-domain crossings. This side's own domain reset asserts it at
+// once, and its readers share that reset. The other domain's reset is taken through two stages
+// on this side's clock, so that it asserts the side only just after a rising edge of that clock
+// and no register read in the other domain changes between its own edges. Released on the
+// second edge after both resets are high. The tester drives it from the ports in test mode.
+module ce_reset_cross (
+  input  logic clk,
+  input  logic rst_own_n,
+  input  logic rst_far_n,
+  input  logic rst_test_n,
+  input  logic test_mode,
+  output logic rst_out_n
+);
+
+  logic stage1;
+  logic stage2;
+
+  always_ff @(posedge clk or negedge rst_own_n) begin
+    if (!rst_own_n) begin
+      stage1 <= 1'b0;
+    end else begin
+      stage1 <= rst_far_n;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_own_n) begin
+    if (!rst_own_n) begin
+      stage2 <= 1'b0;
+    end else begin
+      stage2 <= stage1;
+    end
+  end
+
+  assign rst_out_n = test_mode ? rst_test_n : stage2;
+
+endmodule
+
+// Another domain's reset level on this clock, for a status bit read here. It is 0 while this
+// domain is in reset, and the tester drives it from the port in test mode.
+module ce_reset_level (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic far_rst_n,
+  input  logic test_mode,
+  output logic far_seen_n
+);
+
+  logic stage1;
+  logic stage2;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage1 <= 1'b0;
+    end else begin
+      stage1 <= ~far_rst_n;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage2 <= 1'b0;
+    end else begin
+      stage2 <= stage1;
+    end
+  end
+
+  assign far_seen_n = test_mode ? far_rst_n : ~stage2;
+
+endmodule
diff -ruN a/rtl/rovereto_ce.sv b/rtl/rovereto_ce.sv
--- a/rtl/rovereto_ce.sv
+++ b/rtl/rovereto_ce.sv
@@ -65,25 +65,34 @@
     .rst_out_n (reg_rst_n)
   );
 
-  ce_reset_sync u_rst_hs_core (
-    .clk       (clk_core),
-    .rst_in_n  (crossing_rst_n),
-    .test_mode (test_mode),
-    .rst_out_n (crossing_core_rst_n)
+  // The core side of both crossings: the core reset at once, the register reset at clk_core
+  // edges. The register side: the register reset at once, the core reset at clk_reg edges.
+  ce_reset_cross u_rst_hs_core (
+    .clk        (clk_core),
+    .rst_own_n  (rst_core_n),
+    .rst_far_n  (rst_reg_n),
+    .rst_test_n (crossing_rst_n),
+    .test_mode  (test_mode),
+    .rst_out_n  (crossing_core_rst_n)
   );
 
-  ce_reset_sync u_rst_hs_reg (
-    .clk       (clk_reg),
-    .rst_in_n  (crossing_rst_n),
-    .test_mode (test_mode),
-    .rst_out_n (crossing_reg_rst_n)
+  ce_reset_cross u_rst_hs_reg (
+    .clk        (clk_reg),
+    .rst_own_n  (rst_reg_n),
+    .rst_far_n  (rst_core_n),
+    .rst_test_n (crossing_rst_n),
+    .test_mode  (test_mode),
+    .rst_out_n  (crossing_reg_rst_n)
   );
 
-  ce_reset_sync u_rst_core_seen (
-    .clk       (clk_reg),
-    .rst_in_n  (rst_core_n),
-    .test_mode (test_mode),
-    .rst_out_n (core_seen_n)
+  // STATUS.CORE_RESET takes the core reset through two stages on clk_reg, so that the sticky
+  // bit is set only at clk_reg edges.
+  ce_reset_level u_rst_core_seen (
+    .clk        (clk_reg),
+    .rst_n      (rst_reg_n),
+    .far_rst_n  (rst_core_n),
+    .test_mode  (test_mode),
+    .far_seen_n (core_seen_n)
   );
 
   // SCAN
