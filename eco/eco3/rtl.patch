diff -ruN a/rtl/ce_sequencer.sv b/rtl/ce_sequencer.sv
--- a/rtl/ce_sequencer.sv
+++ b/rtl/ce_sequencer.sv
@@ -159,7 +159,7 @@
     end else begin
       case (state)
         IDLE: begin
-          if (launch) begin
+          if (launch && run) begin
             state <= TAIL;
             second <= 1'b0;
             empty <= launch_first;
@@ -256,7 +256,7 @@
       frame_start <= launch;
       stop <= abort;
       window_stop <= abort | ((state == DRAIN) & ~readout_busy & ~threshold_busy);
-      tail_start <= (launch & ~abort) | (iteration_end & ~second & ~abort);
+      tail_start <= (launch & run & ~abort) | (iteration_end & ~second & ~abort);
       corr_start <= (state == TAIL) & tail_done & ~abort;
       pass_mark <= in_passes & (step == 9'd0) & (pass != 6'(PASSES)) & ~abort;
       token <= in_passes & (step == 9'd5) & ~abort;
