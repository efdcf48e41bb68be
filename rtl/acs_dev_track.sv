// Deviation tracker

module acs_dev_track (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       decay_shift,
  input  logic [3:0]       restart,
  input  logic             result_strobe,
  input  logic [1:0]       result_path,
  input  logic [15:0]      result_i,
  input  logic [15:0]      result_q,
  input  logic             result_changed,
  output logic [3:0][15:0] peak,
  output logic [3:0]       peak_strobe,
  output logic             clock_request
);

  // Steps of one output: 1..4 multiply, 2..5 accumulate, 6 pre-rotation,
  // 7..30 twelve CORDIC iterations of two cycles, 31 angle and decay, 32 peak update
  localparam logic [5:0] STEP_ROTATE = 6'd6;
  localparam logic [5:0] STEP_FIRST_ITERATION = 6'd7;
  localparam logic [5:0] STEP_DECAY = 6'd31;
  localparam logic [5:0] STEP_PEAK = 6'd32;

  function automatic logic [17:0] arctangent(input logic [3:0] index);
    logic [17:0] value;
    case (index)
      4'd0: value = 18'd8192;
      4'd1: value = 18'd4836;
      4'd2: value = 18'd2555;
      4'd3: value = 18'd1297;
      4'd4: value = 18'd651;
      4'd5: value = 18'd326;
      4'd6: value = 18'd163;
      4'd7: value = 18'd81;
      4'd8: value = 18'd41;
      4'd9: value = 18'd20;
      4'd10: value = 18'd10;
      default: value = 18'd5;
    endcase
    return value;
  endfunction

  logic [3:0][15:0] previous_i;
  logic [3:0][15:0] previous_q;
  logic [3:0][23:0] peak_q;
  logic [3:0]       first_output;

  logic busy;
  logic [5:0] step;
  logic [1:0] job_path;
  logic signed [15:0] current_i;
  logic signed [15:0] current_q;
  logic signed [15:0] former_i;
  logic signed [15:0] former_q;

  logic signed [24:0] partial_low_q;
  logic signed [23:0] partial_high_q;

  logic signed [35:0] vector_x;
  logic signed [35:0] vector_y;
  logic signed [17:0] angle;
  logic signed [35:0] shifted_x;
  logic signed [35:0] shifted_y;
  logic [3:0] iteration;

  logic [15:0] deviation;
  logic [23:0] decayed;

  logic abort;
  logic start;

  assign abort = busy & restart[job_path];
  assign start = result_strobe & ~result_changed & ~restart[result_path] & ~first_output[result_path];

  // Keep the previous output of each path
  // The first output after a restart only replaces it, also when its job started before the
  // restart and its changed flag is clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
      first_output <= '1;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (result_strobe & (result_path == 2'(p))) begin
          previous_i[p] <= result_i;
          previous_q[p] <= result_q;
          first_output[p] <= 1'b0;
        end
        if (restart[p]) begin
          previous_i[p] <= 16'd0;
          previous_q[p] <= 16'd0;
          first_output[p] <= 1'b1;
        end
      end
    end
  end

  // Sequence one output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 6'd0;
      job_path <= 2'd0;
      current_i <= 16'sd0;
      current_q <= 16'sd0;
      former_i <= 16'sd0;
      former_q <= 16'sd0;
    end else begin
      if (busy) begin
        step <= step + 6'd1;
        if (step == STEP_PEAK) begin
          busy <= 1'b0;
        end
      end
      if (abort) begin
        busy <= 1'b0;
      end
      // A second output while busy replaces the first; the engine never sends one that soon
      if (start) begin
        busy <= 1'b1;
        step <= 6'd1;
        job_path <= result_path;
        current_i <= $signed(result_i);
        current_q <= $signed(result_q);
        former_i <= $signed(previous_i[result_path]);
        former_q <= $signed(previous_q[result_path]);
      end
    end
  end

  // Multiply one product per cycle in two stages: yr*ypr, yi*ypi, yi*ypr, yr*ypi
  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;

  always_comb begin
    case (step[1:0])
      2'd1: begin
        multiplicand = current_i;
        multiplier = former_i;
      end
      2'd2: begin
        multiplicand = current_q;
        multiplier = former_q;
      end
      2'd3: begin
        multiplicand = current_q;
        multiplier = former_i;
      end
      default: begin
        multiplicand = current_i;
        multiplier = former_q;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (busy & (step >= 6'd1) & (step <= 6'd4)) begin
      partial_low_q <= multiplicand * $signed({1'b0, multiplier[7:0]});
      partial_high_q <= multiplicand * $signed(multiplier[15:8]);
    end
  end

  logic signed [32:0] product;
  assign product = (33'(partial_high_q) <<< 8) + 33'(partial_low_q);

  // Accumulate d = y * conj(y_prev) in the vector registers, rotate it into the
  // right half plane, then iterate
  always_ff @(posedge clk) begin
    if (busy) begin
      case (step)
        6'd2: vector_x <= 36'(product);
        6'd3: vector_x <= vector_x + 36'(product);
        6'd4: vector_y <= 36'(product);
        6'd5: vector_y <= vector_y - 36'(product);
        default: ;
      endcase
    end
    if (busy & (step == STEP_ROTATE)) begin
      iteration <= 4'd0;
      if (vector_x < 0) begin
        if (vector_y >= 0) begin
          vector_x <= vector_y;
          vector_y <= -vector_x;
          angle <= 18'sd16384;
        end else begin
          vector_x <= -vector_y;
          vector_y <= vector_x;
          angle <= -18'sd16384;
        end
      end else begin
        angle <= 18'sd0;
      end
    end
    if (busy & (step >= STEP_FIRST_ITERATION) & (step < STEP_DECAY)) begin
      if (step[0] == STEP_FIRST_ITERATION[0]) begin
        shifted_x <= vector_x >>> iteration;
        shifted_y <= vector_y >>> iteration;
      end else if (vector_y >= 0) begin
        iteration <= iteration + 4'd1;
        vector_x <= vector_x + shifted_y;
        vector_y <= vector_y - shifted_x;
        angle <= angle + $signed(arctangent(iteration));
      end else begin
        iteration <= iteration + 4'd1;
        vector_x <= vector_x - shifted_y;
        vector_y <= vector_y + shifted_x;
        angle <= angle - $signed(arctangent(iteration));
      end
    end
  end

  // Fold the angle to a deviation and decay the peak
  logic signed [15:0] wrapped;
  assign wrapped = angle[15:0];

  // Shift the old peak early, so that the decay takes two short cycles
  always_ff @(posedge clk) begin
    if (busy & (step == STEP_FIRST_ITERATION)) begin
      decayed <= peak_q[job_path] >> decay_shift;
    end
    if (busy & (step == STEP_DECAY)) begin
      if (wrapped == -16'sd32768) begin
        deviation <= 16'd32767;
      end else if (wrapped < 0) begin
        deviation <= 16'(-wrapped);
      end else begin
        deviation <= 16'(wrapped);
      end
      decayed <= peak_q[job_path] - decayed;
    end
  end

  // Update the peak and strobe the controller
  logic [23:0] raised;
  assign raised = {deviation, 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_q <= '0;
      peak_strobe <= 4'd0;
    end else begin
      peak_strobe <= 4'd0;
      if (busy & ~abort & (step == STEP_PEAK)) begin
        peak_q[job_path] <= (raised > decayed) ? raised : decayed;
        peak_strobe[job_path] <= 1'b1;
      end
      for (int p = 0; p < 4; p++) begin
        if (restart[p]) begin
          peak_q[p] <= 24'd0;
          peak_strobe[p] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      peak[p] = peak_q[p][23:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_request <= 1'b0;
    end else begin
      clock_request <= busy | result_strobe | (|restart) | (|peak_strobe);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(result_strobe === 1'b1 && busy === 1'b1 && step != STEP_PEAK))
        else $error("tracker output arrived while the previous one is in progress");
    end
  end

endmodule
