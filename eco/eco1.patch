diff -ruN base/model/acs_model.py work/model/acs_model.py
--- base/model/acs_model.py
+++ work/model/acs_model.py
@@ -321,6 +321,7 @@
     auto_mode: tuple = (True,) * NUM_PATHS
     manual_bandwidth: tuple = (7,) * NUM_PATHS
     manual_offset: tuple = (0,) * NUM_PATHS
+    path_enable: tuple = (True,) * NUM_PATHS
 
 
 @dataclass
@@ -348,6 +349,7 @@
     controller: BandwidthController = field(default_factory=BandwidthController)
 
     def __post_init__(self):
+        self.enabled = True
         self.restart()
 
     def restart(self):
@@ -364,7 +366,21 @@
         self.side_upper = 0
         self.side_lower = 0
 
+    def disable(self):
+        """Clear the path enable after the last sample accepted before the write. That sample's publish has
+        already landed, the monitor state is held dropped and the side energies are kept."""
+        self.enabled = False
+        self.frame = []
+        self.frame_valid = False
+        self.pending = None
+
+    def enable(self):
+        self.enabled = True
+        self.restart()
+
     def step(self, sample):
+        if not self.enabled:
+            return None
         settings = self.settings
         n = self.count
         fill = min(n + 1, fill_limit(self.filter_length))
@@ -433,7 +449,11 @@
 # Whole block
 
 def run_block(filters, inputs, enabled, settings, changes=None, filter_length=TAPS):
-    """Run the enabled paths over inputs[p][n]; changes maps n to settings updates applied before sample n."""
+    """Run the enabled paths over inputs[p][n]; changes maps n to settings updates applied before sample n.
+
+    A change of path_enable disables a path, whose later samples are ignored, or enables it again with a
+    restart, from which its samples count from 0.
+    """
     models = [PathModel(path, filters, settings, filter_length) for path in range(NUM_PATHS)]
     records = [[] for _ in range(NUM_PATHS)]
     length = max(len(samples) for samples in inputs)
@@ -441,6 +461,11 @@
         for name, value in (changes or {}).get(n, {}).items():
             setattr(settings, name, value)
         for path in range(NUM_PATHS):
-            if path in enabled and n < len(inputs[path]):
+            if settings.path_enable[path] != models[path].enabled:
+                if settings.path_enable[path]:
+                    models[path].enable()
+                else:
+                    models[path].disable()
+            if path in enabled and n < len(inputs[path]) and models[path].enabled:
                 records[path].append(models[path].step(inputs[path][n]))
     return models, records
diff -ruN base/model/test_model.py work/model/test_model.py
--- base/model/test_model.py
+++ work/model/test_model.py
@@ -344,6 +344,62 @@
     assert [n for n, flag in enumerate(published) if flag] == [208, 272]
 
 
+def test_disabled_path_holds_the_monitor_dropped():
+    filters = [[(16384, 0)] + [(0, 0)] * (acs.TAPS - 1)] * acs.NUM_FILTERS
+    samples = tone(64, 20000, 20) + tone(64, 6000, 20) + tone(112, 20000, 20)
+    reference = acs.PathModel(0, filters, acs.Settings())
+    expected = [reference.step(sample) for sample in samples[:145]]
+    assert [n for n, record in enumerate(expected) if record.published] == [80, 144]
+
+    # disabled at sample 10 of frame 2, with frame 1 waiting for its publish
+    path = acs.PathModel(0, filters, acs.Settings())
+    for sample in samples[:138]:
+        path.step(sample)
+    kept = path.registers()[1:3]
+    assert kept[0] > 0
+    path.disable()
+    assert all(path.step(sample) is None for sample in samples[138:200])
+    assert path.registers()[1:3] == kept
+
+    # the publish sample accepted before the disabling write still publishes, and the new values are kept
+    path = acs.PathModel(0, filters, acs.Settings())
+    records = [path.step(sample) for sample in samples[:145]]
+    path.disable()
+    published = path.registers()[1:3]
+    assert records[144] == expected[144] and records[144].published
+    assert published == reference.registers()[1:3] and published != kept
+    assert all(path.step(sample) is None for sample in samples[145:200])
+    assert path.registers()[1:3] == published
+    path.enable()
+    assert path.registers()[1:3] == [0, 0]
+    records = [path.step(sample) for sample in samples[:81]]
+    assert records[80].published
+    fresh = acs.PathModel(0, filters, acs.Settings())
+    for sample in samples[:81]:
+        fresh.step(sample)
+    assert path.registers() == fresh.registers()
+    print("    publish sample before the disable: %08x published, %08x without it" % (published[0], kept[0]))
+
+
+def test_disable_leaves_other_paths_unchanged():
+    filters = [[(16384, 0)] + [(0, 0)] * (acs.TAPS - 1)] * acs.NUM_FILTERS
+    inputs = [tone(160, 20000, 14 + 6 * path) for path in range(acs.NUM_PATHS)]
+    _, plain = acs.run_block(filters, inputs, range(acs.NUM_PATHS), acs.Settings())
+    changes = {144: {"path_enable": (False, True, True, True)}}
+    models, records = acs.run_block(filters, inputs, range(acs.NUM_PATHS), acs.Settings(), changes)
+    assert len(records[0]) == 144 and not any(record.published for record in records[0][81:])
+    for path in range(1, acs.NUM_PATHS):
+        assert records[path] == plain[path], path
+        assert [n for n, record in enumerate(records[path]) if record.published] == [80, 144]
+    kept = models[0].registers()[1:3]
+    assert kept[0] > 0
+
+    changes[150] = {"path_enable": (True,) * acs.NUM_PATHS}
+    models, records = acs.run_block(filters, inputs, range(acs.NUM_PATHS), acs.Settings(), changes)
+    assert len(records[0]) == 144 + 10 and records[0][144].fill == 1
+    assert models[0].registers()[1:3] == [0, 0]
+
+
 # Stored scenario files
 
 def test_stored_scenarios_match_the_model():
diff -ruN base/rtl/acs.sv work/rtl/acs.sv
--- base/rtl/acs.sv
+++ work/rtl/acs.sv
@@ -433,6 +433,7 @@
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
diff -ruN base/tb/acs_clock_tb.sv work/tb/acs_clock_tb.sv
--- base/tb/acs_clock_tb.sv
+++ work/tb/acs_clock_tb.sv
@@ -8,6 +8,7 @@
   logic  gate_enable [$];
   string macro_name [$];
   int    macro_bare_edges [$];
+  int    macro_access_edges [$];
 
   // Drop the last part of a hierarchical name
   function automatic string parent_of(string path);
@@ -41,6 +42,7 @@
   function automatic int add_macro(string path);
     macro_name.push_back(short_name(path));
     macro_bare_edges.push_back(0);
+    macro_access_edges.push_back(0);
     return macro_name.size() - 1;
   endfunction
 
@@ -64,7 +66,10 @@
 
   initial index = acs_clock_pkg::add_macro($sformatf("%m"));
 
-  always @(posedge clock) if (index >= 0 && access !== 1'b1) acs_clock_pkg::macro_bare_edges[index]++;
+  always @(posedge clock) begin
+    if (index >= 0 && access !== 1'b1) acs_clock_pkg::macro_bare_edges[index]++;
+    if (index >= 0 && access === 1'b1) acs_clock_pkg::macro_access_edges[index]++;
+  end
 endmodule
 
 bind sg13g2_slgcp_1 acs_clock_gate_watch clock_watch (.enable(GATE));
@@ -99,11 +104,13 @@
   localparam int TRACK_RUN_ON = 1;
   localparam int ACCESS_RUN_ON = 1;
   localparam int RESTART_RUN_ON = 1;
+  localparam int DISABLE_RUN_ON = 12;
 
   // Offsets of the specification's schedules in clk cycles. The BIST offsets count from the clock
   // edges that first and last sample mbist_en high.
   localparam int OUTPUT_CYCLE = 71;
   localparam int STROBE_AFTER_OUTPUT = 33;
+  localparam int PUBLISH_STROBE = 2;
   localparam int RESTART_AFTER_ACCESS = 2;
   localparam int BIST_FIRST = 2;
   localparam int BIST_LAST = 6;
@@ -162,7 +169,9 @@
   int path_clear_at [4] = '{-1, -1, -1, -1};
   int settings_written_at = -1000;
   int path_strobe_at [4][$];
+  int path_publish_at [4][$];
   int path_enabled_until [4] = '{-1, -1, -1, -1};
+  int monitor_disable_until = -1;
 
   // Sample count and monitored frames of each path
   int sample_count [4] = '{-1, -1, -1, -1};
@@ -174,6 +183,23 @@
   int monitor_frames = 0;
   int monitor_publishes = 0;
 
+  // Disables of every path: cycle A, the last cycle with the monitor clock open, and the landing
+  int    disable_at = -1;
+  int    disable_closing = -1;
+  bit    disable_all = 1'b0;
+  bit    disable_landing = 1'b0;
+  string disable_case = "";
+  int    disable_landing_path = -1;
+  int    disable_landing_sample = -1;
+  int    disable_landing_offset = 0;
+  string disable_landing_unit = "";
+  int    monitor_closed_after [$];
+  int    macro_edges_counted [$];
+  int    macro_last_access [$];
+  int    macro_busy_from [$];
+  int    standby_checked = 0;
+  int    standby_open [UNITS] = '{UNITS{0}};
+
   // Figures of the run
   int longest_path_run_on = -1;
   int path_fall_at [4] = '{-1, -1, -1, -1};
@@ -216,7 +242,12 @@
     end
     foreach (unit_gate[unit])
       if (unit_gate[unit] < 0) fail($sformatf("root gate %s not found", UNIT_NAME[unit]));
-    foreach (acs_clock_pkg::macro_name[k]) macro_edges_seen.push_back(0);
+    foreach (acs_clock_pkg::macro_name[k]) begin
+      macro_edges_seen.push_back(0);
+      macro_edges_counted.push_back(0);
+      macro_last_access.push_back(-1);
+      macro_busy_from.push_back(-1);
+    end
     if (acs_clock_pkg::macro_name.size() != 13)
       fail($sformatf("%0d SRAM macros found, 13 expected", acs_clock_pkg::macro_name.size()));
     note($sformatf("watching %0d clock gates and %0d SRAM macros", acs_clock_pkg::gate_name.size(),
@@ -236,6 +267,15 @@
     return 1'b0;
   endfunction
 
+  // Tracker strobe or monitor publish of a path in this cycle or the two after
+  function automatic bit strobe_due(int path);
+    foreach (path_strobe_at[path][k])
+      if (cycle >= path_strobe_at[path][k] && cycle <= path_strobe_at[path][k] + STROBE_RUN_ON) return 1'b1;
+    foreach (path_publish_at[path][k])
+      if (cycle >= path_publish_at[path][k] && cycle <= path_publish_at[path][k] + STROBE_RUN_ON) return 1'b1;
+    return 1'b0;
+  endfunction
+
   // Whether a core root request may be high in this cycle
   function automatic bit allowed(int unit, output string reason);
     reason = "";
@@ -248,7 +288,7 @@
         reason = "the engine has no job, coefficient access, error clear or restart";
       end
       MONITOR: begin
-        if (cycle <= monitor_wake_until || cycle == monitor_change_at) return 1'b1;
+        if (cycle <= monitor_wake_until || cycle == monitor_change_at || cycle <= monitor_disable_until) return 1'b1;
         if (cycle >= restart_at && cycle <= restart_at + RESTART_RUN_ON) return 1'b1;
         for (int p = 0; p < 4; p++)
           if (cycle <= monitor_frame_until[p] || count_unsure[p]) return 1'b1;
@@ -271,11 +311,9 @@
       end
       default: begin
         if (cycle <= path_enabled_until[unit] || cycle == path_clear_at[unit]) return 1'b1;
-        if (settings_follow()) return 1'b1;
-        foreach (path_strobe_at[unit][k])
-          if (cycle >= path_strobe_at[unit][k] && cycle <= path_strobe_at[unit][k] + STROBE_RUN_ON) return 1'b1;
+        if (settings_follow() || strobe_due(unit)) return 1'b1;
         if (bist_fall_within(BIST_RESTART_FIRST, BIST_RESTART_LAST + PATH_RUN_ON)) return 1'b1;
-        reason = $sformatf("path %0d is disabled and has no status clear, strobe, settings write or restart", unit);
+        reason = $sformatf("path %0d is disabled and has no status clear, strobe, publish, settings write or restart", unit);
       end
     endcase
     return 1'b0;
@@ -308,8 +346,71 @@
       if (!value[p] && control_now[p]) begin
         path_enabled_until[p] = access_cycle + PATH_RUN_ON;
         path_fall_at[p] = access_cycle + 1;
+        monitor_disable_until = access_cycle + DISABLE_RUN_ON - 1;
       end
     end
+
+    // Measure from a disable of every path to the next control write, outside the BIST
+    if (disable_all) disable_closed();
+    if (value[3:0] == 4'h0 && control_now[3:0] != 4'h0 && !bist_high_within(0, BIST_SETTLED) && bench.mbist_en !== 1'b1) begin
+      disable_all = 1'b1;
+      disable_at = access_cycle;
+      disable_closing = -1;
+      disable_case = (bench.landing != "") ? bench.landing : $sformatf("CTRL %08h", access_data);
+    end
+    if ((value[3:0] & control_now[3:0]) != control_now[3:0]) begin
+      disable_landing = 1'b1;
+      disable_landing_path = bench.landing_path;
+      disable_landing_sample = bench.landing_sample;
+      disable_landing_offset = bench.landing_offset;
+      disable_landing_unit = bench.landing_unit;
+    end
+  endfunction
+
+  // Report the cycle from which the monitor clock stayed closed after a disable of every path
+  function automatic void disable_closed();
+    int after;
+    after = (disable_closing < disable_at) ? 0 : disable_closing + 1 - disable_at;
+    monitor_closed_after.push_back(after);
+    $display("acs_clock_tb: mon_closed_after A+%0d case %s (A = cycle %0d)", after, disable_case, disable_at);
+    if (after > DISABLE_RUN_ON)
+      fail($sformatf("u_cg_mon closed only from cycle A+%0d after the disable of every path in cycle %0d, bound A+%0d",
+                     after, disable_at, DISABLE_RUN_ON));
+    disable_all = 1'b0;
+  endfunction
+
+  function automatic int macro_index(string part);
+    foreach (acs_clock_pkg::macro_name[k])
+      for (int c = 0; c + part.len() <= acs_clock_pkg::macro_name[k].len(); c++)
+        if (acs_clock_pkg::macro_name[k].substr(c, c + part.len() - 1) == part) return k;
+    return -1;
+  endfunction
+
+  // Check that a timed disable landed where the bench meant it to
+  function automatic void landing_check();
+    int power;
+    int work;
+    disable_landing = 1'b0;
+    if (disable_landing_path < 0) return;
+    if (disable_landing_sample >= 0) begin
+      if (last_capture[disable_landing_path] != access_cycle + 1 + disable_landing_offset ||
+          sample_count[disable_landing_path] != disable_landing_sample)
+        fail($sformatf("bench: disable in cycle %0d meant for sample %0d of path %0d at the port in cycle %0d, which holds sample %0d in cycle %0d",
+                       access_cycle, disable_landing_sample, disable_landing_path, access_cycle + disable_landing_offset,
+                       sample_count[disable_landing_path], last_capture[disable_landing_path] - 1));
+      else note($sformatf("disable in cycle %0d with sample %0d of path %0d at the port in cycle %0d", access_cycle,
+                          disable_landing_sample, disable_landing_path, access_cycle + disable_landing_offset));
+      return;
+    end
+    power = macro_index("u_mon_power");
+    work = macro_index("u_mon_work");
+    note($sformatf("disable in cycle %0d, meant for the %s: u_mon_work accessed in cycles %0d to %0d, u_mon_power in cycles %0d to %0d",
+                   access_cycle, disable_landing_unit, macro_busy_from[work], macro_last_access[work], macro_busy_from[power],
+                   macro_last_access[power]));
+    if (disable_landing_unit == "power" && macro_last_access[power] < access_cycle - 3)
+      fail("bench: disable meant for a power pass lands outside it");
+    if (disable_landing_unit == "fft" && (macro_last_access[work] < access_cycle - 3 || macro_last_access[power] >= access_cycle - 200))
+      fail("bench: disable meant for an FFT pass lands outside it");
   endfunction
 
   // Effects of the access performed in this cycle
@@ -349,6 +450,7 @@
     int start;
     int number;
     int decimation_mask;
+    bit monitored;
 
     // Jobs start in arrival order, one every 64 cycles, and output in cycle 70 of the job
     start = (cycle + 1 > engine_last_start + 64) ? cycle + 1 : engine_last_start + 64;
@@ -361,10 +463,16 @@
     sample_count[path]++;
     number = sample_count[path];
 
-    // Publish at sample 64(F+1) + 16, and drop a frame whose capture the monitor left
+    // Skip the publish of a sample at the port in the cycle of the write that disables its path,
+    // because the monitor sees the enable bit clear with it
+    monitored = !(cycle == control_from && !control_next[path]);
+
+    // Publish at sample 64(F+1) + 16 with a strobe to the path, and drop a frame whose capture the
+    // monitor left
     for (int k = frame_publish[path].size() - 1; k >= 0; k--) begin
-      if (number == frame_publish[path][k]) begin
+      if (number == frame_publish[path][k] && monitored) begin
         monitor_frame_until[path] = cycle + PUBLISH_RUN_ON;
+        path_publish_at[path].push_back(cycle + PUBLISH_STROBE);
         monitor_publishes++;
         frame_closed(path, k);
       end else if (frame_capturing[path][k] && !control_now[4]) begin
@@ -410,6 +518,14 @@
     // Apply a performed control write from its next cycle on
     if (cycle == control_from) begin
       for (int p = 0; p < 4; p++) if (control_next[p] && !control_now[p]) path_restart(p);
+      for (int p = 0; p < 4; p++) begin
+        if (!control_next[p] && control_now[p]) begin
+          frame_publish[p].delete();
+          frame_capturing[p].delete();
+          if (monitor_frame_until[p] > monitor_disable_until) monitor_frame_until[p] = monitor_disable_until;
+        end
+      end
+      if (disable_landing) landing_check();
       if (control_now[4] && !control_next[4]) frames_dropped(1'b1);
       control_now = control_next;
       control_from = FOREVER;
@@ -419,7 +535,9 @@
     if (bench.rst_n !== 1'b1) begin
       core_reset_until = cycle + 1;
       core_reset();
+      if (disable_all) disable_closed();
     end
+    if (disable_all && bench.mbist_en === 1'b1) disable_closed();
 
     // Drop every frame when the BIST hold rises and restart every path after its exit
     if (bist_samples[BIST_FIRST] && !bist_samples[BIST_FIRST + 1]) frames_dropped(1'b0);
@@ -504,6 +622,7 @@
           if (cycle > engine_until) fail($sformatf("path %0d output outside the engine windows", p));
         end
         while (path_strobe_at[p].size() > 0 && path_strobe_at[p][0] + STROBE_RUN_ON < cycle) void'(path_strobe_at[p].pop_front());
+        while (path_publish_at[p].size() > 0 && path_publish_at[p][0] + STROBE_RUN_ON < cycle) void'(path_publish_at[p].pop_front());
       end
 
       any_high = 1'b0;
@@ -527,10 +646,10 @@
       end
 
       // Measure the path run-on after the enable bit falls, up to the first cycle that is closed or
-      // open for a settings write
+      // open for a strobe, a publish or a settings write
       for (int p = 0; p < 4; p++) begin
         if (path_fall_at[p] >= 0 && (acs_clock_pkg::gate_enable[unit_gate[PATH0 + p]] !== 1'b1 ||
-                                     (cycle > path_fall_at[p] && settings_follow()))) begin
+                                     (cycle > path_fall_at[p] && (strobe_due(p) || settings_follow())))) begin
           if (cycle - path_fall_at[p] > longest_path_run_on) longest_path_run_on = cycle - path_fall_at[p];
           path_fall_at[p] = -1;
         end
@@ -548,6 +667,28 @@
         end
       end
 
+      foreach (acs_clock_pkg::macro_name[k]) begin
+        if (acs_clock_pkg::macro_access_edges[k] != macro_edges_counted[k]) begin
+          if (macro_last_access[k] < cycle - 4) macro_busy_from[k] = cycle;
+          macro_last_access[k] = cycle;
+        end
+        macro_edges_counted[k] = acs_clock_pkg::macro_access_edges[k];
+      end
+
+      // Last cycle with the monitor clock open after a disable of every path
+      if (disable_all && acs_clock_pkg::gate_enable[unit_gate[MONITOR]] === 1'b1) disable_closing = cycle;
+
+      // Every path, engine, monitor and tracker gate closed throughout the standby window
+      if (bench.standby_from >= 0 && cycle >= bench.standby_from && (bench.standby_to < 0 || cycle <= bench.standby_to)) begin
+        standby_checked++;
+        for (int unit = 0; unit <= TRACKER; unit++) begin
+          if (acs_clock_pkg::gate_enable[unit_gate[unit]] !== 1'b0) begin
+            if (standby_open[unit] == 0) fail($sformatf("%s open in the standby window", UNIT_NAME[unit]));
+            standby_open[unit]++;
+          end
+        end
+      end
+
       // Longest stretch with every core gate closed
       if (any_high) quiet_from = -1;
       else if (quiet_from < 0) quiet_from = cycle;
@@ -590,13 +731,15 @@
 
   initial begin
     void'($value$plusargs("test=%s", run_name));
-    if (run_name != "idle" && run_name != "partial_load" && run_name != "mbist")
+    if (run_name != "idle" && run_name != "partial_load" && run_name != "mbist" && run_name != "standby" &&
+        run_name != "standby_cases")
       fail($sformatf("run %s is not modelled by the clock request checks", run_name));
     note($sformatf("clock request checks on run %s", run_name));
   end
 
   // Summary and verdict after the child bench has finished
   final begin
+    if (disable_all) disable_closed();
     if (accesses_seen == 0) fail("no host access was followed");
     if (reset_cycles_checked == 0) fail("no core reset was checked");
     if (longest_path_run_on > PATH_RUN_ON) fail($sformatf("path run-on of %0d cycles", longest_path_run_on));
@@ -605,6 +748,19 @@
     if (longest_path_run_on >= 0)
       $display("acs_clock_tb: longest path run-on %0d cycle after the enable bit fell", longest_path_run_on);
     $display("acs_clock_tb: %0d monitored frames, %0d published", monitor_frames, monitor_publishes);
+    if (monitor_closed_after.size() > 0) begin
+      int longest;
+      longest = 0;
+      foreach (monitor_closed_after[k]) longest = (monitor_closed_after[k] > longest) ? monitor_closed_after[k] : longest;
+      $display("acs_clock_tb: u_cg_mon closed from A+%0d at the latest after %0d disables of every path, bound A+%0d",
+               longest, monitor_closed_after.size(), DISABLE_RUN_ON);
+    end
+    if (run_name == "standby") begin
+      if (standby_checked == 0) fail("no standby window was checked");
+      else $display("acs_clock_tb: standby window of %0d cycles, path gates open in %0d, u_cg_engine in %0d, u_cg_mon in %0d, u_cg_track in %0d",
+                    standby_checked, standby_open[0] + standby_open[1] + standby_open[2] + standby_open[3],
+                    standby_open[ENGINE], standby_open[MONITOR], standby_open[TRACKER]);
+    end
     foreach (unit_gate[unit]) begin
       if (unit_gate[unit] < 0) continue;
       $display("acs_clock_tb: %-12s high in %0d cycles, %0d outside its windows", UNIT_NAME[unit],
diff -ruN base/tb/acs_tb.sv work/tb/acs_tb.sv
--- base/tb/acs_tb.sv
+++ work/tb/acs_tb.sv
@@ -176,6 +176,8 @@
       "host_reset":   test_host_reset();
       "mbist":        test_mbist();
       "limits":       test_limits();
+      "standby":      test_standby();
+      "standby_cases": test_standby_cases();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
diff -ruN base/tb/acs_tb_model.svh work/tb/acs_tb_model.svh
--- base/tb/acs_tb_model.svh
+++ work/tb/acs_tb_model.svh
@@ -158,6 +158,50 @@
 
   peak_event_t peak_log [4][$];
 
+  // Spectrum monitor image, kept only by the runs that check side energies
+  localparam int WINDOW [64] = '{
+    0, 79, 315, 705, 1247, 1935, 2761, 3719, 4799, 5990, 7281, 8660, 10114, 11628, 13187, 14778,
+    16383, 17989, 19580, 21139, 22653, 24107, 25486, 26777, 27968, 29048, 30006, 30832, 31520, 32062, 32452, 32688,
+    32767, 32688, 32452, 32062, 31520, 30832, 30006, 29048, 27968, 26777, 25486, 24107, 22653, 21139, 19580, 17989,
+    16384, 14778, 13187, 11628, 10114, 8660, 7281, 5990, 4799, 3719, 2761, 1935, 1247, 705, 315, 79};
+  localparam int TWIDDLE_RE [32] = '{
+    32767, 32609, 32137, 31356, 30273, 28898, 27245, 25329, 23170, 20787, 18204, 15446, 12539, 9512, 6393, 3212,
+    0, -3212, -6393, -9512, -12539, -15446, -18204, -20787, -23170, -25329, -27245, -28898, -30273, -31356, -32137, -32609};
+  localparam int TWIDDLE_IM [32] = '{
+    0, -3212, -6393, -9512, -12539, -15446, -18204, -20787, -23170, -25329, -27245, -28898, -30273, -31356, -32137, -32609,
+    -32767, -32609, -32137, -31356, -30273, -28898, -27245, -25329, -23170, -20787, -18204, -15446, -12539, -9512, -6393, -3212};
+  localparam int FRAME = 64;
+  localparam int PUBLISH_AFTER = 17;
+  localparam int SIDE_LAG = 4;
+
+  bit          monitor_image_on = 1'b0;
+  bit          monitor_sure [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
+  int          monitor_count [4] = '{0, 0, 0, 0};
+  bit          frame_open [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  logic [31:0] frame_samples [4][FRAME];
+  longint      power_average [4][FRAME];
+  bit          average_first [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
+  bit          publish_waiting [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  int          publish_sample [4] = '{0, 0, 0, 0};
+  logic [31:0] publish_upper [4];
+  logic [31:0] publish_lower [4];
+  logic [31:0] side_upper_image [4] = '{32'h0, 32'h0, 32'h0, 32'h0};
+  logic [31:0] side_lower_image [4] = '{32'h0, 32'h0, 32'h0, 32'h0};
+  int          publish_count [4] = '{0, 0, 0, 0};
+
+  typedef struct {
+    int          at;
+    logic [31:0] upper;
+    logic [31:0] lower;
+  } side_event_t;
+
+  side_event_t side_log [4][$];
+
+  // Control write that the core performs in a known cycle A, and the cycle A of each path's disable
+  int          timed_at = -1;
+  logic [31:0] timed_value = 32'h0;
+  int          path_off_at [4] = '{-1, -1, -1, -1};
+
   // Output statistics
   bit          seen_output [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
   logic [31:0] last_output [4] = '{32'h0, 32'h0, 32'h0, 32'h0};
@@ -357,6 +401,7 @@
       filter_unsure_until[path] = FOREVER;
     end
     track_restart(path);
+    if (monitor_image_on) monitor_restart(path);
   endfunction
 
   // Forget every memory image, as at power-up
@@ -389,6 +434,7 @@
       seen_output[p] = 1'b1;
       last_output[p] = 32'h0;
       track_restart(p);
+      if (monitor_image_on) monitor_restart(p);
     end
     pending.delete();
     driven_last.delete();
@@ -506,6 +552,7 @@
         end
       end
       if (!replaced) pending.push_back(job);
+      monitor_sample(p, sample.x, cycle, may || replaced);
     end
     driven_last.delete();
   endfunction
@@ -684,6 +731,7 @@
       if (!hold_on || cycle <= hold_unsure_until)
         if (pending.size() > 0 && cycle >= last_start + 64 && pending[0].capture <= cycle - 1) start_job();
     end
+    if (timed_at >= 0 && cycle == timed_at + 1) timed_write_apply();
     capture_samples();
     if (enable_at >= 0 && cycle == enable_at + 1) timed_enable_apply();
     drive_samples();
@@ -739,6 +787,157 @@
     return count;
   endfunction
 
+  // Monitor image updates
+  function automatic longint wrap16(longint value);
+    return longint'($signed(value[15:0]));
+  endfunction
+
+  function automatic int bit_reverse6(int index);
+    int result;
+    result = 0;
+    for (int b = 0; b < 6; b++) result = (result << 1) | ((index >> b) & 1);
+    return result;
+  endfunction
+
+  function automatic void side_set(int path, logic [31:0] upper, logic [31:0] lower);
+    side_upper_image[path] = upper;
+    side_lower_image[path] = lower;
+    side_log[path].push_back('{at: cycle, upper: upper, lower: lower});
+  endfunction
+
+  function automatic void monitor_restart(int path);
+    monitor_sure[path] = 1'b1;
+    path_off_at[path] = -1;
+    monitor_count[path] = 0;
+    frame_open[path] = 1'b0;
+    publish_waiting[path] = 1'b0;
+    average_first[path] = 1'b1;
+    publish_count[path] = 0;
+    side_set(path, 32'h0, 32'h0);
+  endfunction
+
+  // Hold a disabled path's monitor state dropped
+  function automatic void monitor_drop(int path);
+    frame_open[path] = 1'b0;
+    publish_waiting[path] = 1'b0;
+  endfunction
+
+  // Window, FFT, power average and side energies of one finished frame
+  function automatic void monitor_frame(int path);
+    longint work_re [FRAME];
+    longint work_im [FRAME];
+    longint upper;
+    longint lower;
+    for (int j = 0; j < FRAME; j++) begin
+      work_re[bit_reverse6(j)] = (as_signed16(frame_samples[path][j][31:16]) * WINDOW[j] + 64'sd32768) >>> 16;
+      work_im[bit_reverse6(j)] = (as_signed16(frame_samples[path][j][15:0]) * WINDOW[j] + 64'sd32768) >>> 16;
+    end
+    for (int stage = 0; stage < 6; stage++) begin
+      int half;
+      half = 1 << stage;
+      for (int top = 0; top < FRAME; top++) begin
+        int bottom;
+        int k;
+        longint tr;
+        longint ti;
+        longint ar;
+        longint ai;
+        if ((top & half) != 0) continue;
+        bottom = top + half;
+        k = (top % half) * (32 >> stage);
+        tr = (work_re[bottom] * TWIDDLE_RE[k] - work_im[bottom] * TWIDDLE_IM[k] + 64'sd16384) >>> 15;
+        ti = (work_re[bottom] * TWIDDLE_IM[k] + work_im[bottom] * TWIDDLE_RE[k] + 64'sd16384) >>> 15;
+        ar = work_re[top];
+        ai = work_im[top];
+        work_re[top] = wrap16((ar + tr) >>> 1);
+        work_im[top] = wrap16((ai + ti) >>> 1);
+        work_re[bottom] = wrap16((ar - tr) >>> 1);
+        work_im[bottom] = wrap16((ai - ti) >>> 1);
+      end
+    end
+    for (int bin = 0; bin < FRAME; bin++) begin
+      longint power;
+      power = work_re[bin] * work_re[bin] + work_im[bin] * work_im[bin];
+      if (average_first[path]) power_average[path][bin] = power;
+      else power_average[path][bin] = power_average[path][bin] + ((power - power_average[path][bin]) >>> 3);
+    end
+    average_first[path] = 1'b0;
+    upper = 0;
+    lower = 0;
+    for (int bin = 12; bin <= 28; bin++) upper += power_average[path][bin];
+    for (int bin = 36; bin <= 52; bin++) lower += power_average[path][bin];
+    publish_upper[path] = 32'(upper >>> 4);
+    publish_lower[path] = 32'(lower >>> 4);
+  endfunction
+
+  // One sample that the path captured, its cycle 0 given
+  function automatic void monitor_sample(int path, logic [31:0] x, int at, bit unsure);
+    int n;
+    int index;
+    if (!monitor_image_on) return;
+    if (unsure) monitor_sure[path] = 1'b0;
+
+    // A sample in the input register in cycle A of the disable was accepted before the write, so its
+    // publish still lands. Its frame is dropped from cycle A + 1 with the others.
+    if (path_off_at[path] >= 0 && at > path_off_at[path]) begin
+      monitor_drop(path);
+      return;
+    end
+    n = monitor_count[path];
+    monitor_count[path] = (n + 1) % 512;
+    if (publish_waiting[path] && publish_sample[path] == n) begin
+      side_set(path, publish_upper[path], publish_lower[path]);
+      publish_waiting[path] = 1'b0;
+      publish_count[path]++;
+    end
+    if (!ctrl_reg[4]) begin
+      frame_open[path] = 1'b0;
+      return;
+    end
+    index = n % FRAME;
+    if (index == 0) frame_open[path] = ((n / FRAME) % (1 << ctrl_reg[6:5])) == 0;
+    if (!frame_open[path]) return;
+    frame_samples[path][index] = x;
+    if (index == FRAME - 1) begin
+      monitor_frame(path);
+      publish_waiting[path] = 1'b1;
+      publish_sample[path] = (n + PUBLISH_AFTER) % 512;
+      frame_open[path] = 1'b0;
+    end
+  endfunction
+
+  // Whether a side energy read over a host access matches the image
+  function automatic bit side_acceptable(int path, bit lower, int window_start, int window_end, logic [31:0] value);
+    logic [31:0] earlier;
+    bit seen;
+    earlier = 32'h0;
+    seen = 1'b0;
+    for (int k = 0; k < side_log[path].size(); k++) begin
+      logic [31:0] logged;
+      logged = lower ? side_log[path][k].lower : side_log[path][k].upper;
+      if (side_log[path][k].at <= window_start - SIDE_LAG) earlier = logged;
+      else if (side_log[path][k].at <= window_end && logged == value) seen = 1'b1;
+    end
+    return seen || (earlier == value);
+  endfunction
+
+  // Apply a timed control write from cycle A + 1: the cleared paths stop at once, the engine keeps
+  // a job that has started and drops one that waits
+  function automatic void timed_write_apply();
+    logic [31:0] value;
+    value = timed_value & 32'h0000_0f7f;
+    if (value[11:8] < 4) value[11:8] = 4'd4;
+    for (int p = 0; p < 4; p++) begin
+      if (!value[p] && ctrl_reg[p]) begin
+        path_on[p] = 1'b0;
+        drop_pending(p);
+        if (monitor_image_on) monitor_drop(p);
+      end
+    end
+    ctrl_reg = value;
+    timed_at = -1;
+  endfunction
+
   // Apply a timed enable after the capture of cycle A + 1, so that a sample at the port in cycle A is
   // ignored and one in cycle A + 1 is the first of the new run. A job that starts up to three cycles
   // after the restart cycle A + 1 latches the next filter from before the restart.
diff -ruN base/tb/acs_tb_tests.svh work/tb/acs_tb_tests.svh
--- base/tb/acs_tb_tests.svh
+++ work/tb/acs_tb_tests.svh
@@ -1611,3 +1611,273 @@
     restart_tracker_phase();
     check_registers();
   endtask
+
+  // Where a timed disable lands, for the clock request bench
+  string landing = "";
+  int    landing_path = -1;
+  int    landing_sample = -1;
+  int    landing_offset = 0;
+  string landing_unit = "";
+  int    standby_from = -1;
+  int    standby_to = -1;
+
+  // Write CTRL so that the core performs it in the first cycle A at or after the earliest one, and
+  // move the next sample of a path to the port in cycle A plus an offset
+  task automatic ctrl_write_timed(input logic [31:0] value, input int earliest, input int move_path, input int move_offset,
+                                  output int performed);
+    logic [31:0] unused;
+
+    // Let the acknowledge of the last access clear its synchronizer, so the request starts on time
+    wait_hclk(4);
+    forever begin
+      @(negedge hclk);
+      performed = access_cycle_next();
+      if (performed >= earliest) break;
+    end
+    if (performed - cycle < 4) fail($sformatf("bench: timed write for cycle %0d planned too late", performed));
+    if (move_path >= 0) stream_next[move_path] = performed + move_offset;
+    timed_value = value;
+    timed_at = performed;
+    for (int p = 0; p < 4; p++) if (!value[p] && ctrl_reg[p]) path_off_at[p] = performed;
+    host_do(1'b1, ADDR_CTRL, value, BOUND_REGISTER, unused);
+    landing_path = -1;
+    if (timed_at >= 0) fail($sformatf("bench: timed write for cycle %0d acknowledged before it took effect", performed));
+  endtask
+
+  // Disable with sample n of one path at the port in cycle A, or in cycle A - 1 so that the input
+  // register holds it in cycle A. The sample never comes earlier than its regular slot, so the engine
+  // is free for it.
+  task automatic disable_on_sample(input logic [31:0] value, input int path, input int n, input int offset, output int performed);
+    while (!(stream_on[path] && stream_index[path] == n && stream_next[path] - cycle <= 60)) @(negedge clk);
+    landing_path = path;
+    landing_sample = n;
+    landing_offset = offset;
+    landing_unit = "";
+    ctrl_write_timed(value, stream_next[path] - offset, path, offset, performed);
+    note($sformatf("CTRL %08h performed in cycle %0d with sample %0d of path %0d at the port in cycle %0d", value, performed, n,
+                   path, performed + offset));
+  endtask
+
+  // Side energies of one path against the monitor image, over the access window of each read
+  task automatic side_image_expect(input int path);
+    logic [31:0] upper;
+    logic [31:0] lower;
+    reg_read(addr_side_upper(path), upper);
+    if (monitor_sure[path] && !side_acceptable(path, 1'b0, host_req_cycle, host_ack_cycle, upper))
+      fail($sformatf("SIDE_UPPER[%0d] reads %08h, monitor image %08h after %0d publishes since the restart",
+                     path, upper, side_upper_image[path], publish_count[path]));
+    reg_read(addr_side_lower(path), lower);
+    if (monitor_sure[path] && !side_acceptable(path, 1'b1, host_req_cycle, host_ack_cycle, lower))
+      fail($sformatf("SIDE_LOWER[%0d] reads %08h, monitor image %08h after %0d publishes since the restart",
+                     path, lower, side_lower_image[path], publish_count[path]));
+  endtask
+
+  task automatic side_image_expect_all();
+    for (int p = 0; p < 4; p++) side_image_expect(p);
+  endtask
+
+  // Standby: full load, every path disabled in mid-frame, a long quiet stretch, then a restart
+  task automatic test_standby();
+    localparam int SAMPLES = 200;
+    localparam int TARGET = 138;
+    int first;
+    int performed;
+    int published [4];
+    int quiet_from;
+    real window_start;
+
+    watchdog_cycles = 4096 * 45 + 256 * (TARGET + 100) + 40000;
+    if (!read_case("full_load", SAMPLES)) finish_run();
+    bring_up();
+    monitor_image_on = 1'b1;
+
+    note("standby: loading all 32 filters from coef.hex");
+    host_quick = 1'b1;
+    for (int k = 0; k < 4096; k++) coef_write(k >> 7, k & 127, coef_file[k]);
+    host_quick = 1'b0;
+
+    // Full load up to sample 138 of path 0, which is sample 10 of frame 2, and sample 137 of the others
+    scenario_mode = 1'b1;
+    reg_write(ADDR_CTRL, 32'h0000_081f);
+    first = next_free_cycle() + 20;
+    start_streams(4'hf, first, SAMPLES, STREAM_SCENARIO);
+    stream_left[0] = TARGET + 1;
+    for (int p = 1; p < 4; p++) stream_left[p] = TARGET;
+    spacing_check = 1'b1;
+    note($sformatf("standby: full load from cycle %0d, every frame monitored", first));
+
+    // Frame 0 is published at sample 80
+    wait_cycles(first + 256 * 100 - cycle);
+    side_image_expect_all();
+    for (int p = 0; p < 4; p++) begin
+      if (publish_count[p] != 1) fail($sformatf("bench: path %0d has %0d publishes in the image before the disable", p, publish_count[p]));
+      published[p] = publish_count[p];
+    end
+
+    note("standby: every path disabled on sample 138 of path 0, the monitor left on");
+    landing = "standby, CTRL 00000810 on sample 138 = 64F+10 of path 0";
+    disable_on_sample(32'h0000_0810, 0, TARGET, 0, performed);
+    drain();
+    spacing_check = 1'b0;
+
+    // Start after the later of the monitor bound (A + 12) and the tracker's run-on after the last
+    // output (strobe 33 cycles after it, closed 2 cycles after the strobe), then 16 quiet cycles as
+    // in the idle run
+    port_noise = 1'b0;
+    quiet_from = max_int(performed + 12, last_output_cycle + 35);
+    wait_cycles(quiet_from + 16 - cycle);
+    note($sformatf("standby: quiet stretch from cycle %0d, disable performed in cycle %0d, last output in cycle %0d",
+                   cycle, performed, last_output_cycle));
+    standby_from = cycle;
+    window_start = $realtime;
+    wait_cycles(20000);
+    standby_to = cycle;
+    $display("FIGURE standby_start_ns %0d", longint'(window_start));
+    $display("FIGURE standby_end_ns %0d", longint'($realtime));
+    port_noise = 1'b1;
+
+    note("standby: side energies kept while every path is disabled");
+    reg_expect(ADDR_CTRL, 32'h0000_0810);
+    side_image_expect_all();
+    for (int p = 0; p < 4; p++) begin
+      if (publish_count[p] != published[p]) fail($sformatf("bench: path %0d published in the image after the disable", p));
+      if (side_upper_image[p] === 32'h0 || side_lower_image[p] === 32'h0)
+        fail($sformatf("bench: side energies of path %0d are 0 before the disable", p));
+    end
+
+    // Restart in manual mode, which the bench's own images follow without the scenario files
+    note("standby: restart in manual mode, side energies cleared, filtering and the monitor resume");
+    scenario_mode = 1'b0;
+    for (int p = 0; p < 4; p++) set_manual(p, 3, p);
+    reg_write(ADDR_CTRL, 32'h0000_081f);
+    side_image_expect_all();
+    first = next_free_cycle() + 8;
+    start_streams(4'hf, first, 84, STREAM_RANDOM);
+    wait_cycles(first + 256 * 84 - cycle);
+    drain();
+    side_image_expect_all();
+    for (int p = 0; p < 4; p++) begin
+      if (publish_count[p] != 1) fail($sformatf("bench: path %0d has %0d publishes in the image after the restart", p, publish_count[p]));
+      path_status_expect(p);
+    end
+    check_registers();
+  endtask
+
+  // Landings of the directed disables: on a sample at the port in cycle A, on the same sample at the
+  // port one cycle earlier so that the input register holds it in cycle A, or some cycles after cycle 0
+  // of sample 127 of path 0, the last of frame 1
+  localparam int LANDINGS = 7;
+  localparam int BOUNDARY = 6;
+  localparam string LANDING_NAME [LANDINGS] = '{"64F", "64F+10", "64F+63", "64(F+1)+16", "FFT pass", "power pass", "64(F+1)+16"};
+  localparam int LANDING_SAMPLE [LANDINGS] = '{128, 138, 127, 144, -1, -1, 144};
+  localparam int LANDING_OFFSET [LANDINGS] = '{0, 0, 0, 0, 0, 0, -1};
+  localparam int LANDING_AFTER [LANDINGS] = '{0, 0, 0, 0, 250, 750, 0};
+
+  // One directed disable of every path after a restart under full load
+  task automatic standby_case(input int number, input int kind, input int path, input logic [31:0] value);
+    int first;
+    int performed;
+    int last_port;
+    logic [31:0] kept_upper;
+    logic [31:0] kept_lower;
+    logic [31:0] frame0_upper;
+
+    reg_write(ADDR_CTRL, 32'h0000_081f);
+    side_image_expect_all();
+    first = next_free_cycle() + 8;
+    start_streams(4'hf, first, 0, STREAM_RANDOM);
+    wait_cycles(first + 256 * 84 - cycle);
+    side_image_expect(path);
+    frame0_upper = side_upper_image[path];
+
+    if (LANDING_SAMPLE[kind] >= 0) begin
+      landing = $sformatf("CTRL %08h on sample %0d = %s of path %0d", value, LANDING_SAMPLE[kind], LANDING_NAME[kind], path);
+      if (LANDING_OFFSET[kind] < 0) landing = {landing, " in the input register in cycle A"};
+      note($sformatf("case %0d: %s", number, landing));
+      disable_on_sample(value, path, LANDING_SAMPLE[kind], LANDING_OFFSET[kind], performed);
+    end else begin
+      while (stream_index[0] < 128) @(negedge clk);
+      last_port = stream_next[0] - 256;
+      landing = $sformatf("CTRL %08h %0d cycles after sample 127 = 64F+63 of path 0, in its %s", value, LANDING_AFTER[kind],
+                          LANDING_NAME[kind]);
+      landing_path = 0;
+      landing_sample = -1;
+      landing_unit = (LANDING_AFTER[kind] < 500) ? "fft" : "power";
+      note($sformatf("case %0d: %s", number, landing));
+      wait_cycles(last_port + 1 + LANDING_AFTER[kind] - 60 - cycle);
+      ctrl_write_timed(value, last_port + 1 + LANDING_AFTER[kind], -1, 0, performed);
+      note($sformatf("CTRL %08h performed in cycle %0d, %0d cycles after cycle 0 of sample 127 of path 0", value, performed,
+                     performed - last_port - 1));
+    end
+
+    // Read the landing path at once, so that a publish after the disable shows against this value
+    if (LANDING_SAMPLE[kind] == 144) side_image_expect(path);
+    kept_upper = side_upper_image[path];
+    kept_lower = side_lower_image[path];
+    if (kind == BOUNDARY && kept_upper === frame0_upper)
+      fail($sformatf("bench: frames 0 and 1 of path %0d give the same upper side energy, so case %0d cannot show the publish",
+                     path, number));
+
+    // Samples keep coming to the disabled paths for eight more slots
+    wait_cycles(8 * 256);
+    stop_streams();
+    drain();
+    reg_expect(ADDR_CTRL, value);
+    side_image_expect_all();
+
+    // Frame 1 is published only on a sample accepted before cycle A, and nothing is published later
+    if (LANDING_SAMPLE[kind] == 144) begin
+      if (publish_count[path] != ((LANDING_OFFSET[kind] < 0) ? 2 : 1))
+        fail($sformatf("bench: path %0d has %0d publishes in the image after case %0d", path, publish_count[path], number));
+      if (side_upper_image[path] !== kept_upper || side_lower_image[path] !== kept_lower)
+        fail($sformatf("bench: side energies of path %0d changed in the image after the disable", path));
+    end
+  endtask
+
+  // Disables on chosen samples and passes of a monitored frame, with the monitor left on and off
+  task automatic test_standby_cases();
+    int first;
+    int performed;
+
+    watchdog_cycles = 15 * 256 * 165 + 60000;
+    bring_up();
+    monitor_image_on = 1'b1;
+    for (int p = 0; p < 4; p++) begin
+      set_manual(p, 2, p);
+      load_random_filter(8 + p, 4096);
+    end
+
+    // Sample landings rotate over the paths, and the passes are timed on path 0
+    for (int k = 0; k < 12; k++) begin
+      int kind;
+      kind = k % 6;
+      standby_case(k, kind, (LANDING_SAMPLE[kind] >= 0) ? (kind + k / 6) % 4 : 0, (k < 6) ? 32'h0000_0810 : 32'h0000_0800);
+    end
+
+    note("case 12: path 0 alone disabled on its sample 144 = 64(F+1)+16, the other paths publish frame 1");
+    reg_write(ADDR_CTRL, 32'h0000_081f);
+    first = next_free_cycle() + 8;
+    start_streams(4'hf, first, 152, STREAM_RANDOM);
+    landing = "CTRL 0000081e on sample 144 = 64(F+1)+16 of path 0";
+    disable_on_sample(32'h0000_081e, 0, 144, 0, performed);
+    wait_cycles(first + 256 * 152 - cycle);
+    drain();
+    side_image_expect_all();
+    for (int p = 1; p < 4; p++)
+      if (publish_count[p] != 2) fail($sformatf("bench: path %0d has %0d publishes in the image, 2 expected", p, publish_count[p]));
+    if (publish_count[0] != 1) fail($sformatf("bench: path 0 has %0d publishes in the image, 1 expected", publish_count[0]));
+    landing = "CTRL 00000800 after the samples have stopped";
+    reg_write(ADDR_CTRL, 32'h0000_0800);
+    side_image_expect_all();
+
+    // Publish sample at the port in cycle A - 1, whose publish lands after the disable and is then kept
+    standby_case(13, BOUNDARY, 2, 32'h0000_0810);
+    standby_case(14, BOUNDARY, 3, 32'h0000_0800);
+
+    // Restart after the last case, which must clear the kept side energies
+    note("restart after case 14, side energies cleared");
+    reg_write(ADDR_CTRL, 32'h0000_081f);
+    side_image_expect_all();
+    for (int p = 0; p < 4; p++) path_status_expect(p);
+    check_registers();
+  endtask
