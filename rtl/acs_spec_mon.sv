// Spectrum monitor

module acs_spec_mon (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             mon_enable,
  input  logic [1:0]       decimation,
  input  logic [3:0]       restart,
  input  logic [3:0]       sample_valid,
  input  logic [3:0][15:0] sample_i,
  input  logic [3:0][15:0] sample_q,
  input  logic [3:0][8:0]  sample_n,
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
  output logic [3:0][31:0] side_upper,
  output logic [3:0][31:0] side_lower,
  output logic [3:0]       publish,
  output logic             idle,
  output logic [2:0]       bist_fail,
  output logic             clock_request
);

  localparam logic [2:0] FRAME_IDLE = 3'd0;
  localparam logic [2:0] FRAME_LOAD_WAIT = 3'd1;
  localparam logic [2:0] FRAME_LOADING = 3'd2;
  localparam logic [2:0] FRAME_JOB_WAIT = 3'd3;
  localparam logic [2:0] FRAME_PROCESSING = 3'd4;
  localparam logic [2:0] FRAME_RESULT = 3'd5;

  localparam int STAGES = 7;

  // Window and twiddle tables

  function automatic logic [15:0] window_value(input logic [5:0] index);
    logic [15:0] value;
    case (index)
      6'd0: value = 16'd0;
      6'd1: value = 16'd79;
      6'd2: value = 16'd315;
      6'd3: value = 16'd705;
      6'd4: value = 16'd1247;
      6'd5: value = 16'd1935;
      6'd6: value = 16'd2761;
      6'd7: value = 16'd3719;
      6'd8: value = 16'd4799;
      6'd9: value = 16'd5990;
      6'd10: value = 16'd7281;
      6'd11: value = 16'd8660;
      6'd12: value = 16'd10114;
      6'd13: value = 16'd11628;
      6'd14: value = 16'd13187;
      6'd15: value = 16'd14778;
      6'd16: value = 16'd16383;
      6'd17: value = 16'd17989;
      6'd18: value = 16'd19580;
      6'd19: value = 16'd21139;
      6'd20: value = 16'd22653;
      6'd21: value = 16'd24107;
      6'd22: value = 16'd25486;
      6'd23: value = 16'd26777;
      6'd24: value = 16'd27968;
      6'd25: value = 16'd29048;
      6'd26: value = 16'd30006;
      6'd27: value = 16'd30832;
      6'd28: value = 16'd31520;
      6'd29: value = 16'd32062;
      6'd30: value = 16'd32452;
      6'd31: value = 16'd32688;
      6'd32: value = 16'd32767;
      6'd33: value = 16'd32688;
      6'd34: value = 16'd32452;
      6'd35: value = 16'd32062;
      6'd36: value = 16'd31520;
      6'd37: value = 16'd30832;
      6'd38: value = 16'd30006;
      6'd39: value = 16'd29048;
      6'd40: value = 16'd27968;
      6'd41: value = 16'd26777;
      6'd42: value = 16'd25486;
      6'd43: value = 16'd24107;
      6'd44: value = 16'd22653;
      6'd45: value = 16'd21139;
      6'd46: value = 16'd19580;
      6'd47: value = 16'd17989;
      6'd48: value = 16'd16384;
      6'd49: value = 16'd14778;
      6'd50: value = 16'd13187;
      6'd51: value = 16'd11628;
      6'd52: value = 16'd10114;
      6'd53: value = 16'd8660;
      6'd54: value = 16'd7281;
      6'd55: value = 16'd5990;
      6'd56: value = 16'd4799;
      6'd57: value = 16'd3719;
      6'd58: value = 16'd2761;
      6'd59: value = 16'd1935;
      6'd60: value = 16'd1247;
      6'd61: value = 16'd705;
      6'd62: value = 16'd315;
      default: value = 16'd79;
    endcase
    return value;
  endfunction

  // Cosine part for k = 0..15; the rest follows from the quarter-wave symmetry
  function automatic logic [15:0] cosine_value(input logic [3:0] index);
    logic [15:0] value;
    case (index)
      4'd0: value = 16'd32767;
      4'd1: value = 16'd32609;
      4'd2: value = 16'd32137;
      4'd3: value = 16'd31356;
      4'd4: value = 16'd30273;
      4'd5: value = 16'd28898;
      4'd6: value = 16'd27245;
      4'd7: value = 16'd25329;
      4'd8: value = 16'd23170;
      4'd9: value = 16'd20787;
      4'd10: value = 16'd18204;
      4'd11: value = 16'd15446;
      4'd12: value = 16'd12539;
      4'd13: value = 16'd9512;
      4'd14: value = 16'd6393;
      default: value = 16'd3212;
    endcase
    return value;
  endfunction

  // Flip an index for the bit-reversed load order
  function automatic logic [5:0] bit_reverse(input logic [5:0] index);
    return {index[0], index[1], index[2], index[3], index[4], index[5]};
  endfunction

  // Place the butterfly number around the stage's zero bit
  function automatic logic [5:0] butterfly_top(input logic [4:0] number, input logic [2:0] stage);
    logic [5:0] index;
    case (stage)
      3'd0: index = {number, 1'b0};
      3'd1: index = {number[4:1], 1'b0, number[0]};
      3'd2: index = {number[4:2], 1'b0, number[1:0]};
      3'd3: index = {number[4:3], 1'b0, number[2:0]};
      3'd4: index = {number[4], 1'b0, number[3:0]};
      default: index = {1'b0, number};
    endcase
    return index;
  endfunction

  function automatic logic [5:0] butterfly_bottom(input logic [4:0] number, input logic [2:0] stage);
    logic [5:0] index;
    case (stage)
      3'd0: index = {number, 1'b1};
      3'd1: index = {number[4:1], 1'b1, number[0]};
      3'd2: index = {number[4:2], 1'b1, number[1:0]};
      3'd3: index = {number[4:3], 1'b1, number[2:0]};
      3'd4: index = {number[4], 1'b1, number[3:0]};
      default: index = {1'b1, number};
    endcase
    return index;
  endfunction

  function automatic logic [4:0] twiddle_index(input logic [4:0] number, input logic [2:0] stage);
    logic [4:0] index;
    case (stage)
      3'd0: index = 5'd0;
      3'd1: index = {number[0], 4'd0};
      3'd2: index = {number[1:0], 3'd0};
      3'd3: index = {number[2:0], 2'd0};
      3'd4: index = {number[3:0], 1'b0};
      default: index = number;
    endcase
    return index;
  endfunction

  // Leaf gate enables, all taken from flops
  logic capture_clock_enable;
  logic work_clock_enable;
  logic power_clock_enable;
  logic capture_read_d1;
  logic work_a_read_d1;
  logic work_b_read_d1;
  logic power_read_d1;
  logic any_capture_pending;
  logic bist_hold_q;
  logic bist_group_enable;
  logic [3:0] done_q;
  logic [3:0] trigger_q;
  logic [3:0] side_enable;

  logic capture_clk;
  logic work_clk;
  logic power_clk;
  logic capture_data_clk;
  logic work_a_data_clk;
  logic work_b_data_clk;
  logic power_data_clk;
  logic capture_din_clk;
  logic operand_clk;
  logic butterfly_b_clk;
  logic butterfly_a_clk;
  logic partial_clk;
  logic sum_clk;
  logic real_clk;
  logic hold_clk;
  logic hold_enable;
  logic work_din_clk;
  logic work_din_enable;
  logic difference_clk;
  logic average_clk;
  logic power_din_clk;
  logic accumulate_clk;
  logic bist_clk;
  logic [3:0] result_clk;
  logic [3:0] side_clk;

  // Pipeline tags, one bit per stage
  logic [STAGES-1:0] tag_valid;
  logic [STAGES-1:0] tag_load;
  logic [STAGES-1:0] tag_bottom;
  logic [STAGES-1:0] tag_top;
  logic [STAGES-1:0] tag_power;
  logic [STAGES-1:0] tag_last;
  logic [STAGES-1:0][1:0] tag_path;
  logic [STAGES-1:0][5:0] tag_address;
  logic [5:0] tag_aux_0;
  logic [5:0] tag_aux_1;

  // Local copy of the BIST broadcast
  logic bist_en_q;
  logic bist_port_b_q;
  logic bist_men_q;
  logic bist_wen_q;
  logic bist_ren_q;
  logic [7:0] bist_addr_q;
  logic bist_pattern_q;
  logic bist_clear_q;
  logic bist_compare_q;
  logic bist_expect_q;
  logic bist_men_a;
  logic bist_men_b;
  logic [31:0] bist_data;

  assign bist_men_a = bist_men_q & ~bist_port_b_q;
  assign bist_men_b = bist_men_q & bist_port_b_q;
  assign bist_data = {32{bist_pattern_q}};

  // Macro control registers
  logic capture_men_q;
  logic capture_wen_q;
  logic capture_ren_q;
  logic [7:0] capture_addr_q;
  logic [31:0] capture_din_q;
  logic work_a_men_q;
  logic [7:0] work_a_addr_q;
  logic work_b_men_q;
  logic [7:0] work_b_addr_q;
  logic [31:0] work_b_din_q;
  logic power_men_q;
  logic power_wen_q;
  logic power_ren_q;
  logic [7:0] power_addr_q;
  logic [31:0] power_din_q;

  // Macro outputs and their registers
  logic [31:0] capture_dout;
  logic [31:0] work_a_dout;
  logic [31:0] work_b_dout;
  logic [31:0] power_dout;
  logic [31:0] capture_data_q;
  logic [31:0] work_a_data_q;
  logic [31:0] work_b_data_q;
  logic [31:0] power_data_q;

  // Frame state per path
  logic [3:0] capturing;
  logic [3:0] capture_pending;
  logic [3:0][2:0] frame_state;
  logic [3:0] first_frame;

  // Load engine
  logic load_busy;
  logic [1:0] load_path;
  logic [5:0] load_index;

  // Processing engine
  logic job_busy;
  logic [1:0] job_path;
  logic job_first;
  logic job_power;
  logic job_issue_done;
  logic [2:0] job_stage;
  logic [5:0] job_index;
  logic [2:0] job_bubble;
  logic job_second;
  logic [5:0] job_second_read;
  logic [5:0] job_second_write;
  logic [4:0] job_second_twiddle;
  logic [1:0] job_last_path;

  // Datapath registers
  logic signed [15:0] operand_b0_q;
  logic signed [15:0] operand_b1_q;
  logic [31:0] butterfly_b_q;
  logic [31:0] butterfly_a_q;
  logic signed [24:0] partial0_low_q;
  logic signed [23:0] partial0_high_q;
  logic signed [24:0] partial1_low_q;
  logic signed [23:0] partial1_high_q;
  logic [33:0] sum_q;
  logic [31:0] real_q;
  logic [31:0] hold_q;
  logic signed [32:0] difference_q;
  logic [31:0] average_q;
  logic [35:0] upper_sum_q;
  logic [35:0] lower_sum_q;

  logic idle_q;

  // Decode frame membership of each sample
  logic [2:0] decimation_mask;
  logic [3:0] frame_selected;
  logic [3:0] frame_open;
  logic [3:0] take_sample;
  logic [3:0] lost_sample;
  logic [3:0] trigger;
  logic [3:0] trigger_unfinished;
  logic [3:0] overwrite;
  logic [3:0] drop;

  always_comb begin
    case (decimation)
      2'd0: decimation_mask = 3'b000;
      2'd1: decimation_mask = 3'b001;
      2'd2: decimation_mask = 3'b011;
      default: decimation_mask = 3'b111;
    endcase
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      frame_selected[p] = (sample_n[p][8:6] & decimation_mask) == 3'd0;
      if (sample_n[p][5:0] == 6'd0) begin
        frame_open[p] = frame_selected[p];
      end else begin
        frame_open[p] = capturing[p] & ~restart[p];
      end
      lost_sample[p] = sample_valid[p] & capture_pending[p];
      take_sample[p] = sample_valid[p] & mon_enable & ~bist_hold & frame_open[p] & ~lost_sample[p];
      trigger[p] = sample_valid[p] & (sample_n[p][5:0] == 6'd16) & ~restart[p];
      trigger_unfinished[p] = trigger[p] & (frame_state[p] != FRAME_IDLE) & (frame_state[p] != FRAME_RESULT);
      overwrite[p] = take_sample[p] & ((frame_state[p] == FRAME_LOAD_WAIT) | ((frame_state[p] == FRAME_LOADING) & load_busy & (load_path == 2'(p)) & (load_index <= sample_n[p][5:0])));
      drop[p] = restart[p] | bist_hold | trigger_unfinished[p] | overwrite[p];
    end
  end

  // Grant one capture write per cycle, lowest path first
  logic [3:0] capture_grant;
  logic capture_grant_any;
  logic [1:0] capture_grant_path;

  always_comb begin
    capture_grant = 4'd0;
    capture_grant_path = 2'd0;
    capture_grant_any = 1'b0;
    for (int p = 3; p >= 0; p--) begin
      if (capture_pending[p] & ~sample_valid[p] & ~bist_hold) begin
        capture_grant = 4'd0;
        capture_grant[p] = 1'b1;
        capture_grant_path = 2'(p);
        capture_grant_any = 1'b1;
      end
    end
  end

  logic capture_complete;
  assign capture_complete = capture_grant_any & (sample_n[capture_grant_path][5:0] == 6'd63);

  // Pick the next frame to load and to process
  logic [3:0] load_wait;
  logic [3:0] job_wait;
  logic load_start;
  logic [1:0] load_start_path;
  logic job_start;
  logic [1:0] job_start_path;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      load_wait[p] = (frame_state[p] == FRAME_LOAD_WAIT) & ~drop[p];
      job_wait[p] = (frame_state[p] == FRAME_JOB_WAIT) & ~drop[p];
    end
  end

  always_comb begin
    load_start_path = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (load_wait[p]) begin
        load_start_path = 2'(p);
      end
    end
  end

  assign load_start = ~load_busy & (|load_wait);

  // Rotate the processing order so that frames are taken in arrival order
  always_comb begin
    logic [1:0] candidate;
    job_start_path = 2'd0;
    for (int offset = 4; offset >= 1; offset--) begin
      candidate = job_last_path + 2'(offset);
      if (job_wait[candidate]) begin
        job_start_path = candidate;
      end
    end
  end

  assign job_start = ~job_busy & (|job_wait);

  logic load_abort;
  logic job_abort;
  assign load_abort = load_busy & drop[load_path];
  assign job_abort = job_busy & drop[job_path];

  // Choose the slot of the next access cycle
  logic load_slot;
  logic top_slot;
  logic bottom_slot;
  logic power_slot;
  logic job_ready;

  assign job_ready = job_busy & ~job_abort & ~job_issue_done & (job_bubble == 3'd0) & ~job_second;
  assign load_slot = load_busy & ~load_abort & ~capture_grant_any & ~job_second;
  assign top_slot = job_second & ~job_abort;
  assign bottom_slot = job_ready & ~job_power & ~load_slot;
  assign power_slot = job_ready & job_power & ~load_slot & ~tag_power[0] & ~tag_power[4];

  logic slot_last;
  assign slot_last = load_slot ? (load_index == 6'd63) : (power_slot & (job_index == 6'd63));

  logic [5:0] bottom_read;
  logic [5:0] top_read;
  logic [4:0] twiddle_next;
  assign bottom_read = butterfly_bottom(job_index[4:0], job_stage);
  assign top_read = butterfly_top(job_index[4:0], job_stage);
  assign twiddle_next = twiddle_index(job_index[4:0], job_stage);

  // Advance the engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_path <= 2'd0;
      load_index <= 6'd0;
    end else begin
      if (load_start) begin
        load_busy <= 1'b1;
        load_path <= load_start_path;
        load_index <= 6'd0;
      end
      if (load_slot) begin
        load_index <= load_index + 6'd1;
        if (load_index == 6'd63) begin
          load_busy <= 1'b0;
        end
      end
      if (load_abort) begin
        load_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_busy <= 1'b0;
      job_path <= 2'd0;
      job_first <= 1'b0;
      job_power <= 1'b0;
      job_issue_done <= 1'b0;
      job_stage <= 3'd0;
      job_index <= 6'd0;
      job_bubble <= 3'd0;
      job_second <= 1'b0;
      job_second_read <= 6'd0;
      job_second_write <= 6'd0;
      job_second_twiddle <= 5'd0;
      job_last_path <= 2'd3;
    end else begin
      if (job_bubble != 3'd0) begin
        job_bubble <= job_bubble - 3'd1;
      end
      if (job_start) begin
        job_busy <= 1'b1;
        job_path <= job_start_path;
        job_last_path <= job_start_path;
        job_first <= first_frame[job_start_path];
        job_power <= 1'b0;
        job_issue_done <= 1'b0;
        job_stage <= 3'd0;
        job_index <= 6'd0;
        job_bubble <= 3'd0;
      end
      if (top_slot) begin
        job_second <= 1'b0;
      end
      if (bottom_slot) begin
        job_second <= 1'b1;
        job_second_read <= top_read;
        job_second_write <= bottom_read;
        job_second_twiddle <= twiddle_next;
        job_index <= job_index + 6'd1;
        // Wait out the write latency before the next stage reads its inputs
        if (job_index[4:0] == 5'd31) begin
          job_index <= 6'd0;
          job_bubble <= 3'd7;
          job_stage <= job_stage + 3'd1;
          if (job_stage == 3'd5) begin
            job_power <= 1'b1;
          end
        end
      end
      if (power_slot) begin
        job_index <= job_index + 6'd1;
        if (job_index == 6'd63) begin
          job_issue_done <= 1'b1;
        end
      end
      if (done_q[job_path]) begin
        job_busy <= 1'b0;
      end
      if (job_abort) begin
        job_busy <= 1'b0;
        job_second <= 1'b0;
      end
    end
  end

  // Track each path's frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 4'd0;
      capture_pending <= 4'd0;
      first_frame <= 4'hf;
      trigger_q <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        frame_state[p] <= FRAME_IDLE;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        trigger_q[p] <= trigger[p] & (frame_state[p] == FRAME_RESULT);
        if (capture_grant[p]) begin
          capture_pending[p] <= 1'b0;
        end
        if (sample_valid[p]) begin
          capturing[p] <= take_sample[p] & (sample_n[p][5:0] != 6'd63);
          capture_pending[p] <= take_sample[p];
        end
        if (capture_complete & (capture_grant_path == 2'(p))) begin
          frame_state[p] <= FRAME_LOAD_WAIT;
        end
        if (load_start & (load_start_path == 2'(p))) begin
          frame_state[p] <= FRAME_LOADING;
        end
        if (tag_valid[6] & tag_load[6] & tag_last[6] & (tag_path[6] == 2'(p)) & (frame_state[p] == FRAME_LOADING)) begin
          frame_state[p] <= FRAME_JOB_WAIT;
        end
        if (job_start & (job_start_path == 2'(p))) begin
          frame_state[p] <= FRAME_PROCESSING;
        end
        if (done_q[p]) begin
          frame_state[p] <= FRAME_RESULT;
          first_frame[p] <= 1'b0;
        end
        if (trigger[p]) begin
          frame_state[p] <= FRAME_IDLE;
        end
        // A frame dropped during its power pass leaves the average half updated
        if (drop[p]) begin
          frame_state[p] <= FRAME_IDLE;
          if (frame_state[p] == FRAME_PROCESSING) begin
            first_frame[p] <= 1'b1;
          end
        end
        // A restart that comes with sample 0 starts the new frame at once
        if (restart[p] | bist_hold) begin
          first_frame[p] <= 1'b1;
          if (~take_sample[p]) begin
            capturing[p] <= 1'b0;
            capture_pending[p] <= 1'b0;
          end
        end
        if (~mon_enable) begin
          capturing[p] <= 1'b0;
        end
      end
    end
  end

  // Issue the access cycle
  // The reset clears the macro inputs at a clock edge, never between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_men_q <= 1'b0;
      capture_wen_q <= 1'b0;
      capture_ren_q <= 1'b0;
      capture_addr_q <= 8'd0;
      work_a_men_q <= 1'b0;
      work_a_addr_q <= 8'd0;
    end else begin
      capture_men_q <= capture_grant_any | load_slot;
      capture_wen_q <= capture_grant_any;
      capture_ren_q <= load_slot;
      if (capture_grant_any) begin
        capture_addr_q <= {capture_grant_path, sample_n[capture_grant_path][5:0]};
      end else if (load_slot) begin
        capture_addr_q <= {load_path, load_index};
      end

      work_a_men_q <= top_slot | bottom_slot | power_slot;
      if (top_slot) begin
        work_a_addr_q <= {job_path, job_second_read};
      end else if (bottom_slot) begin
        work_a_addr_q <= {job_path, bottom_read};
      end else if (power_slot) begin
        work_a_addr_q <= {job_path, job_index};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_aux_0 <= 6'd0;
      tag_aux_1 <= 6'd0;
      tag_valid <= '0;
      tag_load <= '0;
      tag_bottom <= '0;
      tag_top <= '0;
      tag_power <= '0;
      tag_last <= '0;
      tag_path <= '0;
      tag_address <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-2:0], load_slot | top_slot | bottom_slot | power_slot};
      tag_load <= {tag_load[STAGES-2:0], load_slot};
      tag_bottom <= {tag_bottom[STAGES-2:0], bottom_slot};
      tag_top <= {tag_top[STAGES-2:0], top_slot};
      tag_power <= {tag_power[STAGES-2:0], power_slot};
      tag_last <= {tag_last[STAGES-2:0], slot_last};
      tag_path <= {tag_path[STAGES-2:0], load_slot ? load_path : job_path};
      tag_aux_1 <= tag_aux_0;
      if (load_slot) begin
        tag_address <= {tag_address[STAGES-2:0], bit_reverse(load_index)};
        tag_aux_0 <= load_index;
      end else if (top_slot) begin
        tag_address <= {tag_address[STAGES-2:0], job_second_write};
        tag_aux_0 <= {1'b0, job_second_twiddle};
      end else if (bottom_slot) begin
        tag_address <= {tag_address[STAGES-2:0], top_read};
        tag_aux_0 <= {1'b0, twiddle_next};
      end else begin
        tag_address <= {tag_address[STAGES-2:0], job_index};
        tag_aux_0 <= 6'd0;
      end
    end
  end

  // Write the capture data
  assign any_capture_pending = |capture_pending;

  acs_clock_gate u_cg_capture_din (
    .clk         (clk),
    .enable      (any_capture_pending),
    .test_enable (scan_en),
    .gclk        (capture_din_clk)
  );

  always_ff @(posedge capture_din_clk) begin
    capture_din_q <= {sample_i[capture_grant_path], sample_q[capture_grant_path]};
  end

  // Look up the window and twiddle operands
  logic [4:0] twiddle;
  logic [15:0] twiddle_cosine;
  logic [15:0] twiddle_sine;
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;

  // Fold WR = cos and WI = -sin from the first quarter wave
  assign twiddle = tag_aux_1[4:0];
  assign twiddle_cosine = cosine_value(twiddle[3:0]);
  assign twiddle_sine = (twiddle[3:0] == 4'd0) ? 16'd0 : cosine_value(4'd0 - twiddle[3:0]);

  always_comb begin
    if (twiddle[4] == 1'b0) begin
      twiddle_real = $signed(twiddle_cosine);
      twiddle_imag = -$signed(twiddle_sine);
    end else begin
      twiddle_real = -$signed(twiddle_sine);
      twiddle_imag = -$signed(twiddle_cosine);
    end
  end

  acs_clock_gate u_cg_operand (
    .clk         (clk),
    .enable      (tag_valid[1]),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (tag_load[1]) begin
      operand_b0_q <= $signed(window_value(tag_aux_1));
      operand_b1_q <= $signed(window_value(tag_aux_1));
    end else if (tag_bottom[1]) begin
      operand_b0_q <= twiddle_real;
      operand_b1_q <= -twiddle_imag;
    end else begin
      operand_b0_q <= twiddle_imag;
      operand_b1_q <= twiddle_real;
    end
  end

  // Hold the butterfly inputs
  acs_clock_gate u_cg_butterfly_b (
    .clk         (clk),
    .enable      (tag_bottom[2]),
    .test_enable (scan_en),
    .gclk        (butterfly_b_clk)
  );

  always_ff @(posedge butterfly_b_clk) begin
    butterfly_b_q <= work_a_data_q;
  end

  acs_clock_gate u_cg_butterfly_a (
    .clk         (clk),
    .enable      (tag_top[2]),
    .test_enable (scan_en),
    .gclk        (butterfly_a_clk)
  );

  always_ff @(posedge butterfly_a_clk) begin
    butterfly_a_q <= work_a_data_q;
  end

  // Multiply, first stage: split operand b into its high and low bytes
  logic signed [15:0] multiplier_a0;
  logic signed [15:0] multiplier_a1;
  logic signed [15:0] multiplier_b0;
  logic signed [15:0] multiplier_b1;

  always_comb begin
    multiplier_a0 = $signed(work_a_data_q[31:16]);
    multiplier_a1 = $signed(work_a_data_q[15:0]);
    multiplier_b0 = operand_b0_q;
    multiplier_b1 = operand_b1_q;
    if (tag_load[2]) begin
      multiplier_a0 = $signed(capture_data_q[31:16]);
      multiplier_a1 = $signed(capture_data_q[15:0]);
    end
    if (tag_top[2]) begin
      multiplier_a0 = $signed(butterfly_b_q[31:16]);
      multiplier_a1 = $signed(butterfly_b_q[15:0]);
    end
    if (tag_power[2]) begin
      multiplier_b0 = $signed(work_a_data_q[31:16]);
      multiplier_b1 = $signed(work_a_data_q[15:0]);
    end
  end

  acs_clock_gate u_cg_partial (
    .clk         (clk),
    .enable      (tag_valid[2]),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial0_low_q <= multiplier_a0 * $signed({1'b0, multiplier_b0[7:0]});
    partial0_high_q <= multiplier_a0 * $signed(multiplier_b0[15:8]);
    partial1_low_q <= multiplier_a1 * $signed({1'b0, multiplier_b1[7:0]});
    partial1_high_q <= multiplier_a1 * $signed(multiplier_b1[15:8]);
  end

  // Multiply, second stage: add the partial products and round
  logic signed [33:0] product0;
  logic signed [33:0] product1;
  logic signed [33:0] product_sum;
  logic signed [33:0] window0;
  logic signed [33:0] window1;

  assign product0 = (34'(partial0_high_q) <<< 8) + 34'(partial0_low_q);
  assign product1 = (34'(partial1_high_q) <<< 8) + 34'(partial1_low_q);
  assign product_sum = (34'(partial0_high_q) <<< 8) + 34'(partial0_low_q) + (34'(partial1_high_q) <<< 8) + 34'(partial1_low_q) + (tag_power[3] ? 34'sd0 : 34'sd16384);
  assign window0 = (product0 + 34'sd32768) >>> 16;
  assign window1 = (product1 + 34'sd32768) >>> 16;

  acs_clock_gate u_cg_sum (
    .clk         (clk),
    .enable      (tag_valid[3]),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (tag_load[3]) begin
      sum_q <= {2'b00, window0[15:0], window1[15:0]};
    end else begin
      sum_q <= product_sum;
    end
  end

  // Finish the butterfly: real parts first, imaginary parts one cycle later
  logic signed [17:0] twiddled;
  logic signed [18:0] real_top;
  logic signed [18:0] real_bottom;
  logic signed [18:0] imag_top;
  logic signed [18:0] imag_bottom;

  assign twiddled = $signed(sum_q[32:15]);
  assign real_top = 19'($signed(butterfly_a_q[31:16])) + 19'(twiddled);
  assign real_bottom = 19'($signed(butterfly_a_q[31:16])) - 19'(twiddled);
  assign imag_top = 19'($signed(butterfly_a_q[15:0])) + 19'(twiddled);
  assign imag_bottom = 19'($signed(butterfly_a_q[15:0])) - 19'(twiddled);

  acs_clock_gate u_cg_real (
    .clk         (clk),
    .enable      (tag_bottom[4]),
    .test_enable (scan_en),
    .gclk        (real_clk)
  );

  always_ff @(posedge real_clk) begin
    real_q <= {real_top[16:1], real_bottom[16:1]};
  end

  assign hold_enable = tag_load[4] | tag_bottom[5];

  acs_clock_gate u_cg_hold (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (tag_bottom[5]) begin
      hold_q <= {real_q[15:0], imag_bottom[16:1]};
    end else begin
      hold_q <= sum_q[31:0];
    end
  end

  // Write the working frame on port B
  assign work_din_enable = tag_load[5] | tag_bottom[5] | tag_top[5];

  acs_clock_gate u_cg_work_din (
    .clk         (clk),
    .enable      (work_din_enable),
    .test_enable (scan_en),
    .gclk        (work_din_clk)
  );

  always_ff @(posedge work_din_clk) begin
    if (tag_bottom[5]) begin
      work_b_din_q <= {real_q[31:16], imag_top[16:1]};
    end else begin
      work_b_din_q <= hold_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_b_men_q <= 1'b0;
      work_b_addr_q <= 8'd0;
    end else begin
      work_b_men_q <= tag_valid[5] & ~tag_power[5];
      if (work_din_enable) begin
        work_b_addr_q <= {tag_path[5], tag_address[5]};
      end
    end
  end

  // Average the power, reading the old value unless this is the path's first frame
  logic [31:0] bin_power;
  assign bin_power = sum_q[31:0];

  acs_clock_gate u_cg_difference (
    .clk         (clk),
    .enable      (tag_power[4]),
    .test_enable (scan_en),
    .gclk        (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    if (job_first) begin
      difference_q <= $signed({1'b0, bin_power});
    end else begin
      difference_q <= $signed({1'b0, bin_power}) - $signed({1'b0, power_data_q});
    end
  end

  logic signed [32:0] average_next;
  assign average_next = $signed({1'b0, power_data_q}) + (difference_q >>> 3);

  acs_clock_gate u_cg_average (
    .clk         (clk),
    .enable      (tag_power[5]),
    .test_enable (scan_en),
    .gclk        (average_clk)
  );

  always_ff @(posedge average_clk) begin
    if (job_first) begin
      average_q <= difference_q[31:0];
    end else begin
      average_q <= average_next[31:0];
    end
  end

  acs_clock_gate u_cg_power_din (
    .clk         (clk),
    .enable      (tag_power[6]),
    .test_enable (scan_en),
    .gclk        (power_din_clk)
  );

  always_ff @(posedge power_din_clk) begin
    power_din_q <= average_q;
  end

  // Read at stage 1 and write at stage 6; the issue rule keeps the two apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_men_q <= 1'b0;
      power_wen_q <= 1'b0;
      power_ren_q <= 1'b0;
      power_addr_q <= 8'd0;
    end else begin
      power_men_q <= (tag_power[1] & ~job_first) | tag_power[6];
      power_wen_q <= tag_power[6];
      power_ren_q <= tag_power[1] & ~job_first;
      if (tag_power[6]) begin
        power_addr_q <= {tag_path[6], tag_address[6]};
      end else if (tag_power[1]) begin
        power_addr_q <= {tag_path[1], tag_address[1]};
      end
    end
  end

  // Sum the side energies from the new averages
  logic in_upper_band;
  logic in_lower_band;
  assign in_upper_band = (tag_address[6] >= 6'd12) & (tag_address[6] <= 6'd28);
  assign in_lower_band = (tag_address[6] >= 6'd36) & (tag_address[6] <= 6'd52);

  acs_clock_gate u_cg_accumulate (
    .clk         (clk),
    .enable      (tag_power[6]),
    .test_enable (scan_en),
    .gclk        (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (tag_address[6] == 6'd0) begin
      upper_sum_q <= 36'd0;
      lower_sum_q <= 36'd0;
    end
    if (in_upper_band) begin
      upper_sum_q <= upper_sum_q + 36'(average_q);
    end
    if (in_lower_band) begin
      lower_sum_q <= lower_sum_q + 36'(average_q);
    end
  end

  // Keep each path's result until its publish point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        done_q[p] <= tag_power[6] & tag_last[6] & (tag_path[6] == 2'(p)) & (frame_state[p] == FRAME_PROCESSING) & ~drop[p];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_result
    logic [31:0] held_upper_q;
    logic [31:0] held_lower_q;
    logic [31:0] upper_q;
    logic [31:0] lower_q;

    acs_clock_gate u_cg_result (
      .clk         (clk),
      .enable      (done_q[p]),
      .test_enable (scan_en),
      .gclk        (result_clk[p])
    );

    always_ff @(posedge result_clk[p]) begin
      held_upper_q <= upper_sum_q[35:4];
      held_lower_q <= lower_sum_q[35:4];
    end

    assign side_enable[p] = trigger_q[p] | restart[p];

    acs_clock_gate u_cg_side (
      .clk         (clk),
      .enable      (side_enable[p]),
      .test_enable (scan_en),
      .gclk        (side_clk[p])
    );

    always_ff @(posedge side_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        upper_q <= 32'd0;
        lower_q <= 32'd0;
      end else if (restart[p]) begin
        upper_q <= 32'd0;
        lower_q <= 32'd0;
      end else begin
        upper_q <= held_upper_q;
        lower_q <= held_lower_q;
      end
    end

    assign side_upper[p] = upper_q;
    assign side_lower[p] = lower_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish <= 4'd0;
    end else begin
      publish <= trigger_q & ~restart;
    end
  end

  // Gate the macro clocks and their output registers. The macros also tick through the
  // whole BIST window, the reset and the two edges after it, so that they see every
  // idle cycle around a BIST_EN change.
  logic [1:0] reset_clock_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_clock_q <= 2'b11;
    end else begin
      reset_clock_q <= {reset_clock_q[0], 1'b0};
    end
  end

  assign capture_clock_enable = capture_men_q | bist_group_enable;
  assign work_clock_enable = work_a_men_q | work_b_men_q | bist_group_enable;
  assign power_clock_enable = power_men_q | bist_group_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read_d1 <= 1'b0;
      work_a_read_d1 <= 1'b0;
      work_b_read_d1 <= 1'b0;
      power_read_d1 <= 1'b0;
    end else begin
      capture_read_d1 <= (capture_men_q & capture_ren_q) | (bist_men_a & bist_ren_q);
      work_a_read_d1 <= work_a_men_q | (bist_men_a & bist_ren_q);
      work_b_read_d1 <= bist_men_b & bist_ren_q;
      power_read_d1 <= (power_men_q & power_ren_q) | (bist_men_a & bist_ren_q);
    end
  end

  acs_clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (capture_clock_enable),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  acs_clock_gate u_cg_work (
    .clk         (clk),
    .enable      (work_clock_enable),
    .test_enable (scan_en),
    .gclk        (work_clk)
  );

  acs_clock_gate u_cg_power (
    .clk         (clk),
    .enable      (power_clock_enable),
    .test_enable (scan_en),
    .gclk        (power_clk)
  );

  acs_clock_gate u_cg_capture_data (
    .clk         (clk),
    .enable      (capture_read_d1),
    .test_enable (scan_en),
    .gclk        (capture_data_clk)
  );

  acs_clock_gate u_cg_work_a_data (
    .clk         (clk),
    .enable      (work_a_read_d1),
    .test_enable (scan_en),
    .gclk        (work_a_data_clk)
  );

  acs_clock_gate u_cg_work_b_data (
    .clk         (clk),
    .enable      (work_b_read_d1),
    .test_enable (scan_en),
    .gclk        (work_b_data_clk)
  );

  acs_clock_gate u_cg_power_data (
    .clk         (clk),
    .enable      (power_read_d1),
    .test_enable (scan_en),
    .gclk        (power_data_clk)
  );

  // Capture read data beside the macros with nothing in between
  always_ff @(posedge capture_data_clk) begin
    capture_data_q <= capture_dout;
  end

  always_ff @(posedge work_a_data_clk) begin
    work_a_data_q <= work_a_dout;
  end

  always_ff @(posedge work_b_data_clk) begin
    work_b_data_q <= work_b_dout;
  end

  always_ff @(posedge power_data_clk) begin
    power_data_q <= power_dout;
  end

  // Memories
  acs_sram_1p_256x32 u_mon_capture (
    .clk       (capture_clk),
    .test_mode (test_mode),
    .men       (capture_men_q),
    .wen       (capture_wen_q),
    .ren       (capture_ren_q),
    .addr      (capture_addr_q),
    .din       (capture_din_q),
    .bm        (32'hffff_ffff),
    .dout      (capture_dout),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_a),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  (bist_data),
    .bist_bm   (32'hffff_ffff)
  );

  acs_sram_2p_256x32 u_mon_work (
    .clk         (work_clk),
    .test_mode   (test_mode),
    .a_men       (work_a_men_q),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (work_a_addr_q),
    .a_din       (32'd0),
    .a_bm        (32'hffff_ffff),
    .a_dout      (work_a_dout),
    .b_men       (work_b_men_q),
    .b_wen       (1'b1),
    .b_ren       (1'b0),
    .b_addr      (work_b_addr_q),
    .b_din       (work_b_din_q),
    .b_bm        (32'hffff_ffff),
    .b_dout      (work_b_dout),
    .bist_en     (bist_en_q),
    .a_bist_men  (bist_men_a),
    .a_bist_wen  (bist_wen_q),
    .a_bist_ren  (bist_ren_q),
    .a_bist_addr (bist_addr_q),
    .a_bist_din  (bist_data),
    .a_bist_bm   (32'hffff_ffff),
    .b_bist_men  (bist_men_b),
    .b_bist_wen  (bist_wen_q),
    .b_bist_ren  (bist_ren_q),
    .b_bist_addr (bist_addr_q),
    .b_bist_din  (bist_data),
    .b_bist_bm   (32'hffff_ffff)
  );

  acs_sram_1p_256x32 u_mon_power (
    .clk       (power_clk),
    .test_mode (test_mode),
    .men       (power_men_q),
    .wen       (power_wen_q),
    .ren       (power_ren_q),
    .addr      (power_addr_q),
    .din       (power_din_q),
    .bm        (32'hffff_ffff),
    .dout      (power_dout),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_a),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  (bist_data),
    .bist_bm   (32'hffff_ffff)
  );

  // Register the BIST broadcast once, all signals alike, so compare timing is kept
  assign bist_group_enable = bist_hold | bist_hold_q | reset_clock_q[1];

  acs_clock_gate u_cg_bist (
    .clk         (clk),
    .enable      (bist_group_enable),
    .test_enable (scan_en),
    .gclk        (bist_clk)
  );

  // BIST_EN falls one edge after the enables in a reset, as in acs_mbist
  logic bist_reset_seen_q;

  always_ff @(posedge bist_clk) begin
    bist_reset_seen_q <= ~rst_n;
    if (!rst_n) begin
      if (bist_reset_seen_q) begin
        bist_en_q <= 1'b0;
      end
      bist_port_b_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= 8'd0;
      bist_pattern_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_port_b_q <= bist_port_b;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_pattern_q <= bist_pattern;
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_clear_q <= 1'b0;
      bist_compare_q <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_fail <= 3'd0;
    end else begin
      bist_clear_q <= bist_clear;
      bist_compare_q <= bist_compare;
      bist_expect_q <= bist_expect;
      if (bist_clear_q) begin
        bist_fail <= 3'd0;
      end else if (bist_compare_q) begin
        if (~bist_port_b_q & (capture_data_q != {32{bist_expect_q}})) begin
          bist_fail[0] <= 1'b1;
        end
        if (~bist_port_b_q & (work_a_data_q != {32{bist_expect_q}})) begin
          bist_fail[1] <= 1'b1;
        end
        if (bist_port_b_q & (work_b_data_q != {32{bist_expect_q}})) begin
          bist_fail[1] <= 1'b1;
        end
        if (~bist_port_b_q & (power_data_q != {32{bist_expect_q}})) begin
          bist_fail[2] <= 1'b1;
        end
      end
    end
  end

  // Report idle and ask for the clock while anything is under way
  logic frame_busy_any;
  always_comb begin
    frame_busy_any = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if ((frame_state[p] != FRAME_IDLE) & (frame_state[p] != FRAME_RESULT)) begin
        frame_busy_any = 1'b1;
      end
    end
  end

  logic frame_held_any;
  always_comb begin
    frame_held_any = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (frame_state[p] == FRAME_RESULT) begin
        frame_held_any = 1'b1;
      end
    end
  end

  logic activity;
  assign activity = (|capture_pending) | load_busy | job_busy | (|tag_valid) | capture_men_q | work_a_men_q | work_b_men_q | power_men_q | (|done_q) | frame_busy_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
      bist_hold_q <= 1'b0;
      clock_request <= 1'b0;
    end else begin
      idle_q <= ~activity;
      bist_hold_q <= bist_hold;
      clock_request <= activity | frame_held_any | (|capturing) | (|trigger_q) | (|publish) | (idle_q == activity) | bist_hold | bist_hold_q | (|sample_valid) | (|restart) | capture_read_d1 | work_a_read_d1 | work_b_read_d1 | power_read_d1;
    end
  end

  assign idle = idle_q;

  // Checks
  // The flag exists only for the first check and starts from its declared value.
  logic clock_seen = 1'b0;

  always_ff @(posedge clk) begin
    clock_seen <= 1'b1;
  end

  always @(capture_men_q or capture_wen_q or capture_ren_q or capture_addr_q or work_a_men_q or work_a_addr_q
           or work_b_men_q or work_b_addr_q or power_men_q or power_wen_q or power_ren_q or power_addr_q
           or bist_en_q or bist_port_b_q or bist_men_q or bist_wen_q or bist_ren_q or bist_addr_q or bist_pattern_q) begin
    assert (clock_seen !== 1'b1 || clk !== 1'b0)
      else $error("macro input changed between clock edges");
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(power_slot === 1'b1 && tag_valid[4] === 1'b1 && tag_power[4] === 1'b1))
        else $error("power read and write collide");
    end
  end

endmodule
