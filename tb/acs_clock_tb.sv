// Clock request testbench

`timescale 1ns/1ps

package acs_clock_pkg;

  string gate_name [$];
  logic  gate_enable [$];
  string macro_name [$];
  int    macro_bare_edges [$];

  // Drop the last part of a hierarchical name
  function automatic string parent_of(string path);
    for (int k = path.len() - 1; k > 0; k--)
      if (path.substr(k, k) == ".") return path.substr(0, k - 1);
    return path;
  endfunction

  // Name below the design, without the watcher and the escapes of a flattened netlist
  function automatic string short_name(string path);
    string text;
    int start;
    text = "";
    for (int k = 0; k < path.len(); k++)
      if (path[k] != "\\" && path[k] != " ") text = {text, path.substr(k, k)};
    start = 0;
    for (int k = 0; k + 4 <= text.len(); k++)
      if (text.substr(k, k + 3) == "dut.") begin
        start = k + 4;
        break;
      end
    return parent_of(text.substr(start, text.len() - 1));
  endfunction

  function automatic int add_gate(string path);
    gate_name.push_back(parent_of(short_name(path)));
    gate_enable.push_back(1'bx);
    return gate_name.size() - 1;
  endfunction

  function automatic int add_macro(string path);
    macro_name.push_back(short_name(path));
    macro_bare_edges.push_back(0);
    return macro_name.size() - 1;
  endfunction

endpackage

// Mirror of one clock gate enable
module acs_clock_gate_watch (input wire enable);
  int index = -1;

  initial begin
    index = acs_clock_pkg::add_gate($sformatf("%m"));
    acs_clock_pkg::gate_enable[index] = enable;
  end

  always @(enable) if (index >= 0) acs_clock_pkg::gate_enable[index] = enable;
endmodule

// Count the clock edges of one macro that come without an access
module acs_clock_macro_watch (input wire clock, input wire access);
  int index = -1;

  initial index = acs_clock_pkg::add_macro($sformatf("%m"));

  always @(posedge clock) if (index >= 0 && access !== 1'b1) acs_clock_pkg::macro_bare_edges[index]++;
endmodule

bind sg13g2_slgcp_1 acs_clock_gate_watch clock_watch (.enable(GATE));
bind RM_IHPSG13_1P_256x64_c2_bm_bist acs_clock_macro_watch clock_watch (.clock(A_CLK), .access(A_MEN | A_BIST_MEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist acs_clock_macro_watch clock_watch (.clock(A_CLK), .access(A_MEN | A_BIST_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist acs_clock_macro_watch clock_watch (.clock(A_CLK), .access(A_MEN | A_BIST_MEN | B_MEN | B_BIST_MEN));

module acs_clock_tb;

  acs_tb bench ();

  localparam int FOREVER = 32'h7fff_ffff;
  localparam int PATH0 = 0;
  localparam int ENGINE = 4;
  localparam int MONITOR = 5;
  localparam int TRACKER = 6;
  localparam int REGISTERS = 7;
  localparam int HOST = 8;
  localparam int BIST = 9;
  localparam int UNITS = 10;
  localparam string UNIT_NAME [UNITS] = '{"u_cg_path0", "u_cg_path1", "u_cg_path2", "u_cg_path3", "u_cg_engine",
                                          "u_cg_mon", "u_cg_track", "u_cg_regs", "u_cg_host", "u_cg_bist"};

  // Run-on after the work of each request, in cycles of its own clock
  localparam int PATH_RUN_ON = 1;
  localparam int STROBE_RUN_ON = 2;
  localparam int SETTINGS_FIRST = 1;
  localparam int SETTINGS_LAST = 3;
  localparam int RESET_RUN_ON = 2;
  localparam int SAMPLE_RUN_ON = 1;
  localparam int PUBLISH_RUN_ON = 3;
  localparam int TRACK_RUN_ON = 1;
  localparam int ACCESS_RUN_ON = 1;
  localparam int RESTART_RUN_ON = 1;

  // Offsets of the specification's schedules in clk cycles. The BIST offsets count from the clock
  // edges that first and last sample mbist_en high.
  localparam int OUTPUT_CYCLE = 71;
  localparam int STROBE_AFTER_OUTPUT = 33;
  localparam int RESTART_AFTER_ACCESS = 2;
  localparam int BIST_FIRST = 2;
  localparam int BIST_LAST = 6;
  localparam int BIST_RESTART_FIRST = 4;
  localparam int BIST_RESTART_LAST = 6;
  localparam int BIST_SETTLED = BIST_RESTART_LAST + 1 + RESTART_RUN_ON;

  string run_name = "full_load";
  int    errors = 0;
  bit    enlisted = 1'b0;
  bit    started = 1'b0;
  int    cycle = 0;
  int    host_cycle = 0;

  // Gates and macros found by the watchers
  int gate_unit [$];
  int gate_high [$];
  int gate_violations [$];
  bit gate_before [$];
  int unit_gate [UNITS];
  int macro_edges_seen [$];
  int macro_violations = 0;

  // Reset and BIST images
  int          core_reset_until = FOREVER;
  int          host_reset_until = FOREVER;
  int          core_reset_pulses = 0;
  int          host_reset_pulses = 0;
  int          reset_cycles_checked = 0;
  logic [15:0] bist_samples = '0;

  // Control register as the core holds it
  logic [6:0] control_now = 7'h00;
  logic [6:0] control_next = 7'h00;
  int         control_from = FOREVER;

  // Host access in flight
  typedef enum int {ACCESS_IDLE, ACCESS_OPEN, ACCESS_ACKED} access_state_t;
  access_state_t access_state = ACCESS_IDLE;
  bit            access_write;
  logic [15:0]   access_address;
  logic [31:0]   access_data;
  int            access_cycle = -1;
  int            accesses_seen = 0;

  // Windows in which each request may be high
  int engine_until = -1;
  int engine_last_start = -1000;
  int coef_open_from = FOREVER;
  int registers_until = -1;
  int tracker_until = -1;
  int restart_at = -1000;
  int monitor_wake_until = -1;
  int monitor_change_at = -1;
  int error_clear_at = -1;
  int path_clear_at [4] = '{-1, -1, -1, -1};
  int settings_written_at = -1000;
  int path_strobe_at [4][$];
  int path_enabled_until [4] = '{-1, -1, -1, -1};

  // Sample count and monitored frames of each path
  int sample_count [4] = '{-1, -1, -1, -1};
  bit count_unsure [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int last_capture [4] = '{-1000, -1000, -1000, -1000};
  int frame_publish [4][$];
  bit frame_capturing [4][$];
  int monitor_frame_until [4] = '{-1, -1, -1, -1};
  int monitor_frames = 0;
  int monitor_publishes = 0;

  // Figures of the run
  int longest_path_run_on = -1;
  int path_fall_at [4] = '{-1, -1, -1, -1};
  int quiet_from = -1;
  int quiet_longest = 0;
  int checked_cycles = 0;

  function automatic void fail(string text);
    errors++;
    $error("acs_clock_tb: cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] acs_clock_tb: %s", cycle, text);
  endfunction

  // Sort the gates by the unit whose root gate feeds them
  function automatic int unit_of(string name, output bit root);
    root = 1'b1;
    for (int unit = 0; unit < UNITS; unit++)
      if (name == UNIT_NAME[unit]) return unit;
    root = 1'b0;
    if (name.len() > 9 && name.substr(0, 8) == "u_engine.") return ENGINE;
    if (name.len() > 6 && name.substr(0, 5) == "u_mon.") return MONITOR;
    return -1;
  endfunction

  function automatic void enlist_gates();
    foreach (unit_gate[unit]) unit_gate[unit] = -1;
    foreach (acs_clock_pkg::gate_name[k]) begin
      bit root;
      int unit;
      unit = unit_of(acs_clock_pkg::gate_name[k], root);
      if (unit < 0) fail($sformatf("clock gate %s belongs to no known unit", acs_clock_pkg::gate_name[k]));
      if (root) unit_gate[unit] = k;
      gate_unit.push_back(unit);
      gate_high.push_back(0);
      gate_violations.push_back(0);
      gate_before.push_back(1'b0);
    end
    foreach (unit_gate[unit])
      if (unit_gate[unit] < 0) fail($sformatf("root gate %s not found", UNIT_NAME[unit]));
    foreach (acs_clock_pkg::macro_name[k]) macro_edges_seen.push_back(0);
    if (acs_clock_pkg::macro_name.size() != 13)
      fail($sformatf("%0d SRAM macros found, 13 expected", acs_clock_pkg::macro_name.size()));
    note($sformatf("watching %0d clock gates and %0d SRAM macros", acs_clock_pkg::gate_name.size(),
                   acs_clock_pkg::macro_name.size()));
  endfunction

  // BIST windows from the mbist_en samples of the last clock edges
  function automatic bit bist_high_within(int earliest, int latest);
    for (int k = earliest; k <= latest; k++)
      if (bist_samples[k]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit bist_fall_within(int earliest, int latest);
    for (int k = earliest; k <= latest; k++)
      if (bist_samples[k] && !bist_samples[k - 1]) return 1'b1;
    return 1'b0;
  endfunction

  // Whether a core root request may be high in this cycle
  function automatic bit allowed(int unit, output string reason);
    reason = "";
    if (cycle <= core_reset_until + RESET_RUN_ON) return 1'b1;
    case (unit)
      ENGINE: begin
        if (cycle <= engine_until || cycle >= coef_open_from) return 1'b1;
        if (cycle == error_clear_at || cycle == restart_at) return 1'b1;
        if (bist_high_within(BIST_FIRST, BIST_SETTLED)) return 1'b1;
        reason = "the engine has no job, coefficient access, error clear or restart";
      end
      MONITOR: begin
        if (cycle <= monitor_wake_until || cycle == monitor_change_at) return 1'b1;
        if (cycle >= restart_at && cycle <= restart_at + RESTART_RUN_ON) return 1'b1;
        for (int p = 0; p < 4; p++)
          if (cycle <= monitor_frame_until[p] || count_unsure[p]) return 1'b1;
        if (bist_high_within(BIST_FIRST, BIST_SETTLED)) return 1'b1;
        reason = "the monitor has no sample, frame, enable change or restart";
      end
      TRACKER: begin
        if (cycle <= tracker_until) return 1'b1;
        if (cycle >= restart_at && cycle <= restart_at + RESTART_RUN_ON) return 1'b1;
        if (bist_fall_within(BIST_RESTART_FIRST + 1, BIST_SETTLED)) return 1'b1;
        reason = "the tracker has no output or restart";
      end
      REGISTERS: begin
        if (cycle <= registers_until || cycle >= coef_open_from) return 1'b1;
        reason = "no register access is performed";
      end
      BIST: begin
        if (bist_high_within(BIST_FIRST, BIST_LAST)) return 1'b1;
        reason = "the BIST is not running";
      end
      default: begin
        if (cycle <= path_enabled_until[unit] || cycle == path_clear_at[unit]) return 1'b1;
        if (settings_follow()) return 1'b1;
        foreach (path_strobe_at[unit][k])
          if (cycle >= path_strobe_at[unit][k] && cycle <= path_strobe_at[unit][k] + STROBE_RUN_ON) return 1'b1;
        if (bist_fall_within(BIST_RESTART_FIRST, BIST_RESTART_LAST + PATH_RUN_ON)) return 1'b1;
        reason = $sformatf("path %0d is disabled and has no status clear, strobe, settings write or restart", unit);
      end
    endcase
    return 1'b0;
  endfunction

  // Every path controller follows a settings write, enabled or not
  function automatic bit settings_follow();
    return cycle >= settings_written_at + SETTINGS_FIRST && cycle <= settings_written_at + SETTINGS_LAST;
  endfunction

  // Restart of a path: a new sample count and no frame
  function automatic void path_restart(int path);
    sample_count[path] = -1;
    count_unsure[path] = 1'b0;
    frame_publish[path].delete();
    frame_capturing[path].delete();
    monitor_frame_until[path] = -1;
  endfunction

  // Control register written by a performed access
  function automatic void control_written(logic [6:0] value);
    control_next = value;
    control_from = access_cycle + 1;
    if (value[4] != control_now[4]) monitor_change_at = access_cycle + 1;
    for (int p = 0; p < 4; p++) begin
      if (value[p] && !control_now[p]) begin
        restart_at = access_cycle + RESTART_AFTER_ACCESS;
        path_enabled_until[p] = FOREVER;
      end
      if (!value[p] && control_now[p]) begin
        path_enabled_until[p] = access_cycle + PATH_RUN_ON;
        path_fall_at[p] = access_cycle + 1;
      end
    end
  endfunction

  // Effects of the access performed in this cycle
  function automatic void access_performed();
    access_cycle = cycle;
    accesses_seen++;
    if (access_address[15:12] == 4'h1) begin
      coef_open_from = cycle;
      return;
    end
    registers_until = cycle + ACCESS_RUN_ON;
    if (!access_write) return;
    if (access_address == 16'h0001 || access_address == 16'h0002 || access_address == 16'h0008 || access_address == 16'h0009 ||
        access_address[15:3] == 13'h0002 || (access_address[15:4] == 12'h002 && access_address[1:0] == 2'd0))
      settings_written_at = cycle;
    if (access_address == 16'h0001) control_written(access_data[6:0]);
    if (access_address == 16'h0004 && access_data[0]) error_clear_at = cycle + 1;
    if (access_address[15:4] == 12'h002 && access_address[1:0] == 2'd1) path_clear_at[access_address[3:2]] = cycle + 1;
  endfunction

  // Close or drop frames of one path
  function automatic void frame_closed(int path, int index);
    frame_publish[path].delete(index);
    frame_capturing[path].delete(index);
  endfunction

  function automatic void frames_dropped(bit capturing_only);
    for (int p = 0; p < 4; p++) begin
      for (int k = frame_publish[p].size() - 1; k >= 0; k--)
        if (!capturing_only || frame_capturing[p][k]) frame_closed(p, k);
      if (frame_publish[p].size() == 0 && monitor_frame_until[p] == FOREVER) monitor_frame_until[p] = cycle;
    end
  endfunction

  // Sample in the input register in this cycle
  function automatic void sample_captured(int path, bit sure);
    int start;
    int number;
    int decimation_mask;

    // Jobs start in arrival order, one every 64 cycles, and output in cycle 70 of the job
    start = (cycle + 1 > engine_last_start + 64) ? cycle + 1 : engine_last_start + 64;
    engine_last_start = start;
    if (start + OUTPUT_CYCLE - 1 > engine_until) engine_until = start + OUTPUT_CYCLE - 1;
    if (control_now[4]) monitor_wake_until = cycle + SAMPLE_RUN_ON;
    if (!sure || cycle - last_capture[path] < 64) count_unsure[path] = 1'b1;
    last_capture[path] = cycle;
    if (count_unsure[path]) return;
    sample_count[path]++;
    number = sample_count[path];

    // Publish at sample 64(F+1) + 16, and drop a frame whose capture the monitor left
    for (int k = frame_publish[path].size() - 1; k >= 0; k--) begin
      if (number == frame_publish[path][k]) begin
        monitor_frame_until[path] = cycle + PUBLISH_RUN_ON;
        monitor_publishes++;
        frame_closed(path, k);
      end else if (frame_capturing[path][k] && !control_now[4]) begin
        frame_closed(path, k);
      end else if (frame_capturing[path][k] && number % 64 == 63) begin
        frame_capturing[path][k] = 1'b0;
      end
    end

    // Open a monitored frame at its sample 0
    decimation_mask = (1 << control_now[6:5]) - 1;
    if (number % 64 == 0 && control_now[4] && ((number / 64) & decimation_mask) == 0) begin
      frame_publish[path].push_back(number + 80);
      frame_capturing[path].push_back(1'b1);
      monitor_frames++;
    end
    if (frame_publish[path].size() > 0) monitor_frame_until[path] = FOREVER;
    else if (monitor_frame_until[path] == FOREVER) monitor_frame_until[path] = cycle;
  endfunction

  // Forget the core state at a core reset
  function automatic void core_reset();
    control_now = 7'h00;
    control_from = FOREVER;
    for (int p = 0; p < 4; p++) begin
      path_enabled_until[p] = -1;
      path_restart(p);
    end
  endfunction

  // Sample the ports at each core clock edge
  always @(posedge bench.clk) begin
    logic [3:0] valid;
    bit in_bist;
    valid = bench.in_valid;
    in_bist = bench.mbist_en === 1'b1 || bist_high_within(0, BIST_SETTLED);
    cycle++;

    // Take the samples that the enabled paths capture, with the enable bits of the port cycle
    for (int p = 0; p < 4; p++)
      if (valid[p] === 1'b1 && started && (control_now[p] || in_bist)) sample_captured(p, !in_bist);

    // Apply a performed control write from its next cycle on
    if (cycle == control_from) begin
      for (int p = 0; p < 4; p++) if (control_next[p] && !control_now[p]) path_restart(p);
      if (control_now[4] && !control_next[4]) frames_dropped(1'b1);
      control_now = control_next;
      control_from = FOREVER;
    end

    bist_samples = {bist_samples[14:0], bench.mbist_en === 1'b1};
    if (bench.rst_n !== 1'b1) begin
      core_reset_until = cycle + 1;
      core_reset();
    end

    // Drop every frame when the BIST hold rises and restart every path after its exit
    if (bist_samples[BIST_FIRST] && !bist_samples[BIST_FIRST + 1]) frames_dropped(1'b0);
    if (bist_samples[BIST_SETTLED] && !bist_samples[BIST_SETTLED - 1]) begin
      for (int p = 0; p < 4; p++) begin
        bit crowded;
        crowded = cycle - last_capture[p] <= BIST_SETTLED;
        path_restart(p);
        count_unsure[p] = crowded;
      end
    end
  end

  always @(negedge bench.rst_n) core_reset_pulses++;
  always @(negedge bench.hrst_n) host_reset_pulses++;

  // Follow the host handshake in the middle of each core cycle
  task automatic follow_host();
    case (access_state)
      ACCESS_IDLE: begin
        if (bench.host_req === 1'b1 && bench.host_ack === 1'b0) begin
          access_state = ACCESS_OPEN;
          access_write = bench.host_we;
          access_address = bench.host_addr;
          access_data = bench.host_wdata;
          access_cycle = -1;
        end
      end
      ACCESS_OPEN: begin
        if (bench.host_ack === 1'b1) begin
          if (access_cycle < 0 && cycle > core_reset_until + RESET_RUN_ON)
            fail($sformatf("access of address %04h acknowledged without a registers clock", access_address));
          access_state = ACCESS_ACKED;
          coef_open_from = FOREVER;
        end
      end
      default: begin
        if (bench.host_ack === 1'b0) access_state = ACCESS_IDLE;
      end
    endcase
  endtask

  // Judge every core gate in the middle of each core cycle
  always @(negedge bench.clk) begin
    if (!enlisted) begin
      enlisted = 1'b1;
      enlist_gates();
    end

    // Every core root gate is open in the core reset and at the two edges after it, from the second
    // reset on
    if (core_reset_pulses >= 2 && (bench.rst_n !== 1'b1 || cycle <= core_reset_until + RESET_RUN_ON)) begin
      reset_cycles_checked++;
      foreach (unit_gate[unit])
        if (unit != HOST && unit_gate[unit] >= 0 && acs_clock_pkg::gate_enable[unit_gate[unit]] !== 1'b1)
          fail($sformatf("%s closed in the core reset", UNIT_NAME[unit]));
    end

    // Judge macro clock edges from here on, since the macro clocks also run in the bring-up resets
    if (!started && bench.checking) begin
      started = 1'b1;
      foreach (acs_clock_pkg::macro_name[k]) macro_edges_seen[k] = acs_clock_pkg::macro_bare_edges[k];
      note("judging every clock request from here on");
    end
    if (started) begin
      bit registers_rose;
      bit any_high;
      follow_host();

      // An access is performed in the cycle in which the registers clock opens
      registers_rose = acs_clock_pkg::gate_enable[unit_gate[REGISTERS]] === 1'b1 && !gate_before[unit_gate[REGISTERS]];
      if (registers_rose && cycle > core_reset_until + RESET_RUN_ON) begin
        if (access_state == ACCESS_OPEN && access_cycle < 0) access_performed();
        else fail("registers clock opens with no access in flight");
      end

      // Outputs start the tracker and its strobe to the path
      for (int p = 0; p < 4; p++) begin
        if (bench.out_valid[p] === 1'b1) begin
          tracker_until = cycle + STROBE_AFTER_OUTPUT + TRACK_RUN_ON;
          path_strobe_at[p].push_back(cycle + STROBE_AFTER_OUTPUT);
          if (cycle > engine_until) fail($sformatf("path %0d output outside the engine windows", p));
        end
        while (path_strobe_at[p].size() > 0 && path_strobe_at[p][0] + STROBE_RUN_ON < cycle) void'(path_strobe_at[p].pop_front());
      end

      any_high = 1'b0;
      foreach (gate_unit[k]) begin
        logic level;
        string reason;
        if (gate_unit[k] < 0 || gate_unit[k] == HOST) continue;
        level = acs_clock_pkg::gate_enable[k];
        if (level === 1'b1) begin
          gate_high[k]++;
          any_high = 1'b1;
        end
        if ($isunknown(level) && cycle > core_reset_until + RESET_RUN_ON) begin
          fail($sformatf("%s enable is unknown", acs_clock_pkg::gate_name[k]));
        end else if (level === 1'b1 && !allowed(gate_unit[k], reason)) begin
          gate_violations[k]++;
          if (!gate_before[k] || gate_violations[k] == 1)
            fail($sformatf("%s enable high, but %s", acs_clock_pkg::gate_name[k], reason));
        end
        gate_before[k] = (level === 1'b1);
      end

      // Measure the path run-on after the enable bit falls, up to the first cycle that is closed or
      // open for a settings write
      for (int p = 0; p < 4; p++) begin
        if (path_fall_at[p] >= 0 && (acs_clock_pkg::gate_enable[unit_gate[PATH0 + p]] !== 1'b1 ||
                                     (cycle > path_fall_at[p] && settings_follow()))) begin
          if (cycle - path_fall_at[p] > longest_path_run_on) longest_path_run_on = cycle - path_fall_at[p];
          path_fall_at[p] = -1;
        end
      end

      // Every macro clock edge comes with an access, except in scan, in the BIST, and in the core reset
      // up to the second edge after the logic has left it
      foreach (acs_clock_pkg::macro_name[k]) begin
        if (acs_clock_pkg::macro_bare_edges[k] != macro_edges_seen[k]) begin
          if (bench.test_mode !== 1'b1 && !bist_high_within(BIST_FIRST, BIST_SETTLED) && cycle > core_reset_until + 1 + RESET_RUN_ON) begin
            macro_violations++;
            fail($sformatf("%s clocked without an access", acs_clock_pkg::macro_name[k]));
          end
          macro_edges_seen[k] = acs_clock_pkg::macro_bare_edges[k];
        end
      end

      // Longest stretch with every core gate closed
      if (any_high) quiet_from = -1;
      else if (quiet_from < 0) quiet_from = cycle;
      else if (cycle - quiet_from + 1 > quiet_longest) quiet_longest = cycle - quiet_from + 1;
      checked_cycles++;
    end
  end

  // Host gate in the middle of each host cycle: open from the cycle after the registered request
  // until the first cycle with host_ack low, and throughout the host reset
  logic [1:0] host_request_samples = '0;
  logic       host_ack_before = 1'b0;

  always @(posedge bench.hclk) begin
    host_cycle++;
    host_request_samples = {host_request_samples[0], bench.host_req === 1'b1};
    if (bench.hrst_n !== 1'b1) host_reset_until = host_cycle + 1;
  end

  always @(negedge bench.hclk) begin
    if (enlisted) begin
      logic level;
      int k;
      k = unit_gate[HOST];
      level = (k >= 0) ? acs_clock_pkg::gate_enable[k] : 1'b0;
      if (host_reset_pulses >= 2 && (bench.hrst_n !== 1'b1 || host_cycle <= host_reset_until)) begin
        if (level !== 1'b1) fail("u_cg_host closed in the host reset");
      end else if (started) begin
        if (level === 1'b1) gate_high[k]++;
        if ($isunknown(level)) begin
          fail("u_cg_host enable is unknown");
        end else if (level === 1'b1 && !host_request_samples[1] && !host_ack_before) begin
          gate_violations[k]++;
          fail("u_cg_host enable high with no registered request and host_ack low");
        end
      end
      host_ack_before = bench.host_ack === 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", run_name));
    if (run_name != "idle" && run_name != "partial_load" && run_name != "mbist")
      fail($sformatf("run %s is not modelled by the clock request checks", run_name));
    note($sformatf("clock request checks on run %s", run_name));
  end

  // Summary and verdict after the child bench has finished
  final begin
    if (accesses_seen == 0) fail("no host access was followed");
    if (reset_cycles_checked == 0) fail("no core reset was checked");
    if (longest_path_run_on > PATH_RUN_ON) fail($sformatf("path run-on of %0d cycles", longest_path_run_on));
    $display("acs_clock_tb: %0d cycles and %0d host accesses followed, %0d reset cycles checked, longest stretch with every core gate closed %0d cycles",
             checked_cycles, accesses_seen, reset_cycles_checked, quiet_longest);
    if (longest_path_run_on >= 0)
      $display("acs_clock_tb: longest path run-on %0d cycle after the enable bit fell", longest_path_run_on);
    $display("acs_clock_tb: %0d monitored frames, %0d published", monitor_frames, monitor_publishes);
    foreach (unit_gate[unit]) begin
      if (unit_gate[unit] < 0) continue;
      $display("acs_clock_tb: %-12s high in %0d cycles, %0d outside its windows", UNIT_NAME[unit],
               gate_high[unit_gate[unit]], gate_violations[unit_gate[unit]]);
    end
    $display("acs_clock_tb: %0d macro clock edges without an access", macro_violations);
    if (errors == 0 && bench.errors == 0 && started) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule
