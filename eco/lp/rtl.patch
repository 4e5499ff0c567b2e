--- a/rtl/ce_tail_conv.sv
+++ b/rtl/ce_tail_conv.sv
@@ -10,6 +10,7 @@
   output logic        table_en,
   output logic [5:0]  table_addr,
   input  logic [41:0] table_rdata,
+  input  logic        table_read,         // the tap table is read, by either user
   output logic [1:0]  bank_en,            // the group's two decision banks
   output logic [8:0]  bank_addr [2],
   input  logic [15:0] bank_rdata [2],
@@ -151,6 +152,7 @@
   logic [1:0]  pair_mode_2 [2];
   logic        first_bank_1;
   logic        first_bank_2;
+  logic        table_read_1;     // the read data register loads on this edge
   logic [31:0] tap_3;
   logic [31:0] tap_4;
   logic [31:0] tap_5;
@@ -170,7 +172,6 @@
     first_bank <= pair[0][1];
     pair_mode[0] <= pair_mode_d[0];
     pair_mode[1] <= pair_mode_d[1];
-    tap_3 <= table_rdata[41:10];
   end
 
   always_ff @(posedge clk) begin
@@ -178,8 +179,24 @@
     first_bank_2 <= first_bank_1;
     pair_mode_1 <= pair_mode;
     pair_mode_2 <= pair_mode_1;
-    tap_4 <= tap_3;
-    tap_5 <= tap_4;
+  end
+
+  // TAP PIPELINE LOADS
+  // The table's read data register changes only on the edge after a read, so each tap stage
+  // loads one edge after the stage ahead of it has, and holds otherwise. Like the wrapper's
+  // read flag these have no reset, so that a read in flight at a core reset still reaches
+  // every stage.
+  logic [3:0] tap_load;         // stages 3 to 6
+
+  always_ff @(posedge clk) begin
+    table_read_1 <= table_read;
+    tap_load <= {tap_load[2:0], table_read_1};
+  end
+
+  always_ff @(posedge clk) begin
+    if (tap_load[0]) tap_3 <= table_rdata[41:10];
+    if (tap_load[1]) tap_4 <= tap_3;
+    if (tap_load[2]) tap_5 <= tap_4;
   end
 
   // DECISIONS
@@ -213,7 +230,10 @@
 
   always_ff @(posedge clk) begin
     code <= code_d;
-    tap_6 <= tap_5;
+  end
+
+  always_ff @(posedge clk) begin
+    if (tap_load[3]) tap_6 <= tap_5;
   end
 
   // LANE FEED
--- a/rtl/rovereto_ce.sv
+++ b/rtl/rovereto_ce.sv
@@ -368,6 +368,7 @@
   logic [7:0]  tail_code [4];
   logic        tail_token;
   logic        block_ready;
+  logic        table_read;
 
   ce_tail_conv u_tail_conv (
     .clk         (clk_core),
@@ -380,6 +381,7 @@
     .table_en    (tail_table_en),
     .table_addr  (tail_table_addr),
     .table_rdata (table_rdata[41:0]),
+    .table_read  (table_read),
     .bank_en     (tail_bank_en),
     .bank_addr   (tail_bank_addr),
     .bank_rdata  (decision_rdata),
@@ -466,6 +468,8 @@
   logic [5:0]  table_addr;
   logic [63:0] table_wdata;
 
+  assign table_read = table_en & ~table_we;
+
   ce_readout #(
     .LANES (LANES)
   ) u_readout (
