diff -ruN base/rtl/acs.sv work/rtl/acs.sv
--- base/rtl/acs.sv
+++ work/rtl/acs.sv
@@ -422,6 +422,7 @@
     .test_mode     (test_mode),
     .scan_en       (scan_en),
     .mon_enable    (mon_enable),
+    .path_enable   (path_enable),
     .decimation    (decimation),
     .restart       (restart),
     .sample_valid  (sample_valid),
diff -ruN base/rtl/acs_spec_mon.sv work/rtl/acs_spec_mon.sv
--- base/rtl/acs_spec_mon.sv
+++ work/rtl/acs_spec_mon.sv
@@ -6,6 +6,7 @@
   input  logic             test_mode,
   input  logic             scan_en,
   input  logic             mon_enable,
+  input  logic [3:0]       path_enable,
   input  logic [1:0]       decimation,
   input  logic [3:0]       restart,
   input  logic [3:0]       sample_valid,
@@ -336,6 +337,7 @@
   logic [3:0] trigger_unfinished;
   logic [3:0] overwrite;
   logic [3:0] drop;
+  logic [3:0] frame_restart;
 
   always_comb begin
     case (decimation)
@@ -348,18 +350,20 @@
 
   always_comb begin
     for (int p = 0; p < 4; p++) begin
+      // Hold a disabled path's frame dropped for as long as its enable bit is clear
+      frame_restart[p] = restart[p] | ~path_enable[p];
       frame_selected[p] = (sample_n[p][8:6] & decimation_mask) == 3'd0;
       if (sample_n[p][5:0] == 6'd0) begin
         frame_open[p] = frame_selected[p];
       end else begin
-        frame_open[p] = capturing[p] & ~restart[p];
+        frame_open[p] = capturing[p] & ~frame_restart[p];
       end
       lost_sample[p] = sample_valid[p] & capture_pending[p];
-      take_sample[p] = sample_valid[p] & mon_enable & ~bist_hold & frame_open[p] & ~lost_sample[p];
-      trigger[p] = sample_valid[p] & (sample_n[p][5:0] == 6'd16) & ~restart[p];
+      take_sample[p] = sample_valid[p] & path_enable[p] & mon_enable & ~bist_hold & frame_open[p] & ~lost_sample[p];
+      trigger[p] = sample_valid[p] & (sample_n[p][5:0] == 6'd16) & ~frame_restart[p];
       trigger_unfinished[p] = trigger[p] & (frame_state[p] != FRAME_IDLE) & (frame_state[p] != FRAME_RESULT);
       overwrite[p] = take_sample[p] & ((frame_state[p] == FRAME_LOAD_WAIT) | ((frame_state[p] == FRAME_LOADING) & load_busy & (load_path == 2'(p)) & (load_index <= sample_n[p][5:0])));
-      drop[p] = restart[p] | bist_hold | trigger_unfinished[p] | overwrite[p];
+      drop[p] = frame_restart[p] | bist_hold | trigger_unfinished[p] | overwrite[p];
     end
   end
 
@@ -589,7 +593,7 @@
           end
         end
         // A restart that comes with sample 0 starts the new frame at once
-        if (restart[p] | bist_hold) begin
+        if (frame_restart[p] | bist_hold) begin
           first_frame[p] <= 1'b1;
           if (~take_sample[p]) begin
             capturing[p] <= 1'b0;
