// Runs

  int watchdog_cycles = 100000;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // Wait until every expected output has come out
  task automatic drain(input int limit = 2000);
    int start;
    start = cycle;
    while ((outstanding() > 0 || pending.size() > 0 || plan.size() > 0) && cycle < start + limit) @(negedge clk);
    if (outstanding() > 0 || pending.size() > 0) fail($sformatf("outputs still missing %0d cycles after the last sample", limit));
    wait_cycles(8);
  endtask

  // Power-on reset of both domains
  task automatic bring_up();
    model_power_up();
    model_core_reset();

    // Pulse both resets twice. A reset synchronizer that powers up at 0 gives no falling edge on the
    // first pulse, so flops behind a closed clock gate would keep their power-up value.
    for (int pulse = 0; pulse < 2; pulse++) begin
      #1.0;
      rst_n = 1'b0;
      hrst_n = 1'b0;
      wait_cycles(12);
      #(0.37 * HCLK_PERIOD_NS);
      hrst_n = 1'b1;
      @(negedge clk);
      #(0.21 * period_ns);
      rst_n = 1'b1;
      wait_cycles(6);
    end
    checking = 1'b1;
  endtask

  // Pulse the core reset at an odd point of the cycle
  task automatic core_reset_assert();
    @(negedge clk);
    #(0.31 * period_ns);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    #(0.13 * period_ns);
    rst_n = 1'b1;
    host_settled_at = $realtime + 8 * HCLK_PERIOD_NS;
  endtask

  task automatic host_reset_pulse(input int length);
    #(1.7);
    hrst_n = 1'b0;
    host_req = 1'b0;
    repeat (length) begin
      @(negedge hclk);
      if (host_ack !== 1'b0) fail("host_ack high during host reset");
    end
    #(2.3);
    hrst_n = 1'b1;
    host_settled_at = $realtime + 8 * HCLK_PERIOD_NS;
  endtask

  // Assert the core reset three quarters into a cycle, while clk is low between two edges
  task automatic core_reset_in_cycle(input int at);
    if (at <= cycle) fail($sformatf("bench: core reset for cycle %0d planned too late", at));
    while (cycle < at) @(negedge clk);
    #(0.25 * period_ns);
    rst_n = 1'b0;
  endtask

  // Cycle A of a write whose request rises at the next falling hclk edge. The port register takes the
  // request half a host cycle later, the host clock opens one host cycle after that, and the host side
  // starts the access at the next edge. Two clk edges after the first edge that samples the start,
  // the core performs the access.
  function automatic int access_cycle_next();
    longint period_ps;
    longint since_ps;
    period_ps = 2 * longint'(period_ns * 500.0);
    since_ps = longint'(($realtime + 3.5 * HCLK_PERIOD_NS - clk_edge_at) * 1000.0);
    return cycle + int'(since_ps / period_ps) + 1 + 2;
  endfunction

  // Wait for the falling hclk edge from which an access reaches the core in the first cycle A at or
  // after the earliest one. The caller must post the access at once.
  task automatic wait_access_cycle(input int earliest, output int performed);
    // Let the acknowledge of the last access clear its synchronizer, so the request starts on time
    wait_hclk(4);
    forever begin
      @(negedge hclk);
      performed = access_cycle_next();
      if (performed >= earliest) break;
    end
    if (performed - cycle < 4) fail($sformatf("bench: access for cycle %0d planned too late", performed));
  endtask

  // Enable paths with a CTRL write that the core performs in a known cycle A. Path 0 gets a sample
  // at the port in cycle A, which it must ignore, and one in cycle A + 1, the first cycle with the bit
  // set, whose job starts two cycles after the restart.
  task automatic ctrl_enable_timed(input logic [31:0] value, input int earliest, input logic [31:0] sample,
                                   output int performed);
    logic [31:0] unused;
    for (int p = 0; p < 4; p++)
      if (!value[p] && ctrl_reg[p]) fail("bench: a timed enable must not clear a path");
    wait_access_cycle(earliest, performed);
    plan_sample(performed, 0, random_tap(8192));
    plan_sample(performed + 1, 0, sample);
    enable_value = value;
    enable_at = performed;
    host_do(1'b1, ADDR_CTRL, value, BOUND_REGISTER, unused);
    if (enable_at >= 0) fail($sformatf("bench: timed enable for cycle %0d acknowledged before it took effect", performed));
    note($sformatf("CTRL %08h performed in cycle %0d, path 0 samples at the port in cycles %0d (ignored) and %0d",
                   value, performed, performed, performed + 1));
  endtask

  // Every configuration register against its image
  task automatic check_registers();
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CTRL, ctrl_reg);
    reg_expect(ADDR_LOCK, {24'h0, lock_reg});
    reg_expect(ADDR_STATUS, status_value());
    reg_expect(ADDR_ERROR, {31'h0, error_flag});
    reg_expect(ADDR_MBIST_FAIL, 32'h0);
    reg_expect(ADDR_HYST, {16'h0, hyst_reg});
    reg_expect(ADDR_EMIN, emin_reg);
    for (int b = 0; b < 8; b++) reg_expect(addr_thresh(b), {16'h0, thresh_reg[b]});
    for (int p = 0; p < 4; p++) reg_expect(addr_path_ctrl(p), {26'h0, path_ctrl_reg[p]});
  endtask

  task automatic set_manual(input int path, input int bandwidth, input int offset);
    reg_write(addr_path_ctrl(path), 32'((offset << 4) | (bandwidth << 1)));
  endtask

  // Load a scenario from the case files
  function automatic bit read_case(string name, int samples);
    int handle;
    string files [5];
    files = '{"coef.hex", {name, "_in.hex"}, {name, "_out.hex"}, {name, "_flt.hex"}, {name, "_regs.hex"}};
    foreach (files[k]) begin
      handle = $fopen({cases_dir, "/", files[k]}, "r");
      if (handle == 0) begin
        fail($sformatf("case file %s/%s is missing", cases_dir, files[k]));
        return 1'b0;
      end
      $fclose(handle);
    end
    $readmemh({cases_dir, "/coef.hex"}, coef_file);
    $readmemh({cases_dir, "/", name, "_in.hex"}, scen_in, 0, 4 * samples - 1);
    $readmemh({cases_dir, "/", name, "_out.hex"}, scen_out, 0, 4 * samples - 1);
    $readmemh({cases_dir, "/", name, "_flt.hex"}, scen_flt, 0, 4 * samples - 1);
    $readmemh({cases_dir, "/", name, "_regs.hex"}, scen_regs);
    return 1'b1;
  endfunction

  // Automatic-mode scenario from the reference model
  task automatic run_scenario(input string name);
    logic [3:0] paths;
    int decimation;
    int samples;
    int first;
    int next_read;
    int read_path;
    int offset_change [4][$];
    logic [15:0] peak;
    int peak_highest;

    paths = (name == "partial_load") ? 4'h1 : 4'hf;
    decimation = (name == "partial_load") ? 2 : 0;
    samples = (name == "full_load") ? 200 : 320;
    watchdog_cycles = 4096 * 45 + 256 * samples + 20000;
    if (!read_case(name, samples)) finish_run();
    bring_up();

    note($sformatf("%s: loading all 32 filters from coef.hex", name));
    host_quick = 1'b1;
    for (int k = 0; k < 4096; k++) coef_write(k >> 7, k & 127, coef_file[k]);
    host_quick = 1'b0;
    note($sformatf("%s: %0d host accesses, longest handshake %0d cycles", name, host_accesses, host_longest));

    // Find offset changes for the deviation checks
    for (int p = 0; p < 4; p++) begin
      if (!paths[p]) continue;
      for (int n = 1; n < samples; n++) begin
        logic [7:0] earlier;
        logic [7:0] after;
        earlier = scen_flt[4 * (n - 1) + p][7:0];
        after = scen_flt[4 * n + p][7:0];
        if (after[1:0] != earlier[1:0] && !after[6] && !earlier[6]) begin
          offset_change[p].push_back(n);
          if (name == "switching" && after[5:2] != earlier[5:2])
            fail($sformatf("%s: path %0d sample %0d changes bandwidth and offset at once", name, p, n));
          if (name == "switching" && n + 1 < samples && scen_flt[4 * (n + 1) + p][5:2] != after[5:2])
            fail($sformatf("%s: path %0d bandwidth steps right after the offset change at sample %0d", name, p, n));
          note($sformatf("%s: path %0d offset %0d to %0d at sample %0d", name, p, earlier[1:0], after[1:0], n));
        end
      end
    end

    scenario_mode = 1'b1;
    reg_write(ADDR_CTRL, 32'h0000_0810 | 32'(decimation << 5) | 32'(paths));
    first = next_free_cycle() + 20;
    start_streams(paths, first, samples, STREAM_SCENARIO);
    spacing_check = (paths == 4'hf);
    note($sformatf("%s: %0d samples per path from cycle %0d", name, samples, first));

    // Read peak and side registers while the traffic runs
    read_path = 0;
    peak_highest = 0;
    next_read = first + 500;
    while (cycle < first + 256 * samples + 100) begin
      int target;
      target = NONE;
      for (int p = 0; p < 4; p++) begin
        if (offset_change[p].size() > 0 && cycle > first + 256 * offset_change[p][0] + 64 * p + 72 + 40) begin
          target = p;
          void'(offset_change[p].pop_front());
          break;
        end
      end
      if (target == NONE && cycle >= next_read) begin
        while (!paths[read_path]) read_path = (read_path + 1) % 4;
        target = read_path;
        read_path = (read_path + 1) % 4;
        next_read = cycle + $urandom_range(300, 900);
      end
      if (target != NONE) begin
        peak_expect(target, peak);
        peak_highest = max_int(peak_highest, peak);
        side_expect(target, first, samples, decimation);
      end else begin
        wait_cycles(16);
      end
    end
    drain();
    spacing_check = 1'b0;
    wait_cycles(400);

    // Final registers against the model
    note($sformatf("%s: final registers", name));
    for (int p = 0; p < 4; p++) begin
      if (track_peak[p][23:8] !== scen_regs[4 * p][15:0] && paths[p])
        fail($sformatf("model check: tracker image gives PEAK[%0d] %04h, regs file %04h", p, track_peak[p][23:8], scen_regs[4 * p][15:0]));
      reg_expect(addr_peak(p), scen_regs[4 * p]);
      reg_expect(addr_side_upper(p), scen_regs[4 * p + 1]);
      reg_expect(addr_side_lower(p), scen_regs[4 * p + 2]);
      if (paths[p]) reg_expect(addr_path_status(p), scen_regs[4 * p + 3] & 32'h7f);
    end
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_ERROR, 32'h0);

    for (int p = 0; p < 4; p++)
      for (int k = 0; k < peak_log[p].size(); k++) peak_highest = max_int(peak_highest, peak_log[p][k].value);
    if (name == "switching") begin
      $display("FIGURE peak_deviation_max %0d", peak_highest);
      if (peak_highest > thresh_reg[7])
        fail($sformatf("peak deviation %0d leaves the normal range (THRESH[7] %0d)", peak_highest, thresh_reg[7]));
    end
    if (paths == 4'hf) note($sformatf("%0d outputs, %0d spacings of 64 cycles checked", outputs_total, spacing_checked));
    if (name == "full_load")
      $display("FIGURE cycles_per_output %0d", (last_output_cycle - first_output_cycle + outputs_total - 2) / (outputs_total - 1));
    if (name != "switching") begin
      $display("FIGURE load_start_ns %0d", longint'(first_output_ns));
      $display("FIGURE load_end_ns %0d", longint'(last_output_ns));
    end
`ifdef ACS_TB_SUSTAINED_WINDOW
    if (name == "full_load") sustained_window(paths, first);
`endif
  endtask

`ifdef ACS_TB_SUSTAINED_WINDOW
  // Start of sustained full load
  // Every enabled path must have put out a job that read all its taps, and the monitor must have
  // published the path's first frame, which happens 2 cycles after the capture of its sample 80.
  function automatic void sustained_window(logic [3:0] paths, int first);
    int start;
    int length;
    start = first_output_cycle;
    for (int p = 0; p < 4; p++) begin
      if (!paths[p]) continue;
      if (full_output_cycle[p] < 0) fail($sformatf("path %0d: no output from a job of all %0d taps", p, FILTER_TAPS));
      start = max_int(start, full_output_cycle[p]);
      start = max_int(start, first + 256 * 80 + 64 * p + 3);
    end

    // Check that the window holds a monitor frame of every path
    length = last_output_cycle - start;
    note($sformatf("full_load: sustained from cycle %0d, %0d cycles before the last output", start, length));
    if (length < 256 * 64)
      fail($sformatf("sustained window of %0d cycles is shorter than one monitor frame of every path (%0d)", length, 256 * 64));
    $display("FIGURE sustained_start_ns %0d", longint'(last_output_ns - length * period_ns));
  endfunction
`endif

  // Side energies read during a scenario: 0 before the first publish, final after the last
  task automatic side_expect(input int path, input int first, input int samples, input int decimation);
    int publish_first;
    int publish_last;
    int last_frame;
    logic [31:0] upper;
    logic [31:0] lower;
    int upper_start;
    int upper_end;
    int lower_start;
    int lower_end;

    last_frame = 0;
    for (int frame = 0; 64 * (frame + 1) + 16 < samples; frame++)
      if (frame % (1 << decimation) == 0) last_frame = frame;
    publish_first = first + 256 * 80 + 64 * path + 1;
    publish_last = first + 256 * (64 * (last_frame + 1) + 16) + 64 * path + 1;

    reg_read(addr_side_upper(path), upper);
    upper_start = host_req_cycle;
    upper_end = host_ack_cycle;
    reg_read(addr_side_lower(path), lower);
    lower_start = host_req_cycle;
    lower_end = host_ack_cycle;
    if (upper_end < publish_first && upper !== 32'h0)
      fail($sformatf("SIDE_UPPER[%0d] reads %08h before the first publish", path, upper));
    if (lower_end < publish_first && lower !== 32'h0)
      fail($sformatf("SIDE_LOWER[%0d] reads %08h before the first publish", path, lower));
    if (upper_start > publish_last && upper !== scen_regs[4 * path + 1])
      fail($sformatf("SIDE_UPPER[%0d] reads %08h after the last publish, model %08h", path, upper, scen_regs[4 * path + 1]));
    if (lower_start > publish_last && lower !== scen_regs[4 * path + 2])
      fail($sformatf("SIDE_LOWER[%0d] reads %08h after the last publish, model %08h", path, lower, scen_regs[4 * path + 2]));
  endtask

  // Idle workload
  task automatic test_idle();
    logic [15:0] unused_addresses [17];
    logic [31:0] discarded;
    real idle_start;

    unused_addresses = '{16'h0006, 16'h0007, 16'h000a, 16'h000f, 16'h0018, 16'h001f, 16'h0023, 16'h002b, 16'h0038,
                         16'h003f, 16'h0040, 16'h0100, 16'h0fff, 16'h2000, 16'h4001, 16'h8001, 16'hffff};

    watchdog_cycles = 120000;
    bring_up();

    note("register reset values");
    check_registers();
    for (int p = 0; p < 4; p++) begin
      reg_expect(addr_peak(p), 32'h0);
      reg_expect(addr_side_upper(p), 32'h0);
      reg_expect(addr_side_lower(p), 32'h0);
      path_status_expect(p);
    end

    note("register write and read-back");
    reg_write(ADDR_CTRL, 32'hffff_ffff);
    check_registers();
    reg_write(ADDR_CTRL, 32'h0000_0270);
    reg_expect(ADDR_CTRL, 32'h0000_0470);
    reg_write(ADDR_CTRL, 32'h0000_0000);
    reg_expect(ADDR_CTRL, 32'h0000_0400);
    reg_write(ADDR_CTRL, 32'h0000_0d00);
    reg_write(ADDR_LOCK, 32'h5555_55a5);
    reg_write(ADDR_HYST, 32'hdead_1357);
    reg_write(ADDR_EMIN, 32'h8765_4321);
    for (int b = 0; b < 8; b++) reg_write(addr_thresh(b), 32'h0001_0000 | 32'((b + 1) * 4111));
    for (int p = 0; p < 4; p++) reg_write(addr_path_ctrl(p), 32'hffff_ffc0 | 32'(p * 13 + 7));
    check_registers();

    note("read-only registers and unused addresses");
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_write(ADDR_MBIST_FAIL, 32'hffff_ffff);
    reg_write(ADDR_ERROR, 32'hffff_ffff);
    for (int p = 0; p < 4; p++) begin
      reg_write(addr_peak(p), 32'hffff_ffff);
      reg_write(addr_side_upper(p), 32'hffff_ffff);
      reg_write(addr_side_lower(p), 32'hffff_ffff);
      reg_write(addr_path_status(p), 32'hffff_ffff);
    end
    foreach (unused_addresses[k]) begin
      reg_write(unused_addresses[k], 32'hffff_ffff);
      reg_expect(unused_addresses[k], 32'h0);
    end
    check_registers();
    for (int p = 0; p < 4; p++) begin
      reg_expect(addr_peak(p), 32'h0);
      reg_expect(addr_side_upper(p), 32'h0);
      reg_expect(addr_side_lower(p), 32'h0);
    end

    note("restore the reset values");
    reg_write(ADDR_CTRL, 32'h0000_0800);
    reg_write(ADDR_LOCK, 32'h0);
    reg_write(ADDR_HYST, 32'd630);
    reg_write(ADDR_EMIN, 32'h0001_0000);
    for (int b = 0; b < 8; b++) reg_write(addr_thresh(b), {16'h0, THRESH_RESET[b]});
    for (int p = 0; p < 4; p++) reg_write(addr_path_ctrl(p), 32'h0f);
    check_registers();

    note("coefficient load and read-back with every path off (DR-7)");
    host_quick = 1'b1;
    for (int t = 0; t < 128; t++) coef_write(22, t, random_tap(32767));
    for (int t = 0; t < 128; t++) coef_read(22, t);
    host_quick = 1'b0;
    coef_write(5, 10, 32'h1111_2222);
    coef_write(5, 11, 32'h3333_4444);
    coef_write(5, 10, 32'h5555_6666);
    coef_read(5, 11);
    coef_read(5, 10);
    for (int b = 0; b < 8; b++) begin
      coef_write(4 * b + (b % 4), (b * 37) % 128, random_tap(32767));
      coef_write(4 * b + ((b + 1) % 4), (b * 53 + 1) % 128, random_tap(32767));
    end
    for (int b = 0; b < 8; b++) begin
      coef_read(4 * b + (b % 4), (b * 37) % 128);
      coef_read(4 * b + ((b + 1) % 4), (b * 53 + 1) % 128);
    end
    reg_expect(ADDR_ERROR, 32'h0);

    // The read-back comes after test_mode has returned to 0, because a read under test_mode
    // returns whatever the macro's output register held
    note("DR-13: coefficient writes with test_mode set leave the macros unchanged");
    @(negedge clk);
    test_mode = 1'b1;
    for (int b = 0; b < 8; b++) host_do(1'b1, coef_address(4 * b + (b % 4), (b * 37) % 128), 32'hdead_0000 | 32'(b), BOUND_NONE, discarded);
    host_do(1'b1, coef_address(5, 10), 32'h0bad_f00d, BOUND_NONE, discarded);
    @(negedge clk);
    test_mode = 1'b0;
    for (int b = 0; b < 8; b++) coef_read(4 * b + (b % 4), (b * 37) % 128);
    coef_read(5, 10);
    reg_expect(ADDR_ERROR, 32'h0);

    note("long idle stretch");
    port_noise = 1'b0;
    wait_cycles(16);
    idle_start = $realtime;
    wait_cycles(20000);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    port_noise = 1'b1;

    note("samples with every path off give no output");
    for (int k = 0; k < 8; k++) plan_sample(next_free_cycle() + 5 + 37 * k, k % 4, random_tap(8192));
    wait_cycles(400);
    check_registers();
    read_back_filter(22);
  endtask

  // Host traffic under full load in manual mode
  task automatic test_host_traffic();
    int lock_ack;
    int unlock_ack;
    int wait_cycles_seen;
    int lock_bound;
    int base;

    watchdog_cycles = 150000;
    bring_up();

    note("paths in manual mode on bank 2, filters 8 to 11; banks 2 and 3 loaded");
    for (int p = 0; p < 4; p++) set_manual(p, 2, p);
    for (int f = 8; f < 16; f++) load_random_filter(f, 4096);
    reg_write(ADDR_CTRL, 32'h0000_081f);
    start_streams(4'hf, next_free_cycle() + 8, 0, STREAM_RANDOM);
    wait_cycles(700);

    note("DR-2: read-back of u_coef3 while the engine reads u_coef2 in every cycle");
    host_quick = 1'b1;
    for (int t = 0; t < FILTER_TAPS; t++) coef_read(13, t);
    for (int k = 0; k < 16; k++) coef_read(12 + (k % 4), $urandom_range(0, FILTER_TAPS - 1));
    host_quick = 1'b0;
    reg_expect(ADDR_ERROR, 32'h0);

    note("access to an unlocked bank in use");
    coef_read(8, 5);
    reg_expect(ADDR_ERROR, 32'h1);
    coef_write(9, 7, 32'h7fff_8000);
    coef_read(11, 100);
    reg_write(ADDR_ERROR, 32'h0);
    reg_expect(ADDR_ERROR, 32'h1);
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h0);
    wait_cycles(600);

    note("DR-1: lock bank 2, paths move to bank 3 at their next sample");
    reg_write(ADDR_LOCK, 32'h04);
    lock_ack = host_ack_cycle;
    coef_write(8, 0, random_tap(4096));
    wait_cycles_seen = host_ack_cycle - lock_ack;
    $display("FIGURE lock_wait_cycles %0d", wait_cycles_seen);

    // The write is due within 320 cycles of the lock plus the 16 host cycles of an ordinary access.
    lock_bound = 320 + int'($ceil(16.0 * HCLK_PERIOD_NS / period_ns));
    if (wait_cycles_seen > lock_bound)
      fail($sformatf("locked-bank write acknowledged %0d cycles after the lock, bound %0d", wait_cycles_seen, lock_bound));

    note("DR-1: rewrite and read back bank 2 while it is locked");
    host_quick = 1'b1;
    for (int t = 1; t < FILTER_TAPS; t++) coef_write(8, t, random_tap(4096));
    for (int f = 9; f < 12; f++) for (int t = 0; t < FILTER_TAPS; t++) coef_write(f, t, random_tap(4096));
    for (int f = 8; f < 12; f++) for (int t = 0; t < FILTER_TAPS; t++) coef_read(f, t);
    host_quick = 1'b0;
    for (int p = 0; p < 4; p++) path_status_expect(p);
    reg_expect(ADDR_STATUS, 32'h0);

    note("unlock bank 2, paths return with the new coefficients");
    reg_write(ADDR_LOCK, 32'h00);
    unlock_ack = host_ack_cycle;

    // Start the access while the running job is on bank 2 and three paths still have bank 3 as current filter
    note("access to bank 3 while it is only the current filter of waiting paths");
    while (last_start <= unlock_ack) @(negedge clk);
    coef_read(12, 5);
    reg_expect(ADDR_ERROR, 32'h1);
    reg_write(ADDR_ERROR, 32'h1);
    wait_cycles(1200);
    for (int p = 0; p < 4; p++) path_status_expect(p);

    // Each path in turn is the only one whose last job ran on bank 3, and its next filter is back on bank 2
    note("access to bank 3 while one path's last job used it and its next filter has left it");
    for (int p = 0; p < 4; p++) begin
      set_manual(p, 3, p);
      while (current_filter[p] != 12 + p || current_alternative[p] != NONE) @(negedge clk);
      set_manual(p, 2, p);
      coef_read(12 + p, 3 * p + 1);
      reg_expect(ADDR_ERROR, 32'h1);
      reg_write(ADDR_ERROR, 32'h1);
    end
    wait_cycles(300);
    for (int p = 0; p < 4; p++) path_status_expect(p);
    stop_streams();
    drain();
    wait_cycles(200);
    for (int p = 0; p < 4; p++) begin
      logic [15:0] peak;
      peak_expect(p, peak);
    end
    reg_expect(ADDR_ERROR, 32'h0);

    // Raise the disable about 5 cycles before the job start, so that the core performs it a few
    // cycles after the start. Earlier would drop the waiting job, and later leaves too little wait.
    note("access to bank 2 while the last job of a path disabled just after its start reads it");
    reg_write(ADDR_CTRL, 32'h0000_0811);
    drain();
    base = next_free_cycle() + 40;
    plan_sample(base, 0, random_tap(8192));
    wait_cycles(base + 2 - 5 - cycle);
    host_quick = 1'b1;
    reg_write(ADDR_CTRL, 32'h0000_0810);
    coef_read(8, 21);
    host_quick = 1'b0;
    note($sformatf("access to the released bank acknowledged %0.1f ns (%0d host cycles) after its request was registered, bound %0.1f ns",
                   host_wait_ns, host_waited - 1, access_bound_ns(BOUND_COEF, 2, 0.0)));
    if (host_wait_ns <= CROSSING_HCLK * HCLK_PERIOD_NS)
      fail($sformatf("access to the released bank took %0.1f ns, within the %0d host cycles of a register access",
                     host_wait_ns, CROSSING_HCLK));
    drain();
    reg_expect(ADDR_ERROR, 32'h0);
  endtask

  // Core reset alone
  task automatic test_core_reset();
    logic [31:0] data;
    bit acked;
    bit acked_early;

    watchdog_cycles = 120000;
    bring_up();
    for (int p = 0; p < 4; p++) set_manual(p, 2, 0);
    load_random_filter(8, 4096);

    note("core reset with the host idle, host access in the first host cycle after it");
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    plan_sample(next_free_cycle(), 0, random_tap(8192));
    reg_expect(ADDR_ID, ID_VALUE);
    reg_write(ADDR_HYST, 32'h0000_4321);
    check_registers();

    note("DR-8: sample in the first cycle after the enable");
    for (int p = 0; p < 4; p++) set_manual(p, 2, 0);
    reg_write(ADDR_CTRL, 32'h0000_0801);
    plan_sample(next_free_cycle(), 0, random_tap(8192));
    wait_cycles(300);

    note("core reset in mid-traffic");
    reg_write(ADDR_CTRL, 32'h0000_081f);
    start_streams(4'hf, next_free_cycle() + 8, 0, STREAM_RANDOM);
    wait_cycles(1500 + $urandom_range(0, 255));
    core_reset_assert();
    wait_cycles(30);
    core_reset_release();
    reg_write(ADDR_HYST, 32'h0000_1111);
    reg_expect(ADDR_HYST, 32'h0000_1111);
    wait_cycles(300);
    stop_streams();
    check_registers();

    note("traffic after the core reset");
    for (int p = 0; p < 4; p++) set_manual(p, 2, 0);
    reg_write(ADDR_CTRL, 32'h0000_081f);
    plan_sample(next_free_cycle(), 2, random_tap(8192));
    start_streams(4'hf, next_free_cycle() + 300, 8, STREAM_RANDOM);
    wait_cycles(2500);
    drain();

    note("core reset in mid-handshake");
    for (int d = 0; d < 10; d++) begin
      logic [31:0] value;
      value = 32'h0000_2000 + 32'(d * 97);
      reg_write(ADDR_HYST, value);
      host_raise(1'b0, ADDR_HYST, 32'h0);
      acked_early = 1'b0;
      repeat (d) begin
        @(negedge hclk);
        if (host_ack === 1'b1) acked_early = 1'b1;
      end
      core_reset_assert();
      wait_cycles(6 + d % 4);
      core_reset_release();
      host_wait_ack(host_timeout, acked);
      if (!acked) begin
        fail("no host_ack for a read across a core reset");
        finish_run();
      end
      data = host_rdata;
      if (data !== value && data !== 32'd630)
        fail($sformatf("read across a core reset returns %08h, expected %08h or the reset value", data, value));
      if (acked_early && data !== value) fail("read acknowledged before the core reset returns the reset value");
      host_release($urandom_range(0, 3), 1'b0, data);
      reg_expect(ADDR_HYST, 32'd630);
    end

    note("host holds host_req after host_ack across a core reset");
    for (int variant = 0; variant < 2; variant++) begin
      logic [31:0] next_value;
      host_raise(1'b1, ADDR_HYST, 32'h0000_3333);
      host_wait_ack(host_timeout, acked);
      if (!acked) fail("no host_ack for a write");
      wait_hclk(2);
      core_reset_assert();
      repeat (4) begin
        @(negedge hclk);
        if (host_ack !== 1'b1) fail("host_ack fell during a core reset while host_req was high");
      end
      if (variant == 0) begin
        core_reset_release();
        repeat (3) begin
          @(negedge hclk);
          if (host_ack !== 1'b1) fail("host_ack fell after a core reset while host_req was high");
        end
        host_release(0, 1'b1, 32'h0);
      end else begin
        host_release(0, 1'b1, 32'h0);
      end
      if (variant == 0) reg_expect(ADDR_HYST, 32'd630);
      next_value = 32'h0000_4000 + 32'(variant);
      fork
        reg_write(ADDR_HYST, next_value);
        if (variant == 1) begin
          wait_cycles(12);
          core_reset_release();
        end
      join
      hyst_reg = next_value[15:0];
      reg_expect(ADDR_HYST, next_value);
    end

    note("traffic after the handshake cases");
    for (int p = 0; p < 4; p++) set_manual(p, 2, 0);
    reg_write(ADDR_CTRL, 32'h0000_081f);
    start_streams(4'hf, next_free_cycle() + 8, 6, STREAM_RANDOM);
    wait_cycles(1600);
    drain();
    check_registers();
    reset_between_edges_phase();
  endtask

  // Core resets three quarters into a clk cycle, each while a macro input is high: a host write to a
  // bank that no path uses, at the offsets -1 to 5 from the cycle A in which the core takes it, engine
  // reads under full load, and the FFT and power passes of the monitor. The macro inputs must still
  // change only at a clock edge, which the RTL's own assertions check.
  task automatic reset_between_edges_phase();
    localparam int WRITES = 7;
    localparam int CASES = WRITES + 3;
    int performed;
    int last_port;
    int started;
    string pass_name;

    note("core resets between clk edges: loading filters 4 and 9");
    load_random_filter(4, 4096);
    load_random_filter(9, 4096);
    for (int k = 0; k < CASES; k++) begin
      bit monitor;
      monitor = (k > WRITES);
      for (int p = 0; p < 4; p++) set_manual(p, 1, 0);
      reg_write(ADDR_CTRL, monitor ? 32'h0000_081f : 32'h0000_080f);
      start_streams(4'hf, next_free_cycle() + 8, 0, STREAM_RANDOM);
      if (k < WRITES) begin
        int tap;
        logic [31:0] value;
        tap = 5 * k + 1;
        value = random_tap(4096);
        wait_cycles(400);
        wait_access_cycle(cycle + 20, performed);
        note($sformatf("reset case %0d: write of filter 9 tap %0d taken in cycle %0d, core reset in cycle %0d, paths on filter 4",
                       k, tap, performed, performed + k - 1));
        fork
          coef_write(9, tap, value);
          begin
            core_reset_in_cycle(performed + k - 1);
            wait_cycles(5);
            core_reset_release();
          end
        join

        // The interrupted write is performed again, but its partner tap in the word can be lost
        coef_known[9][tap ^ 1] = 1'b0;
      end else begin
        if (k == WRITES) begin
          // Issue 2 reads a history word and a coefficient word once the fill count is 3 or more
          wait_cycles(1100);
          started = last_start;
          while (last_start == started) @(negedge clk);
          performed = last_start + 2;
          note($sformatf("reset case %0d: core reset in issue cycle 2 of a job with fill count 4 or more, cycle %0d", k, performed));
        end else begin
          while (stream_index[0] < 64) @(negedge clk);
          last_port = stream_next[0] - 256;
          pass_name = (k == WRITES + 1) ? "FFT" : "power";
          performed = last_port + 1 + ((k == WRITES + 1) ? 250 : 750);
          note($sformatf("reset case %0d: core reset %0d cycles after cycle 0 of sample 63 of path 0, in its %s pass, cycle %0d",
                         k, performed - last_port - 1, pass_name, performed));
        end
        core_reset_in_cycle(performed);
        wait_cycles(5);
        core_reset_release();
      end
      stop_streams();

      // The first access after the reset, then the reset values
      reg_expect(ADDR_CTRL, 32'h0000_0800);
    end
    check_registers();

    note("reload filter 9 after the interrupted writes, read it back and run every path on it");
    load_random_filter(9, 4096);
    for (int k = 0; k < WRITES; k++) coef_read(9, 5 * k);
    for (int p = 0; p < 4; p++) set_manual(p, 2, 1);
    reg_write(ADDR_CTRL, 32'h0000_080f);
    start_streams(4'hf, next_free_cycle() + 8, 8, STREAM_RANDOM);
    wait_cycles(8 * 256);
    drain();
    for (int p = 0; p < 4; p++) path_status_expect(p);
    check_registers();
  endtask

  // Host reset alone
  task automatic test_host_reset();
    logic [31:0] data;
    bit acked;

    watchdog_cycles = 150000;
    bring_up();
    for (int p = 0; p < 4; p++) set_manual(p, 2, 0);
    load_random_filter(8, 4096);
    load_random_filter(12, 4096);
    reg_write(ADDR_HYST, 32'h0000_1234);
    reg_write(ADDR_EMIN, 32'h0055_0000);
    reg_write(ADDR_CTRL, 32'h0000_081f);
    start_streams(4'hf, next_free_cycle() + 8, 0, STREAM_RANDOM);
    wait_cycles(600);

    note("host reset with the port idle, access in the first host cycle after it");
    @(negedge hclk);
    host_reset_pulse(3);
    reg_expect(ADDR_HYST, 32'h0000_1234);
    reg_write(ADDR_HYST, 32'h0000_2345);
    reg_expect(ADDR_HYST, 32'h0000_2345);

    note("host reset in mid-handshake");
    for (int d = 0; d < 12; d++) begin
      bit write;
      logic [31:0] value;
      write = d[0];
      value = 32'h0066_0000 + 32'(d);
      if (write) host_raise(1'b1, ADDR_EMIN, value);
      else host_raise(1'b0, ADDR_HYST, 32'h0);
      repeat (d / 2) @(negedge hclk);
      host_reset_pulse(2 + d % 3);
      if (d % 4 < 2) reg_expect(ADDR_STATUS, status_value());
      else reg_expect(addr_thresh(d % 8), {16'h0, thresh_reg[d % 8]});
      if (write) begin
        reg_read(ADDR_EMIN, data);
        if (data !== emin_reg && data !== value)
          fail($sformatf("EMIN reads %08h after an interrupted write of %08h, before %08h", data, value, emin_reg));
        emin_reg = data;
      end else begin
        reg_expect(ADDR_HYST, {16'h0, hyst_reg});
      end
    end

    note("host reset while a coefficient write waits on a locked bank");
    for (int k = 0; k < 3; k++) begin
      int tap;
      logic [31:0] value;
      tap = 17 + 29 * k;
      value = random_tap(4096);
      reg_write(ADDR_LOCK, 32'h04);
      host_raise(1'b1, coef_address(8, tap), value);
      wait_hclk(1 + 2 * k);
      host_reset_pulse(3);

      // Read a register that is not 0 first, so that a late acknowledge of the write shows
      reg_expect(ADDR_HYST, {16'h0, hyst_reg});
      reg_expect(ADDR_STATUS, status_value());
      reg_read(coef_address(8, tap), data);
      if (data === value) note($sformatf("coefficient write %0d was performed before the host reset", k));
      else if (data === coef_image[8][tap]) note($sformatf("coefficient write %0d was dropped by the host reset", k));
      else fail($sformatf("filter 8 tap %0d reads %08h, neither the old %08h nor the new %08h", tap, data, coef_image[8][tap], value));
      coef_image[8][tap] = data;
      reg_write(ADDR_LOCK, 32'h00);
      wait_cycles(700);
    end
`ifdef ACS_TB_TWO_MACS

    // Lock the bank just after a job on it has started, so that the write waits for most of that job
    // and the host's next request reaches the core while the write still waits
    note("host reset while a coefficient write waits for the running job on a locked bank");
    begin
      int started;
      int tap;
      logic [31:0] value;
      tap = 111;
      value = random_tap(4096);
      started = last_start;
      while (last_start == started || current_filter[0] / 4 != 2) @(negedge clk);
      host_quick = 1'b1;
      reg_write(ADDR_LOCK, 32'h04);
      host_quick = 1'b0;
      host_raise(1'b1, coef_address(8, tap), value);
      wait_hclk(3);
      host_reset_pulse(3);
      reg_expect(ADDR_HYST, {16'h0, hyst_reg});
      reg_expect(ADDR_STATUS, status_value());
      reg_read(coef_address(8, tap), data);
      if (data === value) note("coefficient write performed after the host reset");
      else if (data === coef_image[8][tap]) note("coefficient write dropped by the host reset");
      else fail($sformatf("filter 8 tap %0d reads %08h, neither the old %08h nor the new %08h", tap, data, coef_image[8][tap], value));
      coef_image[8][tap] = data;
      reg_write(ADDR_LOCK, 32'h00);
      wait_cycles(700);
    end
`endif

    note("register state after the host resets");
    stop_streams();
    drain();
    wait_cycles(200);
    check_registers();
    for (int p = 0; p < 4; p++) begin
      logic [15:0] peak;
      path_status_expect(p);
      peak_expect(p, peak);
    end
  endtask

  // Memory test entered under full load
  task automatic test_mbist();
    bit acked;
    logic [31:0] value;
    int entry;

    watchdog_cycles = 120000;
    bring_up();
    for (int p = 0; p < 4; p++) set_manual(p, 2, 0);
    load_random_filter(8, 4096);
    reg_write(ADDR_CTRL, 32'h0000_081f);
    start_streams(4'hf, next_free_cycle() + 8, 0, STREAM_RANDOM);
    wait_cycles(2600 + $urandom_range(0, 255));

    note("memory test entered under full load");
    @(negedge clk);
    #(0.4 * period_ns);
    mbist_en = 1'b1;
    entry = cycle;
    bist_active = 1'b1;
    hold_on = 1'b1;
    hold_unsure_from = entry - 1;
    hold_unsure_until = entry + 16;
    while (mbist_done !== 1'b1 && cycle < entry + 40000) @(negedge clk);
    if (mbist_done !== 1'b1) begin
      fail("mbist_done never rises");
      finish_run();
    end
    $display("FIGURE mbist_cycles %0d", cycle - entry);
    if (cycle - entry > 6000) fail($sformatf("mbist_done rises %0d cycles after mbist_en, limit 6000", cycle - entry));
    bist_done = 1'b1;
    stop_streams();
    reg_expect(ADDR_STATUS, status_value());
    reg_expect(ADDR_MBIST_FAIL, 32'h0);
    reg_write(ADDR_CTRL, 32'h0000_0810);

    note("leave the memory test with a coefficient write waiting");
    value = 32'h1234_5678;
    host_raise(1'b1, coef_address(20, 3), value);
    host_wait_ack(60, acked);
    if (acked) fail("coefficient write performed during the memory test");
    @(negedge clk);
    mbist_en = 1'b0;
    host_wait_ack(host_timeout, acked);
    if (!acked) begin
      fail("waiting coefficient write never acknowledged after the memory test");
      finish_run();
    end
    host_release(1, 1'b1, 32'h0);
    for (int k = 0; k < 64 && mbist_done !== 1'b0; k++) @(negedge clk);
    if (mbist_done !== 1'b0) fail("mbist_done stays high after mbist_en fell");
    bist_active = 1'b0;
    bist_done = 1'b0;
    hold_on = 1'b0;

    // The March leaves every macro at 0.
    for (int f = 0; f < 32; f++)
      for (int t = 0; t < 128; t++) begin
        coef_image[f][t] = 32'h0;
        coef_known[f][t] = 1'b1;
      end
    for (int p = 0; p < 4; p++)
      for (int slot = 0; slot < 128; slot++) begin
        hist_image[p][slot] = 32'h0;
        hist_known[p][slot] = 1'b1;
      end
    coef_image[20][3] = value;
    reg_expect(ADDR_STATUS, status_value());
    reg_expect(ADDR_MBIST_FAIL, 32'h0);
    coef_read(20, 3);
    for (int t = 0; t < 4; t++) coef_read(8, t);
    coef_read(20, 2);
    coef_read(0, 0);
    coef_read(31, 127);

    note("memory test stopped before BIST_EN rises leaves the memories as they were");
    @(negedge clk);
    mbist_en = 1'b1;
    bist_active = 1'b1;
    wait_cycles(3);
    mbist_en = 1'b0;
    wait_cycles(40);
    if (mbist_done !== 1'b0) fail("mbist_done rises after a memory test stopped in its hold");
    bist_active = 1'b0;
    reg_expect(ADDR_STATUS, status_value());
    coef_read(20, 3);
    coef_read(8, 1);

    note("memory test stopped before it finishes");
    mbist_en = 1'b1;
    bist_active = 1'b1;
    wait_cycles(700);
    if (mbist_done !== 1'b0) fail("mbist_done high 700 cycles into the memory test");
    reg_expect(ADDR_STATUS, 32'h8);
    mbist_en = 1'b0;
    wait_cycles(64);
    if (mbist_done !== 1'b0) fail("mbist_done rises after a stopped memory test");
    bist_active = 1'b0;
    reg_expect(ADDR_STATUS, status_value());
    for (int f = 0; f < 32; f++)
      for (int t = 0; t < 128; t++) coef_known[f][t] = 1'b0;
    for (int p = 0; p < 4; p++)
      for (int slot = 0; slot < 128; slot++) hist_known[p][slot] = 1'b0;

    note("complete memory test after the stopped one");
    @(negedge clk);
    mbist_en = 1'b1;
    entry = cycle;
    bist_active = 1'b1;
    while (mbist_done !== 1'b1 && cycle < entry + 40000) @(negedge clk);
    if (mbist_done !== 1'b1) begin
      fail("mbist_done never rises after a stopped memory test");
      finish_run();
    end
    if (cycle - entry > 6000) fail($sformatf("mbist_done rises %0d cycles after mbist_en, limit 6000", cycle - entry));
    bist_done = 1'b1;
    reg_expect(ADDR_STATUS, status_value());
    reg_expect(ADDR_MBIST_FAIL, 32'h0);
    mbist_en = 1'b0;
    for (int k = 0; k < 64 && mbist_done !== 1'b0; k++) @(negedge clk);
    if (mbist_done !== 1'b0) fail("mbist_done stays high after mbist_en fell");
    wait_cycles(8);
    bist_active = 1'b0;
    bist_done = 1'b0;
    for (int f = 0; f < 32; f++)
      for (int t = 0; t < 128; t++) begin
        coef_image[f][t] = 32'h0;
        coef_known[f][t] = 1'b1;
      end
    reg_expect(ADDR_STATUS, status_value());
    coef_read(8, 0);
    coef_read(27, 63);

    note("reload and resume traffic");
    load_random_filter(8, 4096);
    reg_write(ADDR_CTRL, 32'h0000_081f);
    plan_sample(next_free_cycle(), 1, random_tap(8192));
    start_streams(4'hf, next_free_cycle() + 300, 10, STREAM_RANDOM);
    wait_cycles(2900);
    drain();
    check_registers();
    bist_reset_phase();
  endtask

  // Core reset during the memory test, three quarters into a clk cycle, with mbist_en dropped in the
  // reset or still high when it ends. The first cases reset after mbist_done, while BIST_EN is high
  // and no macro is accessed, the others while the March runs. Every word is undefined afterwards,
  // so each case reloads the taps that its traffic uses, starting with one write at once or 3,000
  // cycles later.
  task automatic bist_reset_phase();
    localparam int CASES = 5;
    localparam int RESET_AFTER [CASES] = '{-1, -1, 700, 2900, 4100};
    localparam bit BIST_AGAIN [CASES] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
    localparam int WRITE_AFTER [CASES] = '{0, 0, 0, 3000, 0};
    localparam int FILTER [CASES] = '{16, 21, 26, 11, 31};
    localparam int TAPS_USED = 8;
    int entry;
    int reset_at;

    // The first reset disables the paths, which have no samples left
    for (int k = 0; k < CASES; k++) begin
      string moment;
      string level;
      moment = (RESET_AFTER[k] < 0) ? "after mbist_done" : $sformatf("%0d cycles into the March", RESET_AFTER[k]);
      level = BIST_AGAIN[k] ? "still high" : "low";
      note($sformatf("BIST reset case %0d: core reset %s, mbist_en %s when the reset ends", k, moment, level));
      @(negedge clk);
      mbist_en = 1'b1;
      bist_active = 1'b1;
      entry = cycle;
      if (RESET_AFTER[k] < 0) begin
        while (mbist_done !== 1'b1 && cycle < entry + 40000) @(negedge clk);
        if (mbist_done !== 1'b1) begin
          fail("mbist_done never rises");
          finish_run();
        end
        bist_done = 1'b1;
        reset_at = cycle + 20;
      end else begin
        reset_at = entry + RESET_AFTER[k];
      end
      core_reset_in_cycle(reset_at);
      wait_cycles(5);
      if (!BIST_AGAIN[k]) mbist_en = 1'b0;
      core_reset_release();
      for (int f = 0; f < 32; f++)
        for (int t = 0; t < 128; t++) coef_known[f][t] = 1'b0;
      for (int p = 0; p < 4; p++)
        for (int slot = 0; slot < 128; slot++) hist_known[p][slot] = 1'b0;

      // The memory test starts again from its entry and must pass, leaving every word at 0
      if (BIST_AGAIN[k]) begin
        bist_active = 1'b1;
        entry = cycle;
        while (mbist_done !== 1'b1 && cycle < entry + 40000) @(negedge clk);
        if (mbist_done !== 1'b1) begin
          fail("mbist_done never rises after a core reset in the memory test");
          finish_run();
        end
        note($sformatf("memory test after the reset done %0d cycles after the release", cycle - entry));
        if (cycle - entry > 6000) fail($sformatf("mbist_done rises %0d cycles after the core reset, limit 6000", cycle - entry));
        bist_done = 1'b1;
        reg_expect(ADDR_STATUS, status_value());
        reg_expect(ADDR_MBIST_FAIL, 32'h0);
        mbist_en = 1'b0;
        for (int n = 0; n < 64 && mbist_done !== 1'b0; n++) @(negedge clk);
        if (mbist_done !== 1'b0) fail("mbist_done stays high after mbist_en fell");
        wait_cycles(8);
        bist_active = 1'b0;
        bist_done = 1'b0;
        for (int f = 0; f < 32; f++)
          for (int t = 0; t < 128; t++) begin
            coef_image[f][t] = 32'h0;
            coef_known[f][t] = 1'b1;
          end
      end
      reg_expect(ADDR_STATUS, status_value());
      reg_expect(ADDR_MBIST_FAIL, 32'h0);
      if (WRITE_AFTER[k] > 0) begin
        note($sformatf("%0d quiet cycles before the reload", WRITE_AFTER[k]));
        wait_cycles(WRITE_AFTER[k]);
      end

      // Reload the taps of one filter that four samples use, read them back and run path 0 on it
      note($sformatf("reload taps 0 to %0d of filter %0d, read back, four samples of path 0", TAPS_USED - 1, FILTER[k]));
      host_quick = 1'b1;
      for (int t = 0; t < TAPS_USED; t++) coef_write(FILTER[k], t, random_tap(4096));
      for (int t = 0; t < TAPS_USED; t++) coef_read(FILTER[k], t);
      host_quick = 1'b0;
      set_manual(0, FILTER[k] / 4, FILTER[k] % 4);
      reg_write(ADDR_CTRL, 32'h0000_0801);
      start_streams(4'h1, next_free_cycle() + 8, 4, STREAM_RANDOM);
      wait_cycles(4 * 256);
      drain();
      path_status_expect(0);
      reg_write(ADDR_CTRL, 32'h0000_0800);
    end
    check_registers();
  endtask

  // Automatic mode with the monitor off, checked against the tracker and controller images
  task automatic controller_phase();
    real phase;
    real step;
    int base;
    int last_filter;
    logic [15:0] i_part;
    logic [15:0] q_part;

    note("automatic bandwidth with the monitor off, other thresholds, decay shift 4 and locked banks");
    reg_write(ADDR_CTRL, 32'h0000_0400);
    host_quick = 1'b1;
    for (int b = 0; b < 8; b++)
      for (int t = 0; t < FILTER_TAPS; t++)
        coef_write(4 * b, t, (t == 0) ? {16'h0, 16'(16384 - 1200 * b)} : {16'(((t * 37) % 97) - 48), 16'(((t * 53) % 89) - 44)});
    host_quick = 1'b0;
    for (int b = 0; b < 8; b++) reg_write(addr_thresh(b), 32'(700 * (b + 1) + 53 * b));
    reg_write(ADDR_HYST, 32'd250);
    reg_write(ADDR_LOCK, 32'h80);
    reg_write(addr_path_ctrl(0), 32'h0000_0031);
    reg_write(ADDR_CTRL, 32'h0000_0401);

    // Plan a tone whose phase step sets the deviation: wide until the filter has filled and a little
    // after, then narrow, then medium
    phase = 0.0;
    base = next_free_cycle() + 8;
    for (int n = 0; n < FILTER_TAPS + 86; n++) begin
      step = (n < FILTER_TAPS + 16) ? 9000.0 : (n < FILTER_TAPS + 66) ? 1300.0 : 5200.0;
      phase = phase + step * 2.0 * 3.14159265358979 / 65536.0;
      i_part = 16'($rtoi(20000.0 * $cos(phase)));
      q_part = 16'($rtoi(20000.0 * $sin(phase)));
      plan_sample(base + 256 * n, 0, {i_part, q_part});
    end

    last_filter = NONE;
    while (cycle < base + 256 * (FILTER_TAPS + 61)) begin
      wait_cycles(64);
      if (current_filter[0] != last_filter) begin
        note($sformatf("path 0 now on filter %0d, peak %0d", current_filter[0], track_peak[0][23:8]));
        last_filter = current_filter[0];
      end
    end
    reg_write(ADDR_LOCK, 32'hc4);
    while (cycle < base + 256 * (FILTER_TAPS + 86)) begin
      wait_cycles(64);
      if (current_filter[0] != last_filter) begin
        note($sformatf("path 0 now on filter %0d, peak %0d", current_filter[0], track_peak[0][23:8]));
        last_filter = current_filter[0];
      end
    end
    drain();
    begin
      logic [15:0] peak;
      peak_expect(0, peak);
    end
    path_status_expect(0);
    reg_write(ADDR_CTRL, 32'h0000_0800);
    reg_write(ADDR_LOCK, 32'h00);
  endtask

  // Tracker on outputs near full scale, read after every output
  task automatic tracker_phase();
    real angle;
    real step [14];
    real cosine;
    real sine;
    real largest;
    int base;
    logic [15:0] peak;

    note("tracker on outputs near full scale, decay shift 4");
    step = '{5.0, 10.0, 20.0, 30.0, 45.0, 60.0, 80.0, 100.0, 120.0, 135.0, 150.0, 165.0, 175.0, 179.0};
    reg_write(ADDR_CTRL, 32'h0000_0400);
    host_quick = 1'b1;
    for (int t = 0; t < FILTER_TAPS; t++) coef_write(5, t, (t == 0) ? 32'h0000_7fff : 32'h0);
    host_quick = 1'b0;
    set_manual(3, 1, 1);
    reg_write(ADDR_CTRL, 32'h0000_0408);

    // Put each sample on the edge of the square, where the magnitude reaches 2^15 sqrt(2).
    // The tracker skips every output until the filter has filled, so the steps follow the fill.
    angle = 40.0;
    base = next_free_cycle() + 8;
    for (int k = 0; k <= FILTER_TAPS + 14; k++) begin
      if (k > FILTER_TAPS) angle = angle + step[k - FILTER_TAPS - 1];
      else angle = angle + 2.0;
      cosine = $cos(angle * 3.14159265358979 / 180.0);
      sine = $sin(angle * 3.14159265358979 / 180.0);
      largest = (cosine < 0.0 ? -cosine : cosine) > (sine < 0.0 ? -sine : sine) ? (cosine < 0.0 ? -cosine : cosine) : (sine < 0.0 ? -sine : sine);
      plan_sample(base + 256 * k, 3, {16'($rtoi(32767.0 * cosine / largest)), 16'($rtoi(32767.0 * sine / largest))});
    end
    for (int k = FILTER_TAPS; k <= FILTER_TAPS + 14; k++) begin
      wait_cycles(base + 256 * k + 72 + 100 - cycle);
      peak_expect(3, peak);
    end
    note($sformatf("PEAK[3] reads %0d after the last step", peak));
    drain();
    reg_write(ADDR_CTRL, 32'h0000_0800);
  endtask

  // Monitor switched off in mid-frame, and a restart before the publish point
  task automatic monitor_phase();
    int first;
    logic [31:0] data;

    note("monitor off during frame 0, path 1 restarted before its publish point");
    set_manual(0, 0, 3);
    set_manual(1, 0, 3);
    reg_write(ADDR_CTRL, 32'h0000_0813);
    first = next_free_cycle() + 8;
    start_streams(4'h3, first, 0, STREAM_RANDOM);
    wait_cycles(first + 256 * 40 - cycle);
    reg_write(ADDR_CTRL, 32'h0000_0803);
    wait_cycles(first + 256 * 48 - cycle);
    reg_write(ADDR_CTRL, 32'h0000_0813);

    // Frame 0 was not monitored throughout, so nothing is published at sample 80
    wait_cycles(first + 256 * 100 - cycle);
    for (int p = 0; p < 2; p++) begin
      reg_expect(addr_side_upper(p), 32'h0);
      reg_expect(addr_side_lower(p), 32'h0);
    end

    // Restart path 1 after its frame 1 ends and before that frame's publish point
    wait_cycles(first + 256 * 130 - cycle);
    stream_on[1] = 1'b0;
    reg_write(ADDR_CTRL, 32'h0000_0811);
    reg_write(ADDR_CTRL, 32'h0000_0813);
    stream_on[1] = 1'b1;
    stream_next[1] = stream_next[0] + 64;
    while (stream_next[1] < next_free_cycle() + 2) stream_next[1] += 256;

    // Frame 1 of path 0 is published at its sample 144
    wait_cycles(first + 256 * 150 - cycle);
    reg_read(addr_side_upper(0), data);
    if (data === 32'h0) fail("SIDE_UPPER[0] still 0 after the publish of frame 1");
    reg_read(addr_side_lower(0), data);
    if (data === 32'h0) fail("SIDE_LOWER[0] still 0 after the publish of frame 1");
    reg_expect(addr_side_upper(1), 32'h0);
    reg_expect(addr_side_lower(1), 32'h0);
    stop_streams();
    drain();
    reg_write(ADDR_CTRL, 32'h0000_0800);
  endtask

  // Monitor decimation 1 and then 3, with the sample counter passing 512
  task automatic decimation_phase();
    int first;
    bit published;
    logic [31:0] upper;
    logic [31:0] lower;
    logic [31:0] upper_before;
    logic [31:0] lower_before;

    note("decimation 1 for frames 0 to 3 and 3 from frame 4, path 1 alone with a sample every 64 cycles");
    set_manual(1, 0, 3);
    reg_write(ADDR_CTRL, 32'h0000_0832);
    first = next_free_cycle() + 8;
    stream_on[1] = 1'b1;
    stream_next[1] = first;
    stream_period[1] = 64;
    stream_kind[1] = STREAM_RANDOM;
    stream_left[1] = 0;
    upper_before = 32'h0;
    lower_before = 32'h0;

    // Read k falls at sample 64k + 48, after the publish point of frame k - 1 and before that of frame k
    for (int k = 0; k < 12; k++) begin
      wait_cycles(first + 64 * (64 * k + 48) - cycle);
      reg_read(addr_side_upper(1), upper);
      reg_read(addr_side_lower(1), lower);
      published = (k == 1) || (k == 3) || (k == 9);
      if (k == 0 && (upper !== 32'h0 || lower !== 32'h0))
        fail($sformatf("side energies of path 1 are %08h and %08h before the first publish", upper, lower));
      if (published && upper === upper_before && lower === lower_before)
        fail($sformatf("frame %0d of path 1 was not published (side energies stay %08h and %08h)", k - 1, upper, lower));
      if (published && (upper === 32'h0 || lower === 32'h0))
        fail($sformatf("side energies of path 1 are %08h and %08h after the publish of frame %0d", upper, lower, k - 1));
      if (k > 0 && !published && (upper !== upper_before || lower !== lower_before))
        fail($sformatf("frame %0d of path 1 was published at decimation %0d", k - 1, (k < 5) ? 1 : 3));
      upper_before = upper;
      lower_before = lower;

      // Decimation 3 from frame 4, whose first sample is number 256
      if (k == 3) reg_write(ADDR_CTRL, 32'h0000_0872);
    end
    note($sformatf("path 1 sample counter passed 512, side energies %08h and %08h", upper, lower));
    stream_on[1] = 1'b0;
    stream_period[1] = 256;
    drain();
    reg_write(ADDR_CTRL, 32'h0000_0800);
  endtask

  // A frame dropped in its power pass leaves the next frame to write without reading
  task automatic monitor_drop_phase();
    localparam int GAP = 128;
    logic [31:0] samples [64];
    logic [31:0] upper_first;
    logic [31:0] lower_first;
    logic [31:0] upper_before;
    logic [31:0] lower_before;
    logic [31:0] upper;
    logic [31:0] lower;
    int first;
    int last;

    note("first frame of path 1 after a restart, for its side energies");
    for (int k = 0; k < 64; k++) samples[k] = random_tap(16384);
    set_manual(0, 0, 3);
    set_manual(1, 0, 3);
    reg_write(ADDR_CTRL, 32'h0000_0812);
    first = next_free_cycle() + 8;
    for (int n = 0; n <= 80; n++) plan_sample(first + 64 * n, 1, (n < 64) ? samples[n] : random_tap(8192));
    wait_cycles(first + 64 * 80 + 40 - cycle);
    reg_read(addr_side_upper(1), upper_first);
    reg_read(addr_side_lower(1), lower_first);
    if (upper_first === 32'h0 || lower_first === 32'h0) fail("first frame of path 1 not published");
    drain();

    // Frame 1 of path 1 ends one cycle after a frame of path 0, which the monitor takes first, and
    // path 1 then runs alone. A gap of 128 cycles before sample 128 puts the publish point of frame 1
    // about 50 cycles into its power pass, which lasts 128 cycles.
    note("path 1 frame 1 dropped in its power pass, frame 2 with the same samples as the first frame");
    reg_write(ADDR_CTRL, 32'h0000_0810);
    reg_write(ADDR_CTRL, 32'h0000_0812);
    first = next_free_cycle() + 8;
    for (int n = 0; n < 64; n++) plan_sample(first + 64 * n, 1, random_tap(16384));
    reg_write(ADDR_CTRL, 32'h0000_0813);
    first += 64 * 64;
    for (int m = 0; m < 64; m++) begin
      plan_sample(first + 128 * m, 0, random_tap(16384));
      plan_sample(first + 128 * m + 1, 1, random_tap(16384), 1'b1);
    end
    last = first + 128 * 63 + 1;
    for (int n = 128; n <= 208; n++)
      plan_sample(last + GAP + 64 * (n - 128), 1, (n < 192) ? samples[n - 128] : random_tap(8192), 1'b1);

    // Frame 0 is published at sample 80, and frame 1 must not be
    wait_cycles(first + 128 * 20 - cycle);
    reg_read(addr_side_upper(1), upper_before);
    reg_read(addr_side_lower(1), lower_before);
    wait_cycles(last + GAP + 64 * 17 + 40 - cycle);
    reg_read(addr_side_upper(1), upper);
    reg_read(addr_side_lower(1), lower);
    if (upper !== upper_before || lower !== lower_before)
      fail($sformatf("bench: frame 1 of path 1 was published (side energies %08h and %08h), so it was not dropped", upper, lower));

    // Frame 2 holds the samples of the first frame and must give its side energies
    wait_cycles(last + GAP + 64 * 80 + 40 - cycle);
    reg_read(addr_side_upper(1), upper);
    reg_read(addr_side_lower(1), lower);
    note($sformatf("side energies %08h and %08h after the dropped frame, %08h and %08h as a first frame",
                   upper, lower, upper_first, lower_first));
    if (upper !== upper_first || lower !== lower_first)
      fail($sformatf("frame after one dropped in its power pass gives side energies %08h and %08h, a first frame with its samples %08h and %08h",
                     upper, lower, upper_first, lower_first));
    drain();
    reg_write(ADDR_CTRL, 32'h0000_0800);
  endtask

  // Controller of a disabled path: it must follow the tracker's strobes and PATH_CTRL, so that a job
  // within three cycles of the restart latches the filter that the controller holds by then
  task automatic disabled_controller_phase();
    localparam logic [31:0] VECTOR = 32'h2328_0fa0;
    localparam logic [31:0] OPPOSITE = 32'hdcd8_f060;
    int base;
    int opposite_at;
    int performed;
    int narrow;
    logic [15:0] peak;

    note("disabled controller, automatic mode: path 0 narrows on the constant vector (9000, 4000)");
    reg_write(ADDR_CTRL, 32'h0000_0800);
    for (int b = 0; b < 8; b++) reg_write(addr_thresh(b), {16'h0, THRESH_RESET[b]});
    reg_write(ADDR_HYST, 32'd630);
    reg_write(addr_path_ctrl(0), 32'h0000_0001);
    reg_write(ADDR_CTRL, 32'h0000_0801);
    // Keep the samples 128 cycles apart, so that each decision reaches the controller before the next
    // job start, as the controller image assumes
    base = next_free_cycle() + 8;
    for (int n = 0; n < FILTER_TAPS + 20; n++) plan_sample(base + 128 * n, 0, VECTOR);
    opposite_at = base + 128 * (FILTER_TAPS + 20);
    plan_sample(opposite_at, 0, OPPOSITE);
    wait_cycles(opposite_at - 40 - cycle);
    narrow = next_filter[0];
    note($sformatf("path 0 on filter %0d before the opposite vector at port cycle %0d", narrow, opposite_at));
    if (narrow / 4 > 2) fail($sformatf("bench: controller of path 0 has narrowed only to filter %0d", narrow));

    // Disable while the opposite sample's job runs, so that its output and strobe come after
    wait_access_cycle(opposite_at + 15, performed);
    reg_write(ADDR_CTRL, 32'h0000_0800);
    note($sformatf("CTRL 00000800 performed in cycle %0d, during the job of the opposite vector", performed));
    wait_cycles(opposite_at + 72 + 33 + 20 - cycle);
    peak_expect(0, peak);
    note($sformatf("PEAK[0] reads %0d after the opposite vector, controller image on filter %0d", peak, next_filter[0]));
    if (peak <= THRESH_RESET[7] || next_filter[0] != 28)
      fail($sformatf("bench: PEAK[0] %0d and filter %0d do not widen path 0 to bandwidth 7", peak, next_filter[0]));

    // The sample in the first cycle with the bit set must run on filter 28, not on the narrow one
    wait_cycles(500);
    ctrl_enable_timed(32'h0000_0801, cycle + 40, VECTOR, performed);
    drain();
    path_status_expect(0);
    reg_write(ADDR_CTRL, 32'h0000_0800);

    // Manual mode, with PATH_CTRL written 3,000 and then 200 cycles after the disable. Only tap 0 of
    // each filter is needed, because the jobs run right after a restart.
    for (int k = 0; k < 2; k++) begin
      int bandwidth;
      int disabled;
      bandwidth = 1 + k;
      coef_write(4 * (bandwidth + 3) + 2, 0, random_tap(16384));
      if (k > 0) coef_write(4 * bandwidth + 1, 0, random_tap(16384));
      note($sformatf("disabled controller, manual mode: filter %0d, then PATH_CTRL for filter %0d written %0d cycles after the disable",
                     4 * bandwidth + 1, 4 * (bandwidth + 3) + 2, (k == 0) ? 3000 : 200));
      set_manual(0, bandwidth, 1);
      reg_write(ADDR_CTRL, 32'h0000_0801);
      plan_sample(next_free_cycle() + 8, 0, random_tap(8192));
      wait_access_cycle(cycle + 120, disabled);
      reg_write(ADDR_CTRL, 32'h0000_0800);
      wait_access_cycle(disabled + ((k == 0) ? 3000 : 200), performed);
      set_manual(0, bandwidth + 3, 2);
      note($sformatf("PATH_CTRL[0] performed in cycle %0d, %0d cycles after the disable", performed, performed - disabled));
      wait_cycles(300);
      ctrl_enable_timed(32'h0000_0801, cycle + 40, random_tap(8192), performed);
      drain();
      path_status_expect(0);
      reg_write(ADDR_CTRL, 32'h0000_0800);
    end
  endtask

  // Restart between a job's start and its output: the tracker takes that output as the first of the
  // new run, so it only replaces y_prev and PEAK stays 0
  task automatic restart_tracker_phase();
    int base;
    int last_at;
    int disabled;
    int enabled;
    logic [15:0] peak;

    note("restart during a job: filter 13 filled, the path restarted before the job's output");
    load_random_filter(13, 4096);
    set_manual(0, 3, 1);
    reg_write(ADDR_CTRL, 32'h0000_0801);
    base = next_free_cycle() + 8;
    for (int n = 0; n < FILTER_TAPS + 5; n++) plan_sample(base + 70 * n, 0, random_tap(8192));
    last_at = base + 70 * (FILTER_TAPS + 5);
    plan_sample(last_at, 0, random_tap(8192));
    wait_cycles(last_at - 40 - cycle);
    note($sformatf("PEAK[0] image %0d before the last sample at port cycle %0d", track_peak[0][23:8], last_at));
    if (track_peak[0] == 24'h0) fail("bench: tracker image of path 0 has no peak before the restart");

    host_quick = 1'b1;
    wait_access_cycle(last_at + 5, disabled);
    reg_write(ADDR_CTRL, 32'h0000_0800);
    wait_access_cycle(last_at + 50, enabled);
    reg_write(ADDR_CTRL, 32'h0000_0801);
    host_quick = 1'b0;
    note($sformatf("CTRL 00000800 performed in cycle %0d and 00000801 in cycle %0d, output due in cycle %0d",
                   disabled, enabled, last_at + 72));
    if (enabled + 1 >= last_at + 71) fail($sformatf("bench: restart in cycle %0d is not before the output", enabled + 1));
    wait_cycles(last_at + 72 + 33 + 20 - cycle);
    peak_expect(0, peak);
    note($sformatf("PEAK[0] reads %0d after the output of the job that crossed the restart", peak));

    // The new run's outputs carry the changed flag while the filter fills, so PEAK stays 0
    start_streams(4'h1, next_free_cycle() + 8, 3, STREAM_RANDOM);
    wait_cycles(3 * 256);
    drain();
    peak_expect(0, peak);
    if (track_peak[0] != 24'h0) fail("bench: tracker image of path 0 has a peak after the restart");
    reg_write(ADDR_CTRL, 32'h0000_0800);
  endtask

  // Limits: full scale, crowded samples, overrun, all banks locked, disable with valid high
  task automatic test_limits();
    int base;
    logic [31:0] single;

    // Allow the longer fills of the tracker, controller, restart and full-scale phases at 128 taps
    watchdog_cycles = 290000 + 6 * 256 * (FILTER_TAPS - 64);
    bring_up();

    note("bank 0: taps of -32768, full-scale taps, one half-scale tap, ordinary taps");
    host_quick = 1'b1;
    for (int t = 0; t < FILTER_TAPS; t++) coef_write(0, t, 32'h8000_8000);
    for (int t = 0; t < FILTER_TAPS; t++) coef_write(1, t, {($urandom_range(0, 1) ? 16'h7fff : 16'h8000), ($urandom_range(0, 1) ? 16'h7fff : 16'h8000)});
    // A single tap of one half puts every odd sum exactly between two outputs, so rounding is seen.
    single = 32'hc000_4000;
    for (int t = 0; t < FILTER_TAPS; t++) coef_write(2, t, (t == 0) ? single : 32'h0);
    host_quick = 1'b0;
    load_random_filter(3, 4096);
    for (int p = 0; p < 4; p++) set_manual(p, 0, p);

    note("DR-9: full-scale samples until every tap is filled");
    reg_write(ADDR_CTRL, 32'h0000_081f);
    start_streams(4'hf, next_free_cycle() + 8, FILTER_TAPS + 6, STREAM_FULL_SCALE);
    stream_kind[0] = STREAM_MINIMUM;
    stream_kind[3] = STREAM_RANDOM;
    wait_cycles((FILTER_TAPS + 6) * 256);
    drain();

    note("samples of different paths closer than 64 cycles");
    base = next_free_cycle() + 20;
    for (int p = 0; p < 4; p++) plan_sample(base, p, random_tap(32767), 1'b1);
    base += 400;
    for (int p = 0; p < 4; p++) plan_sample(base + 10 * p, p, random_tap(32767), 1'b1);
    base += 400;
    note("sample replacing its own path's pending job");
    for (int p = 0; p < 3; p++) plan_sample(base, p, random_tap(32767), 1'b1);
    plan_sample(base + 40, 2, random_tap(32767), 1'b1);
    base += 400;
    plan_sample(base, 0, random_tap(32767), 1'b1);
    for (int p = 1; p < 4; p++) plan_sample(base + 1, p, random_tap(32767), 1'b1);
    plan_sample(base + 5, 0, random_tap(32767), 1'b1);
    wait_cycles(base + 400 - cycle);
    drain();
    $display("FIGURE crowded_latency_cycles %0d", crowded_latency_max);
    if (crowded_latency_max > 327)
      fail($sformatf("crowded latency %0d over the queueing bound of 327", crowded_latency_max));
    for (int p = 0; p < 4; p++) path_status_expect(p);
    reg_write(addr_path_status(2), 32'h0);
    path_status_expect(2);

    note("replacing sample takes over the index of the job it replaces");
    reg_write(ADDR_CTRL, 32'h0000_0817);
    reg_write(ADDR_CTRL, 32'h0000_081f);
    start_streams(4'h8, next_free_cycle() + 8, 5, STREAM_RANDOM);
    wait_cycles(5 * 256 + 40);
    base = next_free_cycle() + 20;
    for (int p = 0; p < 4; p++) plan_sample(base, p, random_tap(8192), 1'b1);
    plan_sample(base + 100, 3, random_tap(8192), 1'b1);
    for (int n = 0; n < 6; n++) plan_sample(base + 400 + 256 * n, 3, random_tap(8192));
    wait_cycles(base + 400 + 256 * 6 - cycle);
    drain();
    path_status_expect(3);
    reg_write(addr_path_status(3), 32'h0);

    note("all banks locked: outputs muted");
    start_streams(4'hf, next_free_cycle() + 8, 0, STREAM_RANDOM);
    wait_cycles(600);
    reg_write(ADDR_LOCK, 32'hff);
    wait_cycles(700);
    reg_expect(ADDR_STATUS, 32'h1);
    for (int p = 0; p < 4; p++) path_status_expect(p);
    stop_streams();
    drain();

    // The paths stay enabled with a muted last job and their next filters on bank 1
    note("access to bank 0 after the unlock, with every path's last job muted");
    for (int p = 0; p < 4; p++) set_manual(p, 1, p);
    reg_write(ADDR_LOCK, 32'h00);
    reg_expect(ADDR_STATUS, 32'h0);
    coef_read(0, 9);
    coef_write(3, 9, 32'h1357_2468);
    coef_read(3, 9);
    reg_expect(ADDR_ERROR, 32'h0);
    for (int p = 0; p < 4; p++) set_manual(p, 0, p);

    reg_write(ADDR_CTRL, 32'h0000_0810);
    reg_write(ADDR_LOCK, 32'h00);
    reg_expect(ADDR_STATUS, 32'h0);

    // Keep the monitor off, which needs a path's samples at least 5 cycles apart
    note("path 2 disabled while its in_valid is high in every cycle");
    reg_write(ADDR_CTRL, 32'h0000_0804);
    stream_kind[2] = STREAM_CONSTANT;
    stream_constant[2] = 32'h4d2c_a5f1;
    stream_on[2] = 1'b1;
    stream_next[2] = next_free_cycle() + 4;
    stream_period[2] = 1;
    stream_left[2] = 0;
    wait_cycles(420);
    reg_write(ADDR_CTRL, 32'h0000_0800);
    wait_cycles(100);
    stream_on[2] = 1'b0;
    stream_period[2] = 256;
    drain();
    path_status_expect(2);

    note("DR-8: path 1 enabled with a sample in the first cycle after the enable");
    reg_write(ADDR_CTRL, 32'h0000_0812);
    plan_sample(next_free_cycle(), 1, random_tap(8192));
    start_streams(4'h2, next_free_cycle() + 256, 4, STREAM_RANDOM);
    wait_cycles(1400);
    drain();
    reg_write(addr_path_status(2), 32'h0);
    path_status_expect(2);
    for (int p = 0; p < 4; p++) begin
      logic [15:0] peak;
      peak_expect(p, peak);
    end
    check_registers();
    tracker_phase();
    controller_phase();
    monitor_phase();
    decimation_phase();
    monitor_drop_phase();
    disabled_controller_phase();
    restart_tracker_phase();
    check_registers();
  endtask
