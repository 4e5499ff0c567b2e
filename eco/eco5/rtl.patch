diff -ruN a/rtl/ce_cdc_config.sv b/rtl/ce_cdc_config.sv
--- a/rtl/ce_cdc_config.sv
+++ b/rtl/ce_cdc_config.sv
@@ -16,6 +16,10 @@
   logic        ack_synced;
   logic        idle;
   logic        launch;
+  logic        hold_load;
+  logic        released;
+  logic        first_load;
+  logic        load;
   logic        hold_clk;
   logic [48:0] hold_image;
 
@@ -26,16 +30,34 @@
 
   // REGISTER SIDE
   assign idle = ~(req_toggle ^ ack_synced);
-  assign launch = dirty & idle;
+  assign launch = dirty & idle & ~load;
+
+  // The hold register loads only on a registered launch, which the reset clears, and on the
+  // first edge after the reset, so that it keeps its image through this side's reset while the
+  // core side may still take it. Neither term rises between clk_reg edges.
+  always_ff @(posedge clk_reg or negedge rst_reg_side_n) begin
+    if (!rst_reg_side_n) begin
+      hold_load <= 1'b0;
+    end else begin
+      hold_load <= launch;
+    end
+  end
+
+  always_ff @(posedge clk_reg) begin
+    released <= rst_reg_side_n;
+  end
+
+  assign first_load = rst_reg_side_n & ~released;
+  assign load = hold_load | first_load;
 
   // Dirty comes out of reset set, so that every reset release sends the
-  // whole image. A write in the launch cycle keeps it set for the next one.
+  // whole image. A write in the load cycle keeps it set for the next one.
   always_ff @(posedge clk_reg or negedge rst_reg_side_n) begin
     if (!rst_reg_side_n) begin
       dirty <= 1'b1;
     end else if (cfg_write) begin
       dirty <= 1'b1;
-    end else if (launch) begin
+    end else if (load) begin
       dirty <= 1'b0;
     end
   end
@@ -43,14 +65,14 @@
   always_ff @(posedge clk_reg or negedge rst_reg_side_n) begin
     if (!rst_reg_side_n) begin
       req_toggle <= 1'b0;
-    end else if (launch) begin
+    end else if (load) begin
       req_toggle <= ~req_toggle;
     end
   end
 
   ce_clock_gate u_hold_gate (
     .clk     (clk_reg),
-    .en      (launch),
+    .en      (load),
     .test_en (scan_en),
     .gclk    (hold_clk)
   );
diff -ruN a/rtl/ce_cdc_status.sv b/rtl/ce_cdc_status.sv
--- a/rtl/ce_cdc_status.sv
+++ b/rtl/ce_cdc_status.sv
@@ -16,6 +16,10 @@
   logic        req_toggle;
   logic        ack_synced;
   logic        launch;
+  logic        hold_load;
+  logic        released;
+  logic        first_load;
+  logic        load;
   logic        hold_clk;
   logic [47:0] hold_status;
   logic [2:0]  hold_events;
@@ -27,13 +31,31 @@
 
   // CORE SIDE
   // A new snapshot is launched whenever the previous one has been taken.
-  assign launch = ~(req_toggle ^ ack_synced);
+  assign launch = ~(req_toggle ^ ack_synced) & ~load;
 
-  // An event in the launch cycle stays pending for the next snapshot.
+  // The hold register loads only on a registered launch, which the reset clears, and on the
+  // first edge after the reset, so that it keeps its snapshot through this side's reset while
+  // the register side may still take it. Neither term rises between clk_core edges.
+  always_ff @(posedge clk_core or negedge rst_core_side_n) begin
+    if (!rst_core_side_n) begin
+      hold_load <= 1'b0;
+    end else begin
+      hold_load <= launch;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    released <= rst_core_side_n;
+  end
+
+  assign first_load = rst_core_side_n & ~released;
+  assign load = hold_load | first_load;
+
+  // An event in the load cycle stays pending for the next snapshot.
   always_ff @(posedge clk_core or negedge rst_core_side_n) begin
     if (!rst_core_side_n) begin
       pending <= '0;
-    end else if (launch) begin
+    end else if (load) begin
       pending <= core_events;
     end else begin
       pending <= pending | core_events;
@@ -43,14 +65,14 @@
   always_ff @(posedge clk_core or negedge rst_core_side_n) begin
     if (!rst_core_side_n) begin
       req_toggle <= 1'b0;
-    end else if (launch) begin
+    end else if (load) begin
       req_toggle <= ~req_toggle;
     end
   end
 
   ce_clock_gate u_hold_gate (
     .clk     (clk_core),
-    .en      (launch),
+    .en      (load),
     .test_en (scan_en),
     .gclk    (hold_clk)
   );
