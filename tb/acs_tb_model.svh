// Reference model, sample driver and output checker

  localparam int MUTE = 32;
  localparam int NONE = -1;
  localparam int FOREVER = 32'h7fff_ffff;
  localparam int TRACK_LAG = 64;
  localparam int FILTER_TAPS = 64 * NUM_MACS;

  int cycle = 0;
  int tick_cycle = -1;
  int errors = 0;
  bit checking = 1'b0;
  bit port_noise = 1'b1;

  // Report a mismatch and keep count
  function automatic void fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Coefficient, history and register images
  logic [31:0] coef_image [32][128];
  bit          coef_known [32][128];
  logic [31:0] hist_image [4][128];
  bit          hist_known [4][128];

  logic [31:0] ctrl_reg = 32'h0000_0800;
  logic [7:0]  lock_reg = 8'h00;
  logic [15:0] hyst_reg = 16'd630;
  logic [31:0] emin_reg = 32'h0001_0000;
  localparam logic [15:0] THRESH_RESET [8] = '{16'd1890, 16'd3151, 16'd4411, 16'd5671, 16'd6932, 16'd8192, 16'd9452, 16'd11343};
  logic [15:0] thresh_reg [8] = THRESH_RESET;
  logic [5:0]  path_ctrl_reg [4] = '{6'h0f, 6'h0f, 6'h0f, 6'h0f};
  bit          error_flag = 1'b0;
  bit          bist_active = 1'b0;
  bit          bist_done = 1'b0;

  // Path state as the core sees it
  bit path_on [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int path_unsure_until [4] = '{-1, -1, -1, -1};
  int path_count [4] = '{0, 0, 0, 0};
  bit path_first [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int path_overrun [4] = '{0, 0, 0, 0};
  int next_filter [4] = '{NONE, NONE, NONE, NONE};
  int old_filter [4] = '{NONE, NONE, NONE, NONE};
  int filter_unsure_until [4] = '{-1, -1, -1, -1};
  int current_filter [4] = '{NONE, NONE, NONE, NONE};
  int current_alternative [4] = '{NONE, NONE, NONE, NONE};
  bit hold_on = 1'b0;
  int hold_unsure_from = FOREVER;
  int hold_unsure_until = -1;
  int coef_write_bank = NONE;
  bit scenario_mode = 1'b0;

  // Control write that enables paths in a known cycle A
  int          enable_at = -1;
  logic [31:0] enable_value = 32'h0;

  // Engine queue
  typedef struct {
    int          path;
    int          n;
    int          fill;
    int          port;
    int          capture;
    logic [31:0] x;
    bit          may;
    bit          crowded;
    int          index;
  } job_t;

  job_t pending [$];
  int   last_start = -1000;

  // Outputs still to come
  typedef struct {
    int          due;
    int          port;
    bit          may;
    bit          crowded;
    int          count;
    logic [31:0] value0;
    logic [31:0] value1;
    int          filter0;
    int          filter1;
    bit          first;
    bit          changed;
    int          index;
    int          fill;
  } expect_t;

  expect_t expected [4][$];

  // Samples on the port this cycle and the last
  typedef struct {
    int          path;
    logic [31:0] x;
    bit          crowded;
    int          index;
    int          port;
  } sample_t;

  sample_t driven_now [$];
  sample_t driven_last [$];

  typedef struct {
    int          at;
    int          path;
    logic [31:0] x;
    bit          crowded;
  } plan_t;

  plan_t plan [$];

  // Sample streams
  localparam int STREAM_RANDOM = 0;
  localparam int STREAM_SCENARIO = 1;
  localparam int STREAM_CONSTANT = 2;
  localparam int STREAM_FULL_SCALE = 3;
  localparam int STREAM_MINIMUM = 4;

  bit          stream_on [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int          stream_next [4] = '{0, 0, 0, 0};
  int          stream_period [4] = '{256, 256, 256, 256};
  int          stream_kind [4] = '{0, 0, 0, 0};
  int          stream_left [4] = '{0, 0, 0, 0};
  int          stream_index [4] = '{0, 0, 0, 0};
  logic [31:0] stream_constant [4] = '{32'h0, 32'h0, 32'h0, 32'h0};

  // Scenario data
  logic [31:0] coef_file [0:4095];
  logic [31:0] scen_in [0:1279];
  logic [31:0] scen_out [0:1279];
  logic [31:0] scen_flt [0:1279];
  logic [31:0] scen_regs [0:15];

  // Tracker image
  logic [31:0] track_prev [4] = '{32'h0, 32'h0, 32'h0, 32'h0};
  logic [23:0] track_peak [4] = '{24'h0, 24'h0, 24'h0, 24'h0};
  int          track_filter [4] = '{NONE, NONE, NONE, NONE};

  typedef struct {
    int          at;
    logic [15:0] value;
  } peak_event_t;

  peak_event_t peak_log [4][$];

  // Output statistics
  bit          seen_output [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [31:0] last_output [4] = '{32'h0, 32'h0, 32'h0, 32'h0};
  int          outputs_total = 0;
  int          first_output_cycle = -1;
  int          last_output_cycle = -1;
  real         first_output_ns = 0.0;
  real         last_output_ns = 0.0;
  int          full_output_cycle [4] = '{-1, -1, -1, -1};
  int          latency_max = -1;
  int          crowded_latency_max = -1;
  int          may_dropped = 0;
  int          may_kept = 0;
  int          spacing_checked = 0;
  bit          spacing_check = 1'b0;

  localparam int ATAN [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  // Fixed-point helpers
  function automatic logic [15:0] saturate16(longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [15:0] round_output(longint sum);
    return saturate16((sum + 64'sd16384) >>> 15);
  endfunction

  function automatic longint as_signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic logic [15:0] coef_address(int filter, int tap);
    return 16'h1000 | 16'((filter / 4) << 9) | 16'((filter % 4) << 7) | 16'(tap);
  endfunction

  // Compute one filter output from the images
  function automatic logic [31:0] fir_output(int path, int n, int fill, int filter, output bit complete);
    longint sum_r;
    longint sum_i;
    complete = 1'b1;
    sum_r = 0;
    sum_i = 0;
    if (filter == MUTE) return 32'h0;
    for (int t = 0; t < fill && t < FILTER_TAPS; t++) begin
      int slot;
      longint hr;
      longint hi;
      longint xr;
      longint xi;
      slot = (n - t) & 127;
      if (!coef_known[filter][t]) complete = 1'b0;
      if (coef_image[filter][t] == 32'h0) continue;
      if (!hist_known[path][slot]) complete = 1'b0;
      hr = as_signed16(coef_image[filter][t][15:0]);
      hi = as_signed16(coef_image[filter][t][31:16]);
      xr = as_signed16(hist_image[path][slot][31:16]);
      xi = as_signed16(hist_image[path][slot][15:0]);
      sum_r += hr * xr - hi * xi;
      sum_i += hr * xi + hi * xr;
    end
    return {round_output(sum_r), round_output(sum_i)};
  endfunction

  // Lock rule on a requested bandwidth
  function automatic int lock_rule(int bandwidth);
    if (!lock_reg[bandwidth]) return bandwidth;
    for (int wider = bandwidth + 1; wider < 8; wider++)
      if (!lock_reg[wider]) return wider;
    for (int narrower = bandwidth - 1; narrower >= 0; narrower--)
      if (!lock_reg[narrower]) return narrower;
    return NONE;
  endfunction

  // Next filter from the controller image, manual or automatic
  int request_bandwidth [4] = '{7, 7, 7, 7};

  function automatic int path_filter(int path);
    int bandwidth;
    int offset;
    bandwidth = path_ctrl_reg[path][0] ? request_bandwidth[path] : int'(path_ctrl_reg[path][3:1]);
    offset = path_ctrl_reg[path][0] ? 0 : int'(path_ctrl_reg[path][5:4]);
    bandwidth = lock_rule(bandwidth);
    if (bandwidth == NONE) return MUTE;
    return 4 * bandwidth + offset;
  endfunction

  // Bandwidth decision on a tracker strobe (the monitor stays off wherever this is used)
  function automatic void controller_strobe(int path);
    int need;
    logic [15:0] peak;
    peak = track_peak[path][23:8];
    need = 7;
    for (int b = 7; b >= 0; b--)
      if (peak <= thresh_reg[b]) need = b;
    if (need > request_bandwidth[path]) request_bandwidth[path] = need;
    else if (request_bandwidth[path] > 0 && {1'b0, peak} + {1'b0, hyst_reg} < {1'b0, thresh_reg[request_bandwidth[path] - 1]})
      request_bandwidth[path]--;
    next_filter[path] = path_filter(path);
    old_filter[path] = next_filter[path];
  endfunction

  // Deviation tracker image
  function automatic logic [15:0] track_angle(longint dr, longint di);
    longint x;
    longint y;
    longint x_next;
    longint z;
    logic [15:0] angle;
    if (dr < 0) begin
      if (di >= 0) begin
        x = di;
        y = -dr;
        z = 16384;
      end else begin
        x = -di;
        y = dr;
        z = -16384;
      end
    end else begin
      x = dr;
      y = di;
      z = 0;
    end
    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ATAN[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ATAN[i];
      end
      x = x_next;
    end
    angle = z[15:0];
    if (angle == 16'h8000) return 16'd32767;
    if (angle[15]) return -angle;
    return angle;
  endfunction

  function automatic void track_restart(int path);
    track_peak[path] = '0;
    track_prev[path] = '0;
    track_filter[path] = NONE;
    peak_log[path].push_back('{at: cycle, value: 16'h0});
  endfunction

  function automatic void track_output(int path, logic [31:0] y, bit changed);
    longint yr;
    longint yi;
    longint pr;
    longint pi;
    logic [15:0] deviation;
    logic [23:0] decayed;
    logic [23:0] level;
    if (changed) begin
      track_prev[path] = y;
      return;
    end
    yr = as_signed16(y[31:16]);
    yi = as_signed16(y[15:0]);
    pr = as_signed16(track_prev[path][31:16]);
    pi = as_signed16(track_prev[path][15:0]);
    track_prev[path] = y;
    deviation = track_angle(yr * pr + yi * pi, yi * pr - yr * pi);
    decayed = track_peak[path] - (track_peak[path] >> ctrl_reg[11:8]);
    level = {deviation[15:0], 8'h00};
    track_peak[path] = (level > decayed) ? level : decayed;
    peak_log[path].push_back('{at: cycle, value: track_peak[path][23:8]});
    if (!scenario_mode && path_ctrl_reg[path][0]) controller_strobe(path);
  endfunction

  // A peak register read sees the image somewhere between request and acknowledge
  function automatic bit peak_acceptable(int path, int window_start, int window_end, logic [15:0] value);
    logic [15:0] earlier;
    bit seen;
    earlier = 16'h0;
    seen = 1'b0;
    for (int k = 0; k < peak_log[path].size(); k++) begin
      if (peak_log[path][k].at <= window_start - TRACK_LAG) earlier = peak_log[path][k].value;
      else if (peak_log[path][k].at <= window_end && peak_log[path][k].value == value) seen = 1'b1;
    end
    return seen || (earlier == value);
  endfunction

  // Restart a path as an enable rise does
  function automatic void path_restart(int path);
    path_count[path] = 0;
    path_first[path] = 1'b1;
    request_bandwidth[path] = 7;
    if (!scenario_mode) begin
      old_filter[path] = next_filter[path];
      next_filter[path] = path_filter(path);
      filter_unsure_until[path] = FOREVER;
    end
    track_restart(path);
  endfunction

  // Forget every memory image, as at power-up
  function automatic void model_power_up();
    for (int f = 0; f < 32; f++)
      for (int t = 0; t < 128; t++) begin
        coef_image[f][t] = 32'h0;
        coef_known[f][t] = 1'b0;
      end
    for (int p = 0; p < 4; p++)
      for (int slot = 0; slot < 128; slot++) begin
        hist_image[p][slot] = 32'h0;
        hist_known[p][slot] = 1'b0;
      end
  endfunction

  // Clear the core's state as a core reset does
  function automatic void model_core_reset();
    for (int p = 0; p < 4; p++) begin
      path_on[p] = 1'b0;
      path_unsure_until[p] = -1;
      path_count[p] = 0;
      path_first[p] = 1'b1;
      path_overrun[p] = 0;
      path_ctrl_reg[p] = 6'h0f;
      filter_unsure_until[p] = -1;
      current_filter[p] = NONE;
      current_alternative[p] = NONE;
      expected[p].delete();
      seen_output[p] = 1'b1;
      last_output[p] = 32'h0;
      track_restart(p);
    end
    pending.delete();
    driven_last.delete();
    last_start = -1000;
    ctrl_reg = 32'h0000_0800;
    lock_reg = 8'h00;
    hyst_reg = 16'd630;
    emin_reg = 32'h0001_0000;
    thresh_reg = THRESH_RESET;
    error_flag = 1'b0;
    bist_active = 1'b0;
    bist_done = 1'b0;
    hold_on = 1'b0;
    for (int p = 0; p < 4; p++) begin
      request_bandwidth[p] = 7;
      next_filter[p] = path_filter(p);
      old_filter[p] = next_filter[p];
    end
  endfunction

  // Start the oldest pending job
  function automatic void start_job();
    job_t job;
    expect_t entry;
    int filter_a;
    int filter_b;
    bit complete_a;
    bit complete_b;
    job = pending.pop_front();
    last_start = cycle;
    hist_image[job.path][job.n & 127] = job.x;
    hist_known[job.path][job.n & 127] = 1'b1;

    entry.due = cycle + 70;
    entry.port = job.port;
    entry.may = job.may || (cycle <= path_unsure_until[job.path]) ||
                (cycle >= hold_unsure_from && cycle <= hold_unsure_until);
    entry.crowded = job.crowded;
    entry.first = path_first[job.path] || (job.fill <= FILTER_TAPS);
    entry.index = job.index;
    entry.fill = job.fill;
    path_first[job.path] = 1'b0;

    if (scenario_mode) begin
      filter_a = scen_flt[job.index][6] ? MUTE : int'(scen_flt[job.index][5:0]);
      entry.count = 1;
      entry.filter0 = filter_a;
      entry.value0 = scen_out[job.index];
      entry.changed = scen_flt[job.index][7];
      entry.value1 = fir_output(job.path, job.n, job.fill, filter_a, complete_a);
      if (complete_a && entry.value1 !== entry.value0)
        fail($sformatf("model check: path %0d sample %0d filter %0d gives %08h, scenario file has %08h",
                       job.path, job.index / 4, filter_a, entry.value1, entry.value0));
      entry.filter1 = NONE;
      current_filter[job.path] = filter_a;
      current_alternative[job.path] = NONE;
    end else begin
      filter_a = next_filter[job.path];
      filter_b = (cycle <= filter_unsure_until[job.path] && old_filter[job.path] != filter_a) ? old_filter[job.path] : NONE;
      entry.filter0 = filter_a;
      entry.value0 = fir_output(job.path, job.n, job.fill, filter_a, complete_a);
      entry.count = 1;
      entry.filter1 = NONE;
      if (filter_b != NONE) begin
        entry.count = 2;
        entry.filter1 = filter_b;
        entry.value1 = fir_output(job.path, job.n, job.fill, filter_b, complete_b);
        if (!complete_b) fail($sformatf("bench: path %0d job uses filter %0d, which the bench never loaded", job.path, filter_b));
      end
      if (!complete_a) fail($sformatf("bench: path %0d job uses filter %0d, which the bench never loaded", job.path, filter_a));
      if (coef_write_bank != NONE && ((filter_a != MUTE && filter_a / 4 == coef_write_bank) ||
                                      (filter_b != NONE && filter_b != MUTE && filter_b / 4 == coef_write_bank)))
        fail($sformatf("bench: path %0d job starts on bank %0d while the bench writes it", job.path, coef_write_bank));
      current_filter[job.path] = filter_a;
      current_alternative[job.path] = filter_b;
    end
    expected[job.path].push_back(entry);
  endfunction

  // Capture the samples that were on the port in the last cycle
  function automatic void capture_samples();
    foreach (driven_last[k]) begin
      sample_t sample;
      int p;
      bit may;
      bit replaced;
      job_t job;
      sample = driven_last[k];
      p = sample.path;
      may = (cycle <= path_unsure_until[p]) || (cycle >= hold_unsure_from && cycle <= hold_unsure_until);
      if (!rst_n) continue;
      if (hold_on && !may) continue;
      if (!path_on[p] && !may) continue;
      job.path = p;
      replaced = 1'b0;
      foreach (pending[j]) if (pending[j].path == p) replaced = 1'b1;
      if (replaced) path_count[p]--;
      job.n = path_count[p] & 511;
      // Count one past the filter length, so that the changed flag clears once a 128-tap filter has filled
      job.fill = min_int(path_count[p] + 1, FILTER_TAPS + 1);
      job.port = sample.port;
      job.capture = cycle;
      job.x = sample.x;
      job.may = may;
      job.crowded = sample.crowded;
      job.index = sample.index;
      path_count[p]++;
      replaced = 1'b0;
      // A replacing sample takes over the index of the job it replaces
      foreach (pending[j]) begin
        if (pending[j].path == p) begin
          pending[j] = job;
          replaced = 1'b1;
          path_overrun[p] = min_int(path_overrun[p] + 1, 255);
        end
      end
      if (!replaced) pending.push_back(job);
    end
    driven_last.delete();
  endfunction

  // Drop pending jobs of a path that has just been disabled
  function automatic void drop_pending(int path);
    for (int j = pending.size() - 1; j >= 0; j--)
      if (pending[j].path == path) pending.delete(j);
  endfunction

  // Check the outputs of this cycle
  function automatic void check_outputs();
    for (int p = 0; p < 4; p++) begin
      logic [31:0] seen;
      seen = {out_i[16*p +: 16], out_q[16*p +: 16]};
      while (expected[p].size() > 0 && expected[p][0].due < cycle) begin
        if (expected[p][0].may) may_dropped++;
        else fail($sformatf("path %0d: no output for the sample at port cycle %0d, due in cycle %0d",
                            p, expected[p][0].port, expected[p][0].due));
        void'(expected[p].pop_front());
      end
      if (out_valid[p] === 1'b1) begin
        if ($isunknown(seen)) fail($sformatf("path %0d: unknown output data %08h", p, seen));
        if (expected[p].size() == 0 || expected[p][0].due != cycle) begin
          if (expected[p].size() > 0)
            fail($sformatf("path %0d: output %08h in cycle %0d, next output due in cycle %0d (sample at port cycle %0d)",
                           p, seen, cycle, expected[p][0].due, expected[p][0].port));
          else
            fail($sformatf("path %0d: unexpected output %08h", p, seen));
        end else begin
          expect_t entry;
          int chosen;
          int latency;
          entry = expected[p].pop_front();
          chosen = NONE;
          if (seen === entry.value0) chosen = entry.filter0;
          else if (entry.count == 2 && seen === entry.value1) chosen = entry.filter1;
          if (chosen == NONE && entry.count == 1)
            fail($sformatf("path %0d: output %08h for the sample at port cycle %0d, expected %08h (filter %0d)",
                           p, seen, entry.port, entry.value0, entry.filter0));
          else if (chosen == NONE)
            fail($sformatf("path %0d: output %08h for the sample at port cycle %0d, expected %08h (filter %0d) or %08h (filter %0d)",
                           p, seen, entry.port, entry.value0, entry.filter0, entry.value1, entry.filter1));
          if (chosen == NONE) chosen = entry.filter0;
          if (entry.may) may_kept++;
          latency = cycle - entry.port;
          if (entry.crowded) crowded_latency_max = max_int(crowded_latency_max, latency);
          else latency_max = max_int(latency_max, latency);
          if (!scenario_mode) entry.changed = entry.first || (chosen != track_filter[p]);
          track_filter[p] = chosen;
          track_output(p, seen, entry.changed);
          if (spacing_check && last_output_cycle >= 0) begin
            if (cycle - last_output_cycle != 64)
              fail($sformatf("outputs %0d cycles apart under sustained load", cycle - last_output_cycle));
            spacing_checked++;
          end
          if (first_output_cycle < 0) begin
            first_output_cycle = cycle;
            first_output_ns = $realtime;
          end
          last_output_cycle = cycle;
          last_output_ns = $realtime;
          if (entry.fill >= FILTER_TAPS && full_output_cycle[p] < 0) full_output_cycle[p] = cycle;
          outputs_total++;
        end
        seen_output[p] = 1'b1;
        last_output[p] = seen;
      end else if (out_valid[p] !== 1'b0) begin
        fail($sformatf("path %0d: out_valid is %b", p, out_valid[p]));
      end else if (seen_output[p] && seen !== last_output[p]) begin
        fail($sformatf("path %0d: output data changed to %08h between outputs", p, seen));
        last_output[p] = seen;
      end
    end
  endfunction

  // Make the sample word of a stream
  function automatic logic [31:0] stream_sample(int path, output int index);
    logic [15:0] i_part;
    logic [15:0] q_part;
    index = NONE;
    case (stream_kind[path])
      STREAM_SCENARIO: begin
        index = 4 * stream_index[path] + path;
        return scen_in[index];
      end
      STREAM_CONSTANT: return stream_constant[path];
      STREAM_FULL_SCALE: begin
        i_part = $urandom_range(0, 1) ? 16'h7fff : 16'h8000;
        q_part = $urandom_range(0, 1) ? 16'h7fff : 16'h8000;
        return {i_part, q_part};
      end
      STREAM_MINIMUM: return 32'h8000_8000;
      default: begin
        i_part = 16'($signed($urandom_range(0, 16383)) - 8192);
        q_part = 16'($signed($urandom_range(0, 16383)) - 8192);
        return {i_part, q_part};
      end
    endcase
  endfunction

  // Drive this cycle's samples and remember them for the capture
  function automatic void drive_samples();
    logic [3:0] valid;
    logic [63:0] data_i;
    logic [63:0] data_q;
    valid = '0;
    data_i = port_noise ? {$urandom, $urandom} : 64'h0;
    data_q = port_noise ? {$urandom, $urandom} : 64'h0;
    while (plan.size() > 0 && plan[0].at <= cycle) begin
      plan_t item;
      item = plan.pop_front();
      if (item.at < cycle) begin
        fail($sformatf("bench: planned sample for cycle %0d missed", item.at));
        continue;
      end
      if (valid[item.path]) fail($sformatf("bench: two samples for path %0d in one cycle", item.path));
      valid[item.path] = 1'b1;
      data_i[16*item.path +: 16] = item.x[31:16];
      data_q[16*item.path +: 16] = item.x[15:0];
      driven_now.push_back('{path: item.path, x: item.x, crowded: item.crowded, index: NONE, port: cycle});
    end
    for (int p = 0; p < 4; p++) begin
      if (stream_on[p] && stream_next[p] == cycle) begin
        logic [31:0] x;
        int index;
        x = stream_sample(p, index);
        if (valid[p]) fail($sformatf("bench: stream and plan collide on path %0d", p));
        valid[p] = 1'b1;
        data_i[16*p +: 16] = x[31:16];
        data_q[16*p +: 16] = x[15:0];
        driven_now.push_back('{path: p, x: x, crowded: 1'b0, index: index, port: cycle});
        stream_index[p]++;
        stream_next[p] += stream_period[p];
        if (stream_left[p] > 0) begin
          stream_left[p]--;
          if (stream_left[p] == 0) stream_on[p] = 1'b0;
        end
      end
    end
    in_valid = valid;
    in_i = data_i;
    in_q = data_q;
  endfunction

  // Settle ends of unsure windows
  function automatic void settle_windows();
    for (int p = 0; p < 4; p++) begin
      if (path_unsure_until[p] >= 0 && cycle > path_unsure_until[p]) begin
        path_unsure_until[p] = -1;
        if (!path_on[p]) drop_pending(p);
      end
    end
    if (hold_on && cycle > hold_unsure_until && hold_unsure_until >= 0) begin
      hold_unsure_until = -1;
      hold_unsure_from = FOREVER;
      pending.delete();
    end
  endfunction

  // One bench tick in the middle of each core cycle
  always @(negedge clk) begin
    tick_cycle = cycle;
    if (!rst_n) begin
      if (checking) begin
        model_core_reset();
        if (out_valid !== 4'b0000) fail($sformatf("out_valid %b during core reset", out_valid));
      end
    end else if (checking) begin
      check_outputs();
      if (mbist_done !== 1'b0 && !bist_active) fail("mbist_done high outside the memory test");
      if (mbist_fail !== 1'b0) fail("mbist_fail high");
    end
    settle_windows();
    if (checking && rst_n) begin
      if (!hold_on || cycle <= hold_unsure_until)
        if (pending.size() > 0 && cycle >= last_start + 64 && pending[0].capture <= cycle - 1) start_job();
    end
    capture_samples();
    if (enable_at >= 0 && cycle == enable_at + 1) timed_enable_apply();
    drive_samples();
    driven_last = driven_now;
    driven_now.delete();
  end

  realtime clk_edge_at = 0.0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_edge_at = $realtime;
  end

  // First cycle that the driver can still fill
  function automatic int next_free_cycle();
    return (tick_cycle == cycle) ? cycle + 1 : cycle;
  endfunction

  // Queue one sample at a port cycle
  function automatic void plan_sample(int at, int path, logic [31:0] x, bit crowded = 1'b0);
    int position;
    plan_t item;
    item = '{at: at, path: path, x: x, crowded: crowded};
    position = plan.size();
    while (position > 0 && plan[position - 1].at > at) position--;
    plan.insert(position, item);
  endfunction

  // Start regular streams, path p at first + 64p
  function automatic void start_streams(logic [3:0] paths, int first, int count, int kind);
    for (int p = 0; p < 4; p++) begin
      if (paths[p]) begin
        stream_on[p] = 1'b1;
        stream_next[p] = first + 64 * p;
        stream_period[p] = 256;
        stream_kind[p] = kind;
        stream_left[p] = count;
        stream_index[p] = 0;
      end
    end
  endfunction

  function automatic void stop_streams();
    for (int p = 0; p < 4; p++) stream_on[p] = 1'b0;
  endfunction

  // Expected outputs still outstanding
  function automatic int outstanding();
    int count;
    count = 0;
    for (int p = 0; p < 4; p++) count += expected[p].size();
    return count;
  endfunction

  // Apply a timed enable after the capture of cycle A + 1, so that a sample at the port in cycle A is
  // ignored and one in cycle A + 1 is the first of the new run. A job that starts up to three cycles
  // after the restart cycle A + 1 latches the next filter from before the restart.
  function automatic void timed_enable_apply();
    logic [31:0] value;
    value = enable_value & 32'h0000_0f7f;
    if (value[11:8] < 4) value[11:8] = 4'd4;
    for (int p = 0; p < 4; p++) begin
      if (value[p] && !ctrl_reg[p]) begin
        path_restart(p);
        path_on[p] = 1'b1;
        filter_unsure_until[p] = enable_at + 4;
      end
    end
    ctrl_reg = value;
    enable_at = -1;
  endfunction
