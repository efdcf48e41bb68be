// FIR filter engine

module acs_fir_engine #(
  parameter int NUM_MACS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [3:0]       enable,
  input  logic [3:0]       restart,
  input  logic [3:0]       sample_valid,
  input  logic [3:0][15:0] sample_i,
  input  logic [3:0][15:0] sample_q,
  input  logic [3:0][8:0]  sample_n,
  input  logic [3:0][7:0]  fill,
  input  logic [3:0][5:0]  next_filter,
  input  logic [3:0]       next_mute,
  input  logic [7:0]       lock,
  input  logic             coef_req,
  input  logic             coef_we,
  input  logic [11:0]      coef_addr,
  input  logic [31:0]      coef_wdata,
  input  logic             error_clear,
  input  logic             bist_hold,
  input  logic             bist_en,
  input  logic             bist_port_b,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic             bist_pattern,
  input  logic             bist_clear,
  input  logic             bist_compare,
  input  logic             bist_expect,
  output logic [3:0]       out_valid,
  output logic [63:0]      out_i,
  output logic [63:0]      out_q,
  output logic             result_strobe,
  output logic [1:0]       result_path,
  output logic [15:0]      result_i,
  output logic [15:0]      result_q,
  output logic             result_changed,
  output logic [3:0]       overrun,
  output logic [3:0]       job_waiting,
  output logic [3:0][5:0]  current_filter,
  output logic [3:0]       current_mute,
  output logic             coef_done,
  output logic [31:0]      coef_rdata,
  output logic             error_sticky,
  output logic             idle,
  output logic [9:0]       bist_fail,
  output logic             clock_request
);

  localparam int LANES = NUM_MACS;
  localparam int TAPS = 64 * NUM_MACS;

  // Arrivals and queue

  logic [3:0]      arrival;
  logic [3:0]      pending_q;
  logic [3:0]      pending_live;
  logic [3:0]      pending_next;
  logic [3:0]      candidate;
  logic [3:0]      oldest;
  logic [3:0][3:0] older_q;
  logic [3:0]      overrun_q;
  logic            issuing_q;
  logic [5:0]      k_q;
  logic            issue_continue;
  logic            start_possible;
  logic            start;
  logic [1:0]      start_path;

  // Drop jobs of disabled or restarted paths and everything under BIST hold
  assign arrival = sample_valid & enable & {4{~bist_hold}};
  assign pending_live = pending_q & enable & ~restart & {4{~bist_hold}};
  assign candidate = pending_live | arrival;

  assign issue_continue = issuing_q & (k_q != 6'd63);
  assign start_possible = ~issue_continue & (|candidate);
  assign start = start_possible & ~bist_hold;

  // Find the oldest waiting job
  always_comb begin
    for (int path = 0; path < 4; path++) begin
      oldest[path] = pending_live[path];
      for (int other = 0; other < 4; other++) begin
        if (other != path && pending_live[other] && older_q[other][path]) begin
          oldest[path] = 1'b0;
        end
      end
    end
  end

  // Pick the oldest waiting job, else the lowest new arrival
  always_comb begin
    start_path = 2'd0;
    if (|oldest) begin
      for (int path = 3; path >= 0; path--) begin
        if (oldest[path]) begin
          start_path = 2'(path);
        end
      end
    end else begin
      for (int path = 3; path >= 0; path--) begin
        if (arrival[path]) begin
          start_path = 2'(path);
        end
      end
    end
  end

  always_comb begin
    pending_next = candidate;
    if (start) begin
      pending_next[start_path] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      overrun_q <= '0;
    end else begin
      pending_q <= pending_next;
      overrun_q <= arrival & pending_live;
    end
  end

  // Record arrival order of new jobs
  // A replacing sample keeps the place of the job it replaces.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_q <= '0;
    end else begin
      for (int path = 0; path < 4; path++) begin
        if (arrival[path] && !pending_live[path]) begin
          for (int other = 0; other < 4; other++) begin
            if (other != path) begin
              older_q[other][path] <= pending_live[other] | (arrival[other] & (other < path));
              older_q[path][other] <= ~(pending_live[other] | (arrival[other] & (other < path)));
            end
          end
        end
      end
    end
  end

  // Job start

  logic [1:0]      job_path_q;
  logic [6:0]      job_n_q;
  logic [7:0]      job_fill_q;
  logic [2:0]      job_bank_q;
  logic [1:0]      job_offset_q;
  logic            job_mute_q;
  logic            job_changed_q;
  logic [31:0]     job_sample_q;
  logic [3:0][5:0] current_filter_q;
  logic [3:0]      current_mute_q;
  logic [8:0]      start_n;
  logic [7:0]      start_fill;
  logic [5:0]      start_filter;
  logic            start_mute;
  logic            start_changed;

  assign start_n = sample_n[start_path];
  assign start_fill = fill[start_path];
  assign start_filter = next_filter[start_path];
  assign start_mute = next_mute[start_path];
  // Flag every output of a filling filter too, because its partial sums read as large deviations
  assign start_changed = (start_fill <= 8'(TAPS))
                       | (start_mute != current_mute_q[start_path])
                       | (start_filter != current_filter_q[start_path]);

  // Latch the job
  always_ff @(posedge clk) begin
    if (start) begin
      job_path_q <= start_path;
      job_n_q <= start_n[6:0];
      job_fill_q <= start_fill;
      job_bank_q <= start_filter[4:2];
      job_offset_q <= start_filter[1:0];
      job_mute_q <= start_mute;
      job_changed_q <= start_changed;
      job_sample_q <= {sample_i[start_path], sample_q[start_path]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_filter_q <= '0;
      current_mute_q <= '0;
    end else if (start) begin
      current_filter_q[start_path] <= start_filter;
      current_mute_q[start_path] <= start_mute;
    end
  end

  // Step through the taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q <= 1'b0;
      k_q <= '0;
    end else if (start) begin
      issuing_q <= 1'b1;
      k_q <= '0;
    end else if (issue_continue) begin
      k_q <= k_q + 6'd1;
    end else begin
      issuing_q <= 1'b0;
    end
  end

  // Addresses for the next issue cycle

  logic             issue_next;
  logic [5:0]       k_next;
  logic [6:0]       n_next;
  logic [7:0]       fill_next;
  logic [2:0]       bank_next;
  logic [1:0]       offset_next;
  logic             mute_next;
  logic [1:0]       path_next;
  logic [1:0][6:0]  tap_next;
  logic [1:0][6:0]  index_next;
  logic [1:0]       tap_valid_next;
  logic [1:0]       lane_bank_next;
  logic [1:0]       lane_read_next;
  logic             coef_read_next;
  logic [7:0]       coef_word_next;
  logic [7:0]       engine_read_next;
  logic [1:0]       hist_read_next;
  logic [1:0][7:0]  hist_read_address_next;
  logic [1:0]       hist_write_next;
  logic [7:0]       hist_write_address_next;

  assign issue_next = start | issue_continue;
  assign k_next = start ? 6'd0 : k_q + 6'd1;
  assign n_next = start ? start_n[6:0] : job_n_q;
  assign fill_next = start ? start_fill : job_fill_q;
  assign bank_next = start ? start_filter[4:2] : job_bank_q;
  assign offset_next = start ? start_filter[1:0] : job_offset_q;
  assign mute_next = start ? start_mute : job_mute_q;
  assign path_next = start ? start_path : job_path_q;

  // Locate each lane's tap and sample
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      tap_next[lane] = 7'(LANES * k_next + lane);
      index_next[lane] = n_next - tap_next[lane];
      tap_valid_next[lane] = issue_next & ~mute_next & (lane < LANES) & ({1'b0, tap_next[lane]} < fill_next);
      lane_bank_next[lane] = index_next[lane][0];
      lane_read_next[lane] = tap_valid_next[lane] & ~(lane == 0 && k_next == 6'd0);
    end
  end

  // Read the history, with tap 0 taken from the job register
  always_comb begin
    hist_read_next = '0;
    hist_read_address_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_read_next[lane]) begin
        hist_read_next[lane_bank_next[lane]] = 1'b1;
        hist_read_address_next[lane_bank_next[lane]] = {path_next, index_next[lane][6:1]};
      end
    end
  end

  // Write the new sample at job start
  assign hist_write_next[0] = start & ~start_n[0];
  assign hist_write_next[1] = start & start_n[0];
  assign hist_write_address_next = {start_path, start_n[6:1]};

  // Read one coefficient word, every cycle with two MACs and every other cycle with one
  if (NUM_MACS == 2) begin : g_word_dual
    assign coef_read_next = tap_valid_next[0];
    assign coef_word_next = {offset_next, k_next};
  end else begin : g_word_single
    assign coef_read_next = tap_valid_next[0] & ~k_next[0];
    assign coef_word_next = {offset_next, 1'b0, k_next[5:1]};
  end

  always_comb begin
    engine_read_next = '0;
    engine_read_next[bank_next] = coef_read_next;
  end

  // Pipeline control

  logic [1:0] issue_tap_valid_q;
  logic [1:0] issue_lane_bank_q;
  logic       s1_valid_q;
  logic [2:0] s1_bank_q;
  logic [1:0] s1_tap_valid_q;
  logic [1:0] s1_lane_bank_q;
  logic       s1_first_q;
  logic       s1_last_q;
  logic       s1_half_q;
  logic       s2_valid_q;
  logic [2:0] s2_bank_q;
  logic [1:0] s2_tap_valid_q;
  logic [1:0] s2_lane_bank_q;
  logic       s2_first_q;
  logic       s2_last_q;
  logic       s2_half_q;
  logic [5:3] stage_valid_q;
  logic [5:3] stage_first_q;
  logic [5:3] stage_last_q;
  logic [1:0] tag_path_q;
  logic       tag_changed_q;

  always_ff @(posedge clk) begin
    issue_tap_valid_q <= tap_valid_next;
    issue_lane_bank_q <= lane_bank_next;
    s1_bank_q <= job_bank_q;
    s1_tap_valid_q <= issue_tap_valid_q;
    s1_lane_bank_q <= issue_lane_bank_q;
    s1_first_q <= k_q == 6'd0;
    s1_last_q <= k_q == 6'd63;
    s1_half_q <= k_q[0];
    s2_bank_q <= s1_bank_q;
    s2_tap_valid_q <= s1_tap_valid_q;
    s2_lane_bank_q <= s1_lane_bank_q;
    s2_first_q <= s1_first_q;
    s2_last_q <= s1_last_q;
    s2_half_q <= s1_half_q;
    stage_first_q <= {stage_first_q[4:3], s2_first_q};
    stage_last_q <= {stage_last_q[4:3], s2_last_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      stage_valid_q <= '0;
    end else begin
      s1_valid_q <= issuing_q;
      s2_valid_q <= s1_valid_q;
      stage_valid_q <= {stage_valid_q[4:3], s2_valid_q};
    end
  end

  // Keep path and flag for the drain after the last issue
  always_ff @(posedge clk) begin
    if (issuing_q && k_q == 6'd63) begin
      tag_path_q <= job_path_q;
      tag_changed_q <= job_changed_q;
    end
  end

  // Host coefficient access

  logic        request_q;
  logic        request_write_q;
  logic [2:0]  request_bank_q;
  logic [7:0]  request_word_q;
  logic        request_half_q;
  logic [31:0] request_wdata_q;
  logic        request_locked;
  logic        request_in_use;
  logic        engine_clear;
  logic        perform;
  logic        reject;
  logic        access_q;
  logic        access_read1_q;
  logic        access_read2_q;
  logic        coef_done_q;
  logic [31:0] coef_rdata_q;
  logic        error_q;
  logic [7:0]  host_access_next;

  // Latch the request
  always_ff @(posedge clk) begin
    if (coef_req) begin
      request_write_q <= coef_we;
      request_bank_q <= coef_addr[11:9];
      request_word_q <= {coef_addr[8:7], coef_addr[6:1]};
      request_half_q <= coef_addr[0];
      request_wdata_q <= coef_wdata;
    end
  end

  // Check bank use by enabled paths
  assign request_locked = lock[request_bank_q];

  always_comb begin
    request_in_use = 1'b0;
    for (int path = 0; path < 4; path++) begin
      if (enable[path] && !current_mute_q[path] && current_filter_q[path][4:2] == request_bank_q) begin
        request_in_use = 1'b1;
      end
      if (enable[path] && !next_mute[path] && next_filter[path][4:2] == request_bank_q) begin
        request_in_use = 1'b1;
      end
    end
  end

  // Give the macro to the host only in a cycle without engine use
  // A job start is kept out as well, because its filter is not known early enough.
  assign engine_clear = ~start_possible & ~(issue_continue & ~job_mute_q & (job_bank_q == request_bank_q));
  assign perform = request_q & ~bist_hold & engine_clear & (request_locked | ~request_in_use);
  assign reject = request_q & ~bist_hold & ~request_locked & request_in_use;

  always_comb begin
    host_access_next = '0;
    host_access_next[request_bank_q] = perform;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      access_q <= 1'b0;
      access_read1_q <= 1'b0;
      access_read2_q <= 1'b0;
      coef_done_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      if (coef_req) begin
        request_q <= 1'b1;
      end else if (perform || reject) begin
        request_q <= 1'b0;
      end
      access_q <= perform;
      access_read1_q <= access_q;
      access_read2_q <= access_read1_q;
      coef_done_q <= access_read2_q | reject;
      if (reject) begin
        error_q <= 1'b1;
      end else if (error_clear) begin
        error_q <= 1'b0;
      end
    end
  end

  // Memories

  logic [7:0][63:0] coef_data;
  logic [1:0][31:0] hist_data;
  logic [7:0]       coef_fail;
  logic [1:0]       hist_fail;

  acs_coef_bank u_coef_bank (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .engine_read_next    (engine_read_next),
    .engine_address_next (coef_word_next),
    .host_access_next    (host_access_next),
    .host_write          (request_write_q),
    .host_address        (request_word_q),
    .host_half           (request_half_q),
    .host_wdata          (request_wdata_q),
    .bist_hold           (bist_hold),
    .bist_en             (bist_en),
    .bist_port_b         (bist_port_b),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_clear          (bist_clear),
    .bist_compare        (bist_compare),
    .bist_expect         (bist_expect),
    .data                (coef_data),
    .bist_fail           (coef_fail)
  );

  acs_hist_bank u_hist_bank (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .read_next          (hist_read_next),
    .read_address_next  (hist_read_address_next),
    .write_next         (hist_write_next),
    .write_address_next (hist_write_address_next),
    .write_data         (job_sample_q),
    .bist_hold          (bist_hold),
    .bist_en            (bist_en),
    .bist_port_b        (bist_port_b),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_clear         (bist_clear),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .data               (hist_data),
    .bist_fail          (hist_fail)
  );

  // Return host read data from the macro output register
  logic [63:0] request_word_data;

  assign request_word_data = coef_data[request_bank_q];

  always_ff @(posedge clk) begin
    if (access_read2_q && !request_write_q) begin
      coef_rdata_q <= request_half_q ? request_word_data[63:32] : request_word_data[31:0];
    end else if (reject) begin
      coef_rdata_q <= '0;
    end
  end

  // Operand select and MACs

  logic [63:0]      selected_word;
  logic [1:0][31:0] lane_coef;
  logic [1:0][31:0] lane_sample;

  // Select the bank in its own stage
  assign selected_word = coef_data[s2_bank_q];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (LANES == 1) begin
        lane_coef[lane] = s2_half_q ? selected_word[63:32] : selected_word[31:0];
      end else begin
        lane_coef[lane] = lane == 1 ? selected_word[63:32] : selected_word[31:0];
      end
      if (lane == 0 && s2_first_q) begin
        lane_sample[lane] = job_sample_q;
      end else begin
        lane_sample[lane] = hist_data[s2_lane_bank_q[lane]];
      end
      if (!s2_tap_valid_q[lane]) begin
        lane_coef[lane] = '0;
        lane_sample[lane] = '0;
      end
    end
  end

  // Feed the MACs with coefficient {hi, hr} and sample {i, q}
  logic signed [39:0] acc0_re;
  logic signed [39:0] acc0_im;
  logic signed [39:0] acc1_re;
  logic signed [39:0] acc1_im;

  acs_cmac u_mac0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .operand_enable    (s2_valid_q),
    .multiply_enable   (stage_valid_q[3]),
    .product_enable    (stage_valid_q[4]),
    .accumulate_enable (stage_valid_q[5]),
    .accumulate_clear  (stage_first_q[5]),
    .coef_re           (lane_coef[0][15:0]),
    .coef_im           (lane_coef[0][31:16]),
    .sample_re         (lane_sample[0][31:16]),
    .sample_im         (lane_sample[0][15:0]),
    .acc_re            (acc0_re),
    .acc_im            (acc0_im)
  );

  // Keep the second MAC with its enables tied off when only one is used, so that instance names do not move.
  logic mac1_on;

  assign mac1_on = LANES == 2;

  acs_cmac u_mac1 (
    .clk               (clk),
    .scan_en           (scan_en),
    .operand_enable    (s2_valid_q & mac1_on),
    .multiply_enable   (stage_valid_q[3] & mac1_on),
    .product_enable    (stage_valid_q[4] & mac1_on),
    .accumulate_enable (stage_valid_q[5] & mac1_on),
    .accumulate_clear  (stage_first_q[5]),
    .coef_re           (lane_coef[1][15:0]),
    .coef_im           (lane_coef[1][31:16]),
    .sample_re         (lane_sample[1][31:16]),
    .sample_im         (lane_sample[1][15:0]),
    .acc_re            (acc1_re),
    .acc_im            (acc1_im)
  );

  // Sum, rounding and output registers

  logic signed [40:0] sum_re;
  logic signed [40:0] sum_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic [3:0]         finish_q;
  logic               finish_any_q;
  logic [3:0]         out_valid_q;
  logic               result_strobe_q;

  if (NUM_MACS == 2) begin : g_sum_dual
    assign sum_re = 41'(acc0_re) + 41'(acc1_re) + 41'sd16384;
    assign sum_im = 41'(acc0_im) + 41'(acc1_im) + 41'sd16384;
  end else begin : g_sum_single
    assign sum_re = 41'(acc0_re) + 41'sd16384;
    assign sum_im = 41'(acc0_im) + 41'sd16384;
  end

  assign y_re = saturate(sum_re);
  assign y_im = saturate(sum_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_q <= '0;
      finish_any_q <= 1'b0;
      out_valid_q <= '0;
      result_strobe_q <= 1'b0;
    end else begin
      for (int path = 0; path < 4; path++) begin
        finish_q[path] <= stage_valid_q[5] & stage_last_q[5] & (tag_path_q == 2'(path));
      end
      finish_any_q <= stage_valid_q[5] & stage_last_q[5];
      out_valid_q <= finish_q;
      result_strobe_q <= finish_any_q;
    end
  end

  // Hold each path's output until its next one
  for (genvar path = 0; path < 4; path++) begin : g_out
    logic        out_clk;
    logic [15:0] out_i_q;
    logic [15:0] out_q_q;

    acs_clock_gate u_cg_out (
      .clk         (clk),
      .enable      (finish_q[path]),
      .test_enable (scan_en),
      .gclk        (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_i_q <= '0;
        out_q_q <= '0;
      end else begin
        out_i_q <= y_re;
        out_q_q <= y_im;
      end
    end

    assign out_i[16*path +: 16] = out_i_q;
    assign out_q[16*path +: 16] = out_q_q;
  end

  // Pass each output to the deviation tracker
  logic        result_clk;
  logic [1:0]  result_path_q;
  logic [15:0] result_i_q;
  logic [15:0] result_q_q;
  logic        result_changed_q;

  acs_clock_gate u_cg_result (
    .clk         (clk),
    .enable      (finish_any_q),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_path_q <= '0;
      result_i_q <= '0;
      result_q_q <= '0;
      result_changed_q <= 1'b0;
    end else begin
      result_path_q <= tag_path_q;
      result_i_q <= y_re;
      result_q_q <= y_im;
      result_changed_q <= tag_changed_q;
    end
  end

  // Activity and clock request

  logic busy_next;
  logic active_next;
  logic idle_q;
  logic clock_request_q;

  assign busy_next = (|pending_next) | issue_next | issuing_q | s1_valid_q | s2_valid_q
                   | (|stage_valid_q) | (|finish_q) | finish_any_q
                   | perform | access_q | access_read1_q | access_read2_q;
  assign active_next = busy_next | request_q | coef_req | reject
                     | (|(arrival & pending_live)) | bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
      clock_request_q <= 1'b0;
    end else begin
      idle_q <= ~busy_next;
      clock_request_q <= active_next;
    end
  end

  // Outputs

  assign out_valid = out_valid_q;
  assign result_strobe = result_strobe_q;
  assign result_path = result_path_q;
  assign result_i = result_i_q;
  assign result_q = result_q_q;
  assign result_changed = result_changed_q;
  assign overrun = overrun_q;
  assign job_waiting = pending_next;
  assign current_filter = current_filter_q;
  assign current_mute = current_mute_q;
  assign coef_done = coef_done_q;
  assign coef_rdata = coef_rdata_q;
  assign error_sticky = error_q;
  assign idle = idle_q;
  assign bist_fail = {hist_fail, coef_fail};
  assign clock_request = clock_request_q;

  function automatic logic signed [15:0] saturate(input logic signed [40:0] value);
    logic signed [25:0] shifted;
    shifted = 26'(value >>> 15);
    if (shifted > 26'sd32767) begin
      return 16'sh7fff;
    end else if (shifted < -26'sd32768) begin
      return 16'sh8000;
    end
    return 16'(shifted);
  endfunction

endmodule
