--- a/model/acs_model.py
+++ b/model/acs_model.py
@@ -42,6 +42,12 @@
 UPPER_BINS = range(12, 29)
 LOWER_BINS = range(36, 53)
 
+# The model counts samples and not cycles of the monitor's clock, so it has no time base. It takes only
+# the spacings that the stall window decides and refuses those between, whose outcome the phase of the
+# time base sets.
+STALL_KEPT_CYCLES = 1025
+STALL_DROPPED_CYCLES = 2049
+
 
 # Integer helpers
 
@@ -378,6 +384,27 @@
         self.enabled = True
         self.restart()
 
+    def frame_active(self):
+        """A monitored frame is under capture or its result waits for the publish sample. The model
+        processes a frame at its last sample, so its load, FFT and power pass count as waiting."""
+        return self.frame_valid or self.pending is not None
+
+    def gap(self, cycles):
+        """Space the path's next sample the given number of core cycles after its last one, or stop the
+        path for that long. Return True when the stall drops the active frame, which publishes nothing,
+        keeps the side energies and makes the next monitored frame start a new average. A gap between
+        the window's bounds with a frame active raises ValueError."""
+        if not self.enabled or not self.frame_active() or cycles <= STALL_KEPT_CYCLES:
+            return False
+        if cycles < STALL_DROPPED_CYCLES:
+            raise ValueError("a gap of %d cycles with a frame active is kept or dropped by the time base's phase"
+                             % cycles)
+        self.frame = []
+        self.frame_valid = False
+        self.pending = None
+        self.averages = None
+        return True
+
     def step(self, sample):
         if not self.enabled:
             return None
@@ -448,11 +475,12 @@
 
 # Whole block
 
-def run_block(filters, inputs, enabled, settings, changes=None, filter_length=TAPS):
+def run_block(filters, inputs, enabled, settings, changes=None, filter_length=TAPS, gaps=None):
     """Run the enabled paths over inputs[p][n]; changes maps n to settings updates applied before sample n.
 
     A change of path_enable disables a path, whose later samples are ignored, or enables it again with a
-    restart, from which its samples count from 0.
+    restart, from which its samples count from 0. gaps maps n to {path: cycles}, the spacing in core
+    cycles before that path's sample n where it differs from the schedule.
     """
     models = [PathModel(path, filters, settings, filter_length) for path in range(NUM_PATHS)]
     records = [[] for _ in range(NUM_PATHS)]
@@ -466,6 +494,8 @@
                     models[path].enable()
                 else:
                     models[path].disable()
+            if path in (gaps or {}).get(n, {}):
+                models[path].gap(gaps[n][path])
             if path in enabled and n < len(inputs[path]) and models[path].enabled:
                 records[path].append(models[path].step(inputs[path][n]))
     return models, records
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -400,6 +400,154 @@
     assert models[0].registers()[1:3] == [0, 0]
 
 
+def test_stall_window_bounds():
+    filters = [[(16384, 0)] + [(0, 0)] * (acs.TAPS - 1)] * acs.NUM_FILTERS
+    samples = tone(200, 20000, 20)
+    reference = acs.PathModel(0, filters, acs.Settings())
+    expected = [reference.step(sample) for sample in samples]
+
+    # a gap up to the window's start keeps the frame under capture
+    path = acs.PathModel(0, filters, acs.Settings())
+    records = [path.step(sample) for sample in samples[:30]]
+    assert not path.gap(acs.STALL_KEPT_CYCLES)
+    records += [path.step(sample) for sample in samples[30:]]
+    assert records == expected
+
+    # a gap past the window's end drops it
+    path = acs.PathModel(0, filters, acs.Settings())
+    for sample in samples[:30]:
+        path.step(sample)
+    assert path.gap(acs.STALL_DROPPED_CYCLES)
+    assert not path.frame_active()
+
+    # the time base's phase decides the gaps in between, which the model refuses
+    for cycles in (acs.STALL_KEPT_CYCLES + 1, acs.STALL_DROPPED_CYCLES - 1):
+        path = acs.PathModel(0, filters, acs.Settings())
+        for sample in samples[:30]:
+            path.step(sample)
+        try:
+            path.gap(cycles)
+        except ValueError as error:
+            print("    gap of %d cycles refused (%s)" % (cycles, error))
+        else:
+            raise AssertionError("a gap of %d cycles was decided" % cycles)
+
+    # with no frame in the monitor any gap is kept, here in an unmonitored frame at decimation 1
+    path = acs.PathModel(0, filters, acs.Settings(decimation=1))
+    for sample in samples[:100]:
+        path.step(sample)
+    assert not path.frame_active()
+    assert not path.gap(5000) and not path.gap(1500)
+
+
+def without_publish(records):
+    return [(record.output, record.filter_index, record.mute, record.changed, record.fill, record.peak16)
+            for record in records]
+
+
+def test_stall_drops_the_frame_in_each_state():
+    filters = [[(16384, 0)] + [(0, 0)] * (acs.TAPS - 1)] * acs.NUM_FILTERS
+    samples = tone(64, 20000, 20) + tone(64, 6000, 20) + tone(64, 12000, 18) + tone(72, 9000, 22)
+    reference = acs.PathModel(0, filters, acs.Settings())
+    expected = [reference.step(sample) for sample in samples]
+    assert [n for n, record in enumerate(expected) if record.published] == [80, 144, 208]
+    _, fresh_upper, fresh_lower = acs.monitor_frame(samples[128:192], None)
+    assert [fresh_upper, fresh_lower] != reference.registers()[1:3]
+
+    # last sample before the stall: frame 0 waiting and frame 1 under capture, frame 1 under capture,
+    # frame 1 waiting for its publish (in the model also for its load, FFT and power pass)
+    cases = {74: [208], 90: [80, 208], 127: [80, 208]}
+    for last, publishes in cases.items():
+        path = acs.PathModel(0, filters, acs.Settings())
+        records = [path.step(sample) for sample in samples[:last + 1]]
+        kept = path.registers()[1:3]
+        assert path.gap(3000)
+        for n in range(last + 1, len(samples)):
+            records.append(path.step(samples[n]))
+            if n < 208:
+                assert path.registers()[1:3] == kept, (last, n)
+        assert [n for n, record in enumerate(records) if record.published] == publishes, last
+
+        # the next monitored frame starts a new average, and the controller keeps its filter until then
+        assert path.registers()[1:3] == [fresh_upper, fresh_lower], last
+        assert all(record.filter_index == records[last].filter_index for record in records[last:209]), last
+        if publishes[0] == 80:
+            assert without_publish(records) == without_publish(expected), last
+        print("    stall after sample %d: side energies kept at %08x, frame 2 published %08x on a new average"
+              % (last, kept[0], fresh_upper))
+
+
+def test_stall_resume_at_a_frame_start():
+    filters = [[(16384, 0)] + [(0, 0)] * (acs.TAPS - 1)] * acs.NUM_FILTERS
+    samples = tone(64, 20000, 20) + tone(64, 6000, 20) + tone(96, 12000, 18)
+
+    # the resuming sample 64 opens frame 1, which is monitored and starts a new average
+    path = acs.PathModel(0, filters, acs.Settings())
+    records = [path.step(sample) for sample in samples[:64]]
+    assert path.gap(2049)
+    records += [path.step(sample) for sample in samples[64:145]]
+    assert path.registers()[1:3] == list(acs.monitor_frame(samples[64:128], None)[1:])
+    records += [path.step(sample) for sample in samples[145:]]
+    assert [n for n, record in enumerate(records) if record.published] == [144, 208]
+
+    # at decimation 1 frame 1 is not selected, so frame 2 is the next monitored one
+    path = acs.PathModel(0, filters, acs.Settings(decimation=1))
+    records = [path.step(sample) for sample in samples[:64]]
+    assert path.gap(4000)
+    records += [path.step(sample) for sample in samples[64:]]
+    assert [n for n, record in enumerate(records) if record.published] == [208]
+    _, upper, lower = acs.monitor_frame(samples[128:192], None)
+    assert path.registers()[1:3] == [upper, lower]
+
+    # a resume inside a frame is not captured, and nothing is published at the dropped frame's point
+    path = acs.PathModel(0, filters, acs.Settings())
+    records = [path.step(sample) for sample in samples[:100]]
+    assert path.gap(2500)
+    records += [path.step(sample) for sample in samples[100:]]
+    assert [n for n, record in enumerate(records) if record.published] == [80, 208]
+
+
+def test_stall_leaves_other_paths_unchanged():
+    filters = [[(16384, 0)] + [(0, 0)] * (acs.TAPS - 1)] * acs.NUM_FILTERS
+    inputs = [tone(240, 20000, 14 + 6 * path) for path in range(acs.NUM_PATHS)]
+    inputs[0] = tone(240, 20000, 2)
+    _, plain = acs.run_block(filters, inputs, range(acs.NUM_PATHS), acs.Settings())
+    gaps = {40: {0: 5000}, 120: {2: acs.STALL_KEPT_CYCLES}}
+    models, records = acs.run_block(filters, inputs, range(acs.NUM_PATHS), acs.Settings(), gaps=gaps)
+    assert [n for n, record in enumerate(records[0]) if record.published] == [144, 208]
+    assert without_publish(records[0]) == without_publish(plain[0])
+    for path in range(1, acs.NUM_PATHS):
+        assert records[path] == plain[path], path
+        assert [n for n, record in enumerate(records[path]) if record.published] == [80, 144, 208]
+
+    # a stall across a disable changes nothing, since the disable has already dropped the frame
+    changes = {100: {"path_enable": (False, True, True, True)}}
+    _, disabled = acs.run_block(filters, inputs, range(acs.NUM_PATHS), acs.Settings(), changes)
+    models, records = acs.run_block(filters, inputs, range(acs.NUM_PATHS), acs.Settings(), changes,
+                                    gaps={150: {0: 9000}})
+    assert records == disabled and not models[0].frame_active()
+
+
+def test_stall_tells_release_3_1_from_3_0():
+    # Upper side band tone at bin 16 (+130 kHz), a stop after sample 31 of frame 0, and a register read
+    # of SIDE_UPPER after sample 100. Release 3.0 ignores the stop and publishes frame 0 at sample 80.
+    filters = [[(16384, 0)] + [(0, 0)] * (acs.TAPS - 1)] * acs.NUM_FILTERS
+    samples = tone(160, 20000, 16)
+    release_3_0 = acs.PathModel(0, filters, acs.Settings())
+    records_3_0 = [release_3_0.step(sample) for sample in samples[:101]]
+    path = acs.PathModel(0, filters, acs.Settings())
+    records = [path.step(sample) for sample in samples[:32]]
+    assert path.gap(3000)
+    records += [path.step(sample) for sample in samples[32:101]]
+    assert records_3_0[80].published and release_3_0.registers()[1] > 0
+    side_upper = path.registers()[1]
+    assert not any(record.published for record in records) and side_upper == 0
+    records += [path.step(sample) for sample in samples[101:145]]
+    assert records[144].published and path.registers()[1] > 0
+    print("    SIDE_UPPER after sample 100: %08x without the stall drop, %08x with it"
+          % (release_3_0.registers()[1], side_upper))
+
+
 # Stored scenario files
 
 def test_stored_scenarios_match_the_model():
@@ -475,6 +623,25 @@
     print("    negative test: unused tap reported (%s)" % mismatches[0])
 
 
+def test_negative_stall_ignored_is_rejected():
+    # Release 3.0's monitor keeps a stalled frame, as a gap that drops nothing does here
+    original = acs.PathModel.gap
+    acs.PathModel.gap = lambda self, cycles: False
+    try:
+        for test in (test_stall_window_bounds, test_stall_drops_the_frame_in_each_state,
+                     test_stall_resume_at_a_frame_start, test_stall_leaves_other_paths_unchanged,
+                     test_stall_tells_release_3_1_from_3_0):
+            try:
+                test()
+            except AssertionError as error:
+                line = traceback.extract_tb(error.__traceback__)[-1].lineno
+                print("    negative test: %s failed at line %d with stalls ignored" % (test.__name__, line))
+            else:
+                raise AssertionError("%s passed with stalls ignored" % test.__name__)
+    finally:
+        acs.PathModel.gap = original
+
+
 def main():
     global cases_directory
     parser = argparse.ArgumentParser(description="Run the Mondego-ACS reference model self-checks.")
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
--- a/tb/acs_clock_tb.sv
+++ b/tb/acs_clock_tb.sv
@@ -6,6 +6,7 @@
 
   string gate_name [$];
   logic  gate_enable [$];
+  int    gate_rises [$];
   string macro_name [$];
   int    macro_bare_edges [$];
   int    macro_access_edges [$];
@@ -36,6 +37,7 @@
   function automatic int add_gate(string path);
     gate_name.push_back(parent_of(short_name(path)));
     gate_enable.push_back(1'bx);
+    gate_rises.push_back(0);
     return gate_name.size() - 1;
   endfunction
 
@@ -48,8 +50,8 @@
 
 endpackage
 
-// Mirror of one clock gate enable
-module acs_clock_gate_watch (input wire enable);
+// Mirror of one clock gate enable, with a count of its gated clock edges
+module acs_clock_gate_watch (input wire enable, input wire clock_out);
   int index = -1;
 
   initial begin
@@ -58,6 +60,7 @@
   end
 
   always @(enable) if (index >= 0) acs_clock_pkg::gate_enable[index] = enable;
+  always @(posedge clock_out) if (index >= 0) acs_clock_pkg::gate_rises[index]++;
 endmodule
 
 // Count the clock edges of one macro that come without an access
@@ -72,7 +75,8 @@
   end
 endmodule
 
-bind sg13g2_slgcp_1 acs_clock_gate_watch clock_watch (.enable(GATE));
+bind sg13g2_slgcp_1 acs_clock_gate_watch clock_watch (.enable(GATE), .clock_out(GCLK));
+bind sg13g2_lgcp_1 acs_clock_gate_watch clock_watch (.enable(GATE), .clock_out(GCLK));
 bind RM_IHPSG13_1P_256x64_c2_bm_bist acs_clock_macro_watch clock_watch (.clock(A_CLK), .access(A_MEN | A_BIST_MEN));
 bind RM_IHPSG13_1P_256x32_c2_bm_bist acs_clock_macro_watch clock_watch (.clock(A_CLK), .access(A_MEN | A_BIST_MEN));
 bind RM_IHPSG13_2P_256x32_c2_bm_bist acs_clock_macro_watch clock_watch (.clock(A_CLK), .access(A_MEN | A_BIST_MEN | B_MEN | B_BIST_MEN));
@@ -102,6 +106,14 @@
   localparam int RESTART_RUN_ON = 1;
   localparam int DISABLE_RUN_ON = 12;
 
+  // A stalled path's frame is dropped on a wrap of the monitor's 10-bit time base, 1,025 to 2,048
+  // cycles after the path's last sample. The bound counts from the latest of these cycles, so the
+  // run-on after the drop itself must keep to it too.
+  localparam int STALL_WINDOW_START = 1025;
+  localparam int STALL_WINDOW_END = 2048;
+  localparam int STALL_RUN_ON = 12;
+  localparam int TIME_BASE_WRAP = 1023;
+
   // Offsets of the specification's schedules in clk cycles. The BIST offsets count from the clock
   // edges that first and last sample mbist_en high.
   localparam int OUTPUT_CYCLE = 71;
@@ -130,6 +142,12 @@
   int macro_edges_seen [$];
   int macro_violations = 0;
 
+  // Spare clock gates of a netlist: a used one is judged with the unit it serves, the others apart
+  localparam int SPARE_APART = -2;
+  string spare_used_unit [string];
+  int    spare_gates_apart = 0;
+  int    spare_gates_used = 0;
+
   // Reset and BIST images
   int          core_reset_until = FOREVER;
   int          host_reset_until = FOREVER;
@@ -195,6 +213,28 @@
   int    standby_checked = 0;
   int    standby_open [UNITS] = '{UNITS{0}};
 
+  // Image of the monitor's time base and seen flags, which move on the edges of the monitor clock
+  int         monitor_rises_seen = 0;
+  int         monitor_last_open = -1;
+  int         time_base = 0;
+  logic [3:0] sample_seen = '0;
+  logic [3:0] sample_valid_before = '0;
+  bit         wrap_before = 1'b0;
+  int         stall_drop_at [4] = '{-1, -1, -1, -1};
+
+  // Stall with no other frame in progress: last sample, window end W, drop D from the time base image
+  bit    stall_watch = 1'b0;
+  int    stall_path = -1;
+  int    stall_sample = -1;
+  int    stall_last = -1;
+  int    stall_at = -1;
+  int    stall_drop = -1;
+  int    stall_judged = -1;
+  int    stall_after_window [$];
+  int    stall_after_drop [$];
+  int    stalls_undropped = 0;
+  int    stalls_unmeasured = 0;
+
   // Figures of the run
   int longest_path_run_on = -1;
   int path_fall_at [4] = '{-1, -1, -1, -1};
@@ -222,13 +262,58 @@
     return -1;
   endfunction
 
+  // Read the used spare clock gates, each with the root gate of the unit it serves
+  function automatic void read_spare_gates();
+    string text;
+    string item;
+    if (!$value$plusargs("spare_gates=%s", text)) return;
+    text = {text, ","};
+    item = "";
+    for (int k = 0; k < text.len(); k++) begin
+      int split;
+      if (text[k] != ",") begin
+        item = {item, text.substr(k, k)};
+        continue;
+      end
+      split = -1;
+      for (int c = 0; c < item.len(); c++) if (item[c] == ":") split = c;
+      if (split > 0 && split < item.len() - 1) spare_used_unit[item.substr(0, split - 1)] = item.substr(split + 1, item.len() - 1);
+      else if (item != "") fail($sformatf("spare gate entry %s is not NAME:ROOT_GATE", item));
+      item = "";
+    end
+  endfunction
+
+  function automatic int spare_unit(string name);
+    if (!spare_used_unit.exists(name)) begin
+      spare_gates_apart++;
+      return SPARE_APART;
+    end
+    for (int unit = 0; unit < UNITS; unit++) begin
+      if (spare_used_unit[name] == UNIT_NAME[unit]) begin
+        spare_gates_used++;
+        note($sformatf("used spare clock gate %s judged with %s", name, UNIT_NAME[unit]));
+        return unit;
+      end
+    end
+    fail($sformatf("used spare clock gate %s serves %s, which is no root gate", name, spare_used_unit[name]));
+    return -1;
+  endfunction
+
   function automatic void enlist_gates();
     foreach (unit_gate[unit]) unit_gate[unit] = -1;
+    read_spare_gates();
     foreach (acs_clock_pkg::gate_name[k]) begin
       bit root;
       int unit;
-      unit = unit_of(acs_clock_pkg::gate_name[k], root);
-      if (unit < 0) fail($sformatf("clock gate %s belongs to no known unit", acs_clock_pkg::gate_name[k]));
+      string name;
+      name = acs_clock_pkg::gate_name[k];
+      root = 1'b0;
+      if (name.len() > 6 && name.substr(0, 5) == "spare_") begin
+        unit = spare_unit(name);
+      end else begin
+        unit = unit_of(name, root);
+        if (unit < 0) fail($sformatf("clock gate %s belongs to no known unit", name));
+      end
       if (root) unit_gate[unit] = k;
       gate_unit.push_back(unit);
       gate_high.push_back(0);
@@ -237,6 +322,12 @@
     end
     foreach (unit_gate[unit])
       if (unit_gate[unit] < 0) fail($sformatf("root gate %s not found", UNIT_NAME[unit]));
+    foreach (spare_used_unit[name]) begin
+      bit found;
+      found = 1'b0;
+      foreach (acs_clock_pkg::gate_name[k]) if (acs_clock_pkg::gate_name[k] == name) found = 1'b1;
+      if (!found) fail($sformatf("used spare clock gate %s is not in the design", name));
+    end
     foreach (acs_clock_pkg::macro_name[k]) begin
       macro_edges_seen.push_back(0);
       macro_edges_counted.push_back(0);
@@ -247,6 +338,8 @@
       fail($sformatf("%0d SRAM macros found, 13 expected", acs_clock_pkg::macro_name.size()));
     note($sformatf("watching %0d clock gates and %0d SRAM macros", acs_clock_pkg::gate_name.size(),
                    acs_clock_pkg::macro_name.size()));
+    if (spare_gates_apart + spare_gates_used > 0)
+      note($sformatf("%0d spare clock gates apart, which must stay closed, and %0d used", spare_gates_apart, spare_gates_used));
   endfunction
 
   // BIST windows from the mbist_en samples of the last clock edges
@@ -319,6 +412,7 @@
     frame_publish[path].delete();
     frame_capturing[path].delete();
     monitor_frame_until[path] = -1;
+    stall_drop_at[path] = -1;
   endfunction
 
   // Control register written by a performed access
@@ -340,6 +434,7 @@
 
     // Measure from a disable of every path to the next control write, outside the BIST
     if (disable_all) disable_closed();
+    if (stall_watch) stall_closed("control write");
     if (value[3:0] == 4'h0 && control_now[3:0] != 4'h0 && !bist_high_within(0, BIST_SETTLED) && bench.mbist_en !== 1'b1) begin
       disable_all = 1'b1;
       disable_at = access_cycle;
@@ -367,6 +462,81 @@
     disable_all = 1'b0;
   endfunction
 
+  function automatic string offset_text(int value);
+    return (value < 0) ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
+  endfunction
+
+  // Follow the monitor's time base and seen flags, and note the cycle D in which a frame would drop
+  // The monitor leaves reset on the second clk edge after the core reset port rises.
+  function automatic void follow_time_base();
+    int rises;
+    bit wrap;
+    logic [3:0] valid;
+    if (unit_gate[MONITOR] < 0) return;
+    rises = acs_clock_pkg::gate_rises[unit_gate[MONITOR]];
+    if (bench.rst_n !== 1'b1 || cycle <= core_reset_until || (core_reset_until != FOREVER && cycle == core_reset_until + 1)) begin
+      time_base = 0;
+      sample_seen = '0;
+    end else if (rises != monitor_rises_seen) begin
+      time_base = (time_base + 1) % (TIME_BASE_WRAP + 1);
+      sample_seen = sample_valid_before | (sample_seen & ~{4{wrap_before}});
+    end
+    monitor_rises_seen = rises;
+    wrap = time_base == TIME_BASE_WRAP;
+    for (int p = 0; p < 4; p++) begin
+      valid[p] = last_capture[p] == cycle;
+      if (wrap && !sample_seen[p] && !valid[p] && frame_publish[p].size() > 0 && !count_unsure[p] && stall_drop_at[p] < 0)
+        stall_drop_at[p] = cycle;
+    end
+    sample_valid_before = valid;
+    wrap_before = wrap;
+  endfunction
+
+  // Drop a frame still in progress at the end of its path's stall window, and measure the monitor
+  // clock from there when no other frame is in progress
+  function automatic void stall_reached(int path);
+    frame_publish[path].delete();
+    frame_capturing[path].delete();
+    monitor_frame_until[path] = cycle + STALL_RUN_ON - 1;
+    for (int p = 0; p < 4; p++) if (frame_publish[p].size() > 0 || count_unsure[p]) return;
+    stall_watch = 1'b1;
+    stall_path = path;
+    stall_sample = sample_count[path];
+    stall_last = last_capture[path];
+    stall_at = cycle;
+    stall_drop = stall_drop_at[path];
+    stall_judged = -1;
+  endfunction
+
+  // Report the cycle from which the monitor clock stayed closed after a stall
+  function automatic void stall_closed(string ending);
+    int after_window;
+    int after_drop;
+    stall_watch = 1'b0;
+    if (monitor_last_open >= stall_judged && stall_judged < stall_at + STALL_RUN_ON - 1) begin
+      stalls_unmeasured++;
+      note($sformatf("stall of path %0d not measured: %s before the bound, u_cg_mon still open", stall_path, ending));
+      return;
+    end
+    after_window = monitor_last_open + 1 - stall_at;
+    after_drop = monitor_last_open + 1 - stall_drop;
+    stall_after_window.push_back(after_window);
+    if (stall_drop >= 0) stall_after_drop.push_back(after_drop);
+    else stalls_undropped++;
+    $display("acs_clock_tb: mon_closed_after_stall W%s D%s path %0d after sample %0d in cycle %0d (W = cycle %0d, D = cycle %0d)",
+             offset_text(after_window), (stall_drop >= 0) ? offset_text(after_drop) : " not found", stall_path, stall_sample,
+             stall_last, stall_at, stall_drop);
+    if (after_window > STALL_RUN_ON)
+      fail($sformatf("u_cg_mon closed only from cycle W%s after the stall of path %0d with its last sample in cycle %0d, bound W+%0d",
+                     offset_text(after_window), stall_path, stall_last, STALL_RUN_ON));
+    else if (stall_drop >= 0 && after_drop > STALL_RUN_ON)
+      fail($sformatf("u_cg_mon closed only from cycle D%s after the drop of path %0d in cycle %0d, over the bound for a drop at W",
+                     offset_text(after_drop), stall_path, stall_drop));
+    if (stall_drop >= 0 && (stall_drop - stall_last < STALL_WINDOW_START || stall_drop > stall_at))
+      fail($sformatf("bench: time base image drops path %0d in cycle %0d, outside the window after its sample in cycle %0d",
+                     stall_path, stall_drop, stall_last));
+  endfunction
+
   function automatic int macro_index(string part);
     foreach (acs_clock_pkg::macro_name[k])
       for (int c = 0; c + part.len() <= acs_clock_pkg::macro_name[k].len(); c++)
@@ -442,8 +612,10 @@
     engine_last_start = start;
     if (start + OUTPUT_CYCLE - 1 > engine_until) engine_until = start + OUTPUT_CYCLE - 1;
     if (control_now[4]) monitor_wake_until = cycle + SAMPLE_RUN_ON;
+    if (control_now[4] && stall_watch) stall_closed($sformatf("sample of path %0d", path));
     if (!sure || cycle - last_capture[path] < 64) count_unsure[path] = 1'b1;
     last_capture[path] = cycle;
+    stall_drop_at[path] = -1;
     if (count_unsure[path]) return;
     sample_count[path]++;
     number = sample_count[path];
@@ -521,8 +693,10 @@
       core_reset_until = cycle + 1;
       core_reset();
       if (disable_all) disable_closed();
+      if (stall_watch) stall_closed("core reset");
     end
     if (disable_all && bench.mbist_en === 1'b1) disable_closed();
+    if (stall_watch && bench.mbist_en === 1'b1) stall_closed("memory BIST");
 
     // Drop every frame when the BIST hold rises and restart every path after its exit
     if (bist_samples[BIST_FIRST] && !bist_samples[BIST_FIRST + 1]) frames_dropped(1'b0);
@@ -534,6 +708,10 @@
         count_unsure[p] = crowded;
       end
     end
+
+    // Drop the frames whose paths have sent no sample up to the end of the stall window
+    for (int p = 0; p < 4; p++)
+      if (frame_publish[p].size() > 0 && !count_unsure[p] && cycle - last_capture[p] >= STALL_WINDOW_END) stall_reached(p);
   end
 
   always @(negedge bench.rst_n) core_reset_pulses++;
@@ -571,6 +749,7 @@
       enlisted = 1'b1;
       enlist_gates();
     end
+    follow_time_base();
 
     // Every core root gate is open in the core reset, from the second reset on
     if (core_reset_pulses >= 2 && (bench.rst_n !== 1'b1 || cycle <= core_reset_until)) begin
@@ -611,6 +790,10 @@
       foreach (gate_unit[k]) begin
         logic level;
         string reason;
+        if (gate_unit[k] == SPARE_APART && acs_clock_pkg::gate_enable[k] === 1'b1) begin
+          gate_violations[k]++;
+          if (gate_violations[k] == 1) fail($sformatf("spare clock gate %s opens, but no list names it as used", acs_clock_pkg::gate_name[k]));
+        end
         if (gate_unit[k] < 0 || gate_unit[k] == HOST) continue;
         level = acs_clock_pkg::gate_enable[k];
         if (level === 1'b1) begin
@@ -655,8 +838,10 @@
         macro_edges_counted[k] = acs_clock_pkg::macro_access_edges[k];
       end
 
-      // Last cycle with the monitor clock open after a disable of every path
+      // Last cycle with the monitor clock open after a disable of every path or a stall
       if (disable_all && acs_clock_pkg::gate_enable[unit_gate[MONITOR]] === 1'b1) disable_closing = cycle;
+      if (acs_clock_pkg::gate_enable[unit_gate[MONITOR]] === 1'b1) monitor_last_open = cycle;
+      if (stall_watch) stall_judged = cycle;
 
       // Every path, engine, monitor and tracker gate closed throughout the standby window
       if (bench.standby_from >= 0 && cycle >= bench.standby_from && (bench.standby_to < 0 || cycle <= bench.standby_to)) begin
@@ -712,7 +897,7 @@
   initial begin
     void'($value$plusargs("test=%s", run_name));
     if (run_name != "idle" && run_name != "partial_load" && run_name != "mbist" && run_name != "standby" &&
-        run_name != "standby_cases")
+        run_name != "standby_cases" && run_name != "stall_states" && run_name != "stall_full_load")
       fail($sformatf("run %s is not modelled by the clock request checks", run_name));
     note($sformatf("clock request checks on run %s", run_name));
   end
@@ -720,6 +905,7 @@
   // Summary and verdict after the child bench has finished
   final begin
     if (disable_all) disable_closed();
+    if (stall_watch) stall_closed("end of the run");
     if (accesses_seen == 0) fail("no host access was followed");
     if (reset_cycles_checked == 0) fail("no core reset was checked");
     if (longest_path_run_on > PATH_RUN_ON) fail($sformatf("path run-on of %0d cycles", longest_path_run_on));
@@ -735,6 +921,21 @@
       $display("acs_clock_tb: u_cg_mon closed from A+%0d at the latest after %0d disables of every path, bound A+%0d",
                longest, monitor_closed_after.size(), DISABLE_RUN_ON);
     end
+    if (stall_after_window.size() > 0) begin
+      int longest_window;
+      int longest_drop;
+      longest_window = -FOREVER;
+      longest_drop = -FOREVER;
+      foreach (stall_after_window[k]) if (stall_after_window[k] > longest_window) longest_window = stall_after_window[k];
+      foreach (stall_after_drop[k]) if (stall_after_drop[k] > longest_drop) longest_drop = stall_after_drop[k];
+      $display("acs_clock_tb: u_cg_mon closed from W%s at the latest after %0d stalls, D%s after the drop, bound W+%0d",
+               offset_text(longest_window), stall_after_window.size(),
+               (stall_after_drop.size() > 0) ? offset_text(longest_drop) : " not found", STALL_RUN_ON);
+    end
+    if (stalls_unmeasured > 0)
+      $display("acs_clock_tb: %0d stalls not measured, because the samples resumed before the bound", stalls_unmeasured);
+    if (stalls_undropped > 0) fail($sformatf("the time base image gives no drop for %0d stalls", stalls_undropped));
+    if (run_name.len() > 6 && run_name.substr(0, 5) == "stall_" && stall_after_window.size() == 0) fail("no stall was measured");
     if (run_name == "standby") begin
       if (standby_checked == 0) fail("no standby window was checked");
       else $display("acs_clock_tb: standby window of %0d cycles, path gates open in %0d, u_cg_engine in %0d, u_cg_mon in %0d, u_cg_track in %0d",
