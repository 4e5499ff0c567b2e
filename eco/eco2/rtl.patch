diff -ruN a/rtl/ce_cdc_status.sv b/rtl/ce_cdc_status.sv
--- a/rtl/ce_cdc_status.sv
+++ b/rtl/ce_cdc_status.sv
@@ -6,19 +6,19 @@
   input  logic        rst_reg_side_n,
   input  logic        scan_en,
   input  logic [47:0] core_status,
-  input  logic [1:0]  core_events,    // one-cycle pulses {late, overrun}
+  input  logic [2:0]  core_events,    // one-cycle pulses {starved, late, overrun}
   output logic [47:0] status_image,
-  output logic [1:0]  status_events,
+  output logic [2:0]  status_events,
   output logic        status_load
 );
 
-  logic [1:0]  pending;
+  logic [2:0]  pending;
   logic        req_toggle;
   logic        ack_synced;
   logic        launch;
   logic        hold_clk;
   logic [47:0] hold_status;
-  logic [1:0]  hold_events;
+  logic [2:0]  hold_events;
 
   logic        req_synced;
   logic        ack_toggle;
diff -ruN a/rtl/ce_regs.sv b/rtl/ce_regs.sv
--- a/rtl/ce_regs.sv
+++ b/rtl/ce_regs.sv
@@ -11,7 +11,7 @@
   output logic [48:0] cfg_image,
   output logic        cfg_write,
   input  logic [47:0] status_image,
-  input  logic [1:0]  status_events,  // {late, overrun}, valid with status_load
+  input  logic [2:0]  status_events,  // {starved, late, overrun}, valid with status_load
   input  logic        status_load,
   input  logic        core_reset_seen
 );
@@ -50,12 +50,15 @@
   logic        overrun;
   logic        late;
   logic        core_reset;
+  logic        starved;
   logic        status_write;
   logic        overrun_set;
   logic        late_set;
+  logic        starved_set;
   logic        overrun_clear;
   logic        late_clear;
   logic        core_reset_clear;
+  logic        starved_clear;
 
   // PORT REGISTERS
   always_ff @(posedge clk or negedge rst_n) begin
@@ -163,8 +166,10 @@
   assign overrun_clear = status_write & wdata_q[0];
   assign late_clear = status_write & wdata_q[1];
   assign core_reset_clear = status_write & wdata_q[2];
+  assign starved_clear = status_write & wdata_q[3];
   assign overrun_set = status_load & status_events[0];
   assign late_set = status_load & status_events[1];
+  assign starved_set = status_load & status_events[2];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -186,6 +191,16 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      starved <= 1'b0;
+    end else if (starved_set) begin
+      starved <= 1'b1;
+    end else if (starved_clear) begin
+      starved <= 1'b0;
+    end
+  end
+
   // The core reset level rises asynchronously to this clock. A late arrival
   // only moves the set by one cycle, because the level lasts several cycles.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -209,7 +224,7 @@
       ADDR_TAP_FLOOR:   read_value = tap_floor;
       ADDR_RSP_GAIN:    read_value[7:0] = rsp_gain;
       ADDR_RSP_SHIFT:   read_value[4:0] = rsp_shift;
-      ADDR_STATUS:      read_value[2:0] = {core_reset, late, overrun};
+      ADDR_STATUS:      read_value[3:0] = {starved, core_reset, late, overrun};
       ADDR_DEC_COUNT:   read_value[9:0] = status_image[9:0];
       ADDR_FRAME_COUNT: read_value = status_image[25:10];
       ADDR_STRONGEST:   read_value = status_image[41:26];
diff -ruN a/rtl/ce_sequencer.sv b/rtl/ce_sequencer.sv
--- a/rtl/ce_sequencer.sv
+++ b/rtl/ce_sequencer.sv
@@ -40,7 +40,8 @@
   output logic        working_pair,
   output logic        deliver,
   input  logic        response_idle,
-  output logic [1:0]  events            // {late, overrun}
+  output logic [1:0]  events,           // {late, overrun}
+  output logic        starved           // a frame with fewer than 840 decisions starts
 );
 
   localparam int PASSES = (840 + LANES - 1) / LANES;
@@ -128,6 +129,7 @@
   // ITERATIONS AND PHASES
   logic       second;         // second iteration of the frame
   logic       empty;          // iteration 1 of a first frame subtracts nothing
+  logic       bypass;         // fewer than 840 decisions, nothing is subtracted
   logic       in_passes;
   logic [5:0] prologue_left;
   logic [5:0] pass;
@@ -214,7 +216,8 @@
     end
   end
 
-  assign tail_count = empty ? 6'd0 : table_count;
+  assign bypass = (dec_count != 10'd840);
+  assign tail_count = (empty | bypass) ? 6'd0 : table_count;
   assign tail_empty = empty;
   assign tail_mode = (state == TAIL);
 
@@ -270,4 +273,7 @@
     clean_read_addr <= clean_addr_d;
   end
 
+  // A first frame has no decisions due, so only a later frame reports the bypass.
+  assign starved = tail_start & ~second & ~empty & bypass;
+
 endmodule
diff -ruN a/rtl/rovereto_ce.sv b/rtl/rovereto_ce.sv
--- a/rtl/rovereto_ce.sv
+++ b/rtl/rovereto_ce.sv
@@ -94,12 +94,12 @@
   logic [48:0] cfg_image;
   logic        cfg_write;
   logic [47:0] status_image;
-  logic [1:0]  status_events;
+  logic [2:0]  status_events;
   logic        status_load;
   logic [48:0] core_image;
   logic        core_image_load;
   logic [47:0] core_status;
-  logic [1:0]  core_events;
+  logic [2:0]  core_events;
 
   ce_regs u_regs (
     .clk             (clk_reg),
@@ -231,7 +231,8 @@
     .working_pair    (working_pair),
     .deliver         (deliver),
     .response_idle   (response_idle),
-    .events          (core_events)
+    .events          (core_events[1:0]),
+    .starved         (core_events[2])
   );
 
   // SAMPLE INPUT AND HEADER BUFFERS
