diff -ruN a/rtl/acs_spec_mon.sv b/rtl/acs_spec_mon.sv
--- a/rtl/acs_spec_mon.sv
+++ b/rtl/acs_spec_mon.sv
@@ -327,6 +327,41 @@
 
   logic idle_q;
 
+  // Detect a stalled path
+  // A path that sends no sample while a frame of it is in the monitor has the
+  // frame dropped 1,025 to 2,048 cycles after its last sample. The time base is
+  // shared, so each path keeps only a flag, set by a sample and cleared at a
+  // wrap. The flag is held set while no frame of the path is in the monitor,
+  // so that only an active frame can stall. The wrap is registered, a cycle
+  // after the count reaches 1023, to keep the carry chain out of the frame
+  // logic's paths.
+  logic [9:0] time_base_q;
+  logic time_base_wrap_q;
+  logic [3:0] sample_seen_q;
+  logic [3:0] frame_active;
+  logic [3:0] stall;
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      frame_active[p] = capturing[p] | (frame_state[p] != FRAME_IDLE);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      time_base_q <= 10'd0;
+      time_base_wrap_q <= 1'b0;
+      sample_seen_q <= 4'd0;
+    end else begin
+      time_base_q <= time_base_q + 10'd1;
+      time_base_wrap_q <= &time_base_q;
+      sample_seen_q <= sample_valid | ~frame_active | (sample_seen_q & ~{4{time_base_wrap_q}});
+    end
+  end
+
+  // The resuming sample clears the stall in its own cycle, so a frame can start at it
+  assign stall = {4{time_base_wrap_q}} & ~sample_seen_q & ~sample_valid;
+
   // Decode frame membership of each sample
   logic [2:0] decimation_mask;
   logic [3:0] frame_selected;
@@ -351,7 +386,7 @@
   always_comb begin
     for (int p = 0; p < 4; p++) begin
       // Hold a disabled path's frame dropped for as long as its enable bit is clear
-      frame_restart[p] = restart[p] | ~path_enable[p];
+      frame_restart[p] = restart[p] | ~path_enable[p] | stall[p];
       frame_selected[p] = (sample_n[p][8:6] & decimation_mask) == 3'd0;
       if (sample_n[p][5:0] == 6'd0) begin
         frame_open[p] = frame_selected[p];
