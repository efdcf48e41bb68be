// Tuner path input

module acs_path #(
  parameter logic [7:0] FILL_LIMIT = 8'd128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        bist_hold,
  input  logic        bist_restart,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        overrun,
  input  logic        job_waiting,
  input  logic        status_clear,
  output logic        sample_valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic [8:0]  sample_n,
  output logic [7:0]  fill,
  output logic        restart,
  output logic [7:0]  overrun_count,
  output logic        clock_request
);

  logic       capture;
  logic       replace;
  logic       restart_now;
  logic       enable_seen_q;
  logic       sample_valid_q;
  logic       restart_q;
  logic       clock_request_q;
  logic [15:0] sample_i_q;
  logic [15:0] sample_q_q;
  logic [8:0] sample_n_q;
  logic [7:0] fill_q;
  logic [8:0] sample_n_base;
  logic [7:0] fill_base;
  logic [7:0] overrun_count_q;
  logic [7:0] overrun_count_base;

  assign capture = in_valid & enable & ~bist_hold;
  assign restart_now = (enable & ~enable_seen_q) | bist_restart;

  // A sample that replaces a job still waiting takes over its index, so the history has no gap.
  assign replace = capture & job_waiting & ~restart_now;

  // Capture the sample
  always_ff @(posedge clk) begin
    if (capture) begin
      sample_i_q <= in_i;
      sample_q_q <= in_q;
    end
  end

  // Count samples since restart
  // A restart and a capture can meet at one edge, and the sample then starts the new run.
  assign sample_n_base = restart_now ? 9'h1ff : sample_n_q;
  assign fill_base = restart_now ? 8'd0 : fill_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_n_q <= 9'h1ff;
      fill_q <= 8'd0;
    end else if (capture && !replace) begin
      sample_n_q <= sample_n_base + 9'd1;
      fill_q <= (fill_base == FILL_LIMIT) ? FILL_LIMIT : fill_base + 8'd1;
    end else if (restart_now) begin
      sample_n_q <= 9'h1ff;
      fill_q <= 8'd0;
    end
  end

  // Flag valid sample and restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen_q <= 1'b0;
      sample_valid_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      enable_seen_q <= enable;
      sample_valid_q <= capture;
      restart_q <= restart_now;
    end
  end

  // Count overruns
  assign overrun_count_base = status_clear ? 8'd0 : overrun_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count_q <= 8'd0;
    end else if (status_clear || overrun) begin
      if (overrun && overrun_count_base != 8'd255) begin
        overrun_count_q <= overrun_count_base + 8'd1;
      end else begin
        overrun_count_q <= overrun_count_base;
      end
    end
  end

  // Keep the clock one cycle past the enable so that its fall is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_request_q <= 1'b0;
    end else begin
      clock_request_q <= enable | capture | restart_now;
    end
  end

  assign sample_valid = sample_valid_q;
  assign sample_i = sample_i_q;
  assign sample_q = sample_q_q;
  assign sample_n = sample_n_q;
  assign fill = fill_q;
  assign restart = restart_q;
  assign overrun_count = overrun_count_q;
  assign clock_request = clock_request_q;

endmodule
