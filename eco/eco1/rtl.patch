diff -ruN a/rtl/ce_sequencer.sv b/rtl/ce_sequencer.sv
--- a/rtl/ce_sequencer.sv
+++ b/rtl/ce_sequencer.sv
@@ -24,6 +24,7 @@
   input  logic        tail_done,
   output logic        read_half,
   output logic [5:0]  tail_count,
+  output logic        tail_empty,
   input  logic [5:0]  table_count,
   output logic        tail_mode,
   output logic        corr_start,
@@ -214,6 +215,7 @@
   end
 
   assign tail_count = empty ? 6'd0 : table_count;
+  assign tail_empty = empty;
   assign tail_mode = (state == TAIL);
 
   // The lane pipelines run in the tail phase too, where the first four lanes
diff -ruN a/rtl/ce_threshold.sv b/rtl/ce_threshold.sv
--- a/rtl/ce_threshold.sv
+++ b/rtl/ce_threshold.sv
@@ -4,6 +4,7 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic [15:0] tap_floor,
+  input  logic        tail_empty,        // no previous iteration, so no relative bound
   input  logic        iteration_start,
   input  logic        candidate,
   input  logic [9:0]  candidate_lag,
@@ -40,15 +41,19 @@
   logic [4:0]  weakest;
   logic [15:0] weakest_magnitude;
   logic        above_floor;
+  logic        above_share;       // 16 m > strongest of the previous iteration
+  logic        qualified;
   logic        take_free;
   logic        take_weakest;
   logic [4:0]  target;
   logic        scan_trigger;
 
   assign full = count[5];
-  assign above_floor = candidate & (candidate_magnitude > tap_floor);
-  assign take_free = above_floor & ~full;
-  assign take_weakest = above_floor & full & (candidate_magnitude > weakest_magnitude);
+  assign above_floor = candidate_magnitude > tap_floor;
+  assign above_share = tail_empty | (candidate_magnitude > {4'd0, strongest[15:4]});
+  assign qualified = candidate & above_floor & above_share;
+  assign take_free = qualified & ~full;
+  assign take_weakest = qualified & full & (candidate_magnitude > weakest_magnitude);
   assign target = full ? weakest : count[4:0];
   assign scan_trigger = (take_free & (count == 6'd31)) | take_weakest;
 
diff -ruN a/rtl/rovereto_ce.sv b/rtl/rovereto_ce.sv
--- a/rtl/rovereto_ce.sv
+++ b/rtl/rovereto_ce.sv
@@ -173,6 +173,7 @@
   logic        tail_done;
   logic        read_half;
   logic [5:0]  tail_count;
+  logic        tail_empty;
   logic [5:0]  table_count;
   logic        tail_mode;
   logic        corr_start;
@@ -214,6 +215,7 @@
     .tail_done       (tail_done),
     .read_half       (read_half),
     .tail_count      (tail_count),
+    .tail_empty      (tail_empty),
     .table_count     (table_count),
     .tail_mode       (tail_mode),
     .corr_start      (corr_start),
@@ -518,6 +520,7 @@
     .rst_n               (core_rst_n),
     .scan_en             (scan_en),
     .tap_floor           (tap_floor),
+    .tail_empty          (tail_empty),
     .iteration_start     (corr_start),
     .candidate           (candidate),
     .candidate_lag       (candidate_lag),
