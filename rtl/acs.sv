// Adjacent-channel suppressor top level

module acs #(
  parameter int NUM_MACS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic [3:0]  in_valid,
  input  logic [63:0] in_i,
  input  logic [63:0] in_q,
  output logic [3:0]  out_valid,
  output logic [63:0] out_i,
  output logic [63:0] out_q,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // Resets

  logic rst_core_n;
  logic rst_host_n;

  // Gated clocks and their enables

  logic [3:0] path_clk;
  logic       engine_clk;
  logic       mon_clk;
  logic       track_clk;
  logic       regs_clk;
  logic       host_clk;
  logic       bist_clk;
  logic [3:0] path_gate_en;
  logic       engine_gate_en;
  logic       mon_gate_en;
  logic       track_gate_en;
  logic       regs_gate_en;
  logic       host_gate_en;
  logic       bist_gate_en;
  logic       in_reset;
  logic [1:0] reset_run_on;
  logic [3:0] control_wake;
  logic [3:0] control_run_on;
  logic [3:0] control_run_on_late;

  // Paths

  logic [3:0]       sample_valid;
  logic [3:0][15:0] sample_i;
  logic [3:0][15:0] sample_q;
  logic [3:0][8:0]  sample_n;
  logic [3:0][7:0]  fill;
  logic [3:0]       restart;
  logic [3:0][7:0]  overrun_count;
  logic [3:0]       path_clock_request;

  // Engine

  logic             result_strobe;
  logic [1:0]       result_path;
  logic [15:0]      result_i;
  logic [15:0]      result_q;
  logic             result_changed;
  logic [3:0]       overrun;
  logic [3:0]       job_waiting;
  logic [3:0][5:0]  current_filter;
  logic [3:0]       current_mute;
  logic             coef_done;
  logic [31:0]      coef_rdata;
  logic             error_sticky;
  logic             engine_idle;
  logic [9:0]       engine_bist_fail;
  logic             engine_clock_request;

  // Monitor, tracker and controllers

  logic [3:0][31:0] side_upper;
  logic [3:0][31:0] side_lower;
  logic [3:0]       publish;
  logic             mon_idle;
  logic [2:0]       mon_bist_fail;
  logic             mon_clock_request;
  logic             mon_enable_seen;
  logic [3:0][15:0] peak;
  logic [3:0]       peak_strobe;
  logic             track_clock_request;
  logic [3:0][5:0]  next_filter;
  logic [3:0]       next_mute;

  // Host crossing and registers

  logic             access_req;
  logic             access_we;
  logic [15:0]      access_addr;
  logic [31:0]      access_wdata;
  logic             host_clock_request;
  logic             access_done;
  logic [31:0]      access_rdata;
  logic [3:0]       path_enable;
  logic             mon_enable;
  logic [1:0]       decimation;
  logic [3:0]       decay_shift;
  logic [7:0]       lock;
  logic [7:0][15:0] threshold;
  logic [15:0]      hysteresis;
  logic [31:0]      energy_min;
  logic [3:0]       auto_mode;
  logic [3:0][2:0]  manual_bandwidth;
  logic [3:0][1:0]  manual_offset;
  logic             coef_req;
  logic             coef_we;
  logic [11:0]      coef_addr;
  logic [31:0]      coef_wdata;
  logic             error_clear;
  logic [3:0]       status_clear;
  logic             settings_written;
  logic             regs_clock_request;

  // BIST

  logic             bist_hold;
  logic             bist_restart;
  logic             bist_en;
  logic             bist_port_b;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [7:0]       bist_addr;
  logic             bist_pattern;
  logic             bist_clear;
  logic             bist_compare;
  logic             bist_expect;
  logic             mbist_active;
  logic             bist_clock_request;

  // Synchronize the resets

  acs_reset_sync u_rst_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_core_n)
  );

  acs_reset_sync u_rst_host (
    .clk        (hclk),
    .rst_n      (hrst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_host_n)
  );

  // Form the root gate enables
  // Every term is a flop output. The gates also open during reset and at the two edges after
  // it, so that the flops behind them take the reset in a simulator that acts only on clock edges
  // and every macro sees the reset's change of BIST_EN with its enables low. The monitor also
  // wakes for one cycle when its enable bit changes, so that it sees a frame interrupted by a
  // disable. A controller keeps its path clock for the two cycles after a strobe, a publish or a
  // settings write, because it needs them to register its next filter while its path is
  // disabled.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mon_enable_seen <= 1'b0;
      reset_run_on <= 2'b11;
      control_run_on <= '0;
      control_run_on_late <= '0;
    end else begin
      mon_enable_seen <= mon_enable;
      reset_run_on <= {reset_run_on[0], 1'b0};
      control_run_on <= control_wake;
      control_run_on_late <= control_run_on;
    end
  end

  assign in_reset = reset_run_on[1];

  assign control_wake = peak_strobe | publish | {4{settings_written}};

  assign path_gate_en = path_enable
                      | path_clock_request
                      | status_clear
                      | control_wake
                      | control_run_on
                      | control_run_on_late
                      | {4{bist_restart | in_reset}};

  assign engine_gate_en = engine_clock_request
                        | (|sample_valid)
                        | (|restart)
                        | coef_req
                        | error_clear
                        | bist_hold
                        | in_reset;

  assign mon_gate_en = mon_clock_request
                     | ((|sample_valid) & mon_enable)
                     | (mon_enable ^ mon_enable_seen)
                     | (|restart)
                     | bist_hold
                     | in_reset;

  assign track_gate_en = track_clock_request | result_strobe | (|restart) | in_reset;
  assign regs_gate_en = regs_clock_request | access_req | in_reset;
  assign bist_gate_en = bist_clock_request | in_reset;
  assign host_gate_en = host_clock_request | ~rst_host_n;

  // Gate the clocks at the root

  acs_clock_gate u_cg_path0 (
    .clk         (clk),
    .enable      (path_gate_en[0]),
    .test_enable (scan_en),
    .gclk        (path_clk[0])
  );

  acs_clock_gate u_cg_path1 (
    .clk         (clk),
    .enable      (path_gate_en[1]),
    .test_enable (scan_en),
    .gclk        (path_clk[1])
  );

  acs_clock_gate u_cg_path2 (
    .clk         (clk),
    .enable      (path_gate_en[2]),
    .test_enable (scan_en),
    .gclk        (path_clk[2])
  );

  acs_clock_gate u_cg_path3 (
    .clk         (clk),
    .enable      (path_gate_en[3]),
    .test_enable (scan_en),
    .gclk        (path_clk[3])
  );

  acs_clock_gate u_cg_engine (
    .clk         (clk),
    .enable      (engine_gate_en),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  acs_clock_gate u_cg_mon (
    .clk         (clk),
    .enable      (mon_gate_en),
    .test_enable (scan_en),
    .gclk        (mon_clk)
  );

  acs_clock_gate u_cg_track (
    .clk         (clk),
    .enable      (track_gate_en),
    .test_enable (scan_en),
    .gclk        (track_clk)
  );

  acs_clock_gate u_cg_regs (
    .clk         (clk),
    .enable      (regs_gate_en),
    .test_enable (scan_en),
    .gclk        (regs_clk)
  );

  acs_clock_gate u_cg_host (
    .clk         (hclk),
    .enable      (host_gate_en),
    .test_enable (scan_en),
    .gclk        (host_clk)
  );

  acs_clock_gate u_cg_bist (
    .clk         (clk),
    .enable      (bist_gate_en),
    .test_enable (scan_en),
    .gclk        (bist_clk)
  );

  // Sample paths
  // The fill count stops one sample past the filter length, so that a job's changed flag clears.
  // One MAC keeps the released limit of 128.
  localparam logic [7:0] FILL_LIMIT = NUM_MACS == 2 ? 8'd129 : 8'd128;

  acs_path #(
    .FILL_LIMIT (FILL_LIMIT)
  ) u_path0 (
    .clk           (path_clk[0]),
    .rst_n         (rst_core_n),
    .enable        (path_enable[0]),
    .bist_hold     (bist_hold),
    .bist_restart  (bist_restart),
    .in_valid      (in_valid[0]),
    .in_i          (in_i[15:0]),
    .in_q          (in_q[15:0]),
    .overrun       (overrun[0]),
    .job_waiting   (job_waiting[0]),
    .status_clear  (status_clear[0]),
    .sample_valid  (sample_valid[0]),
    .sample_i      (sample_i[0]),
    .sample_q      (sample_q[0]),
    .sample_n      (sample_n[0]),
    .fill          (fill[0]),
    .restart       (restart[0]),
    .overrun_count (overrun_count[0]),
    .clock_request (path_clock_request[0])
  );

  acs_path #(
    .FILL_LIMIT (FILL_LIMIT)
  ) u_path1 (
    .clk           (path_clk[1]),
    .rst_n         (rst_core_n),
    .enable        (path_enable[1]),
    .bist_hold     (bist_hold),
    .bist_restart  (bist_restart),
    .in_valid      (in_valid[1]),
    .in_i          (in_i[31:16]),
    .in_q          (in_q[31:16]),
    .overrun       (overrun[1]),
    .job_waiting   (job_waiting[1]),
    .status_clear  (status_clear[1]),
    .sample_valid  (sample_valid[1]),
    .sample_i      (sample_i[1]),
    .sample_q      (sample_q[1]),
    .sample_n      (sample_n[1]),
    .fill          (fill[1]),
    .restart       (restart[1]),
    .overrun_count (overrun_count[1]),
    .clock_request (path_clock_request[1])
  );

  acs_path #(
    .FILL_LIMIT (FILL_LIMIT)
  ) u_path2 (
    .clk           (path_clk[2]),
    .rst_n         (rst_core_n),
    .enable        (path_enable[2]),
    .bist_hold     (bist_hold),
    .bist_restart  (bist_restart),
    .in_valid      (in_valid[2]),
    .in_i          (in_i[47:32]),
    .in_q          (in_q[47:32]),
    .overrun       (overrun[2]),
    .job_waiting   (job_waiting[2]),
    .status_clear  (status_clear[2]),
    .sample_valid  (sample_valid[2]),
    .sample_i      (sample_i[2]),
    .sample_q      (sample_q[2]),
    .sample_n      (sample_n[2]),
    .fill          (fill[2]),
    .restart       (restart[2]),
    .overrun_count (overrun_count[2]),
    .clock_request (path_clock_request[2])
  );

  acs_path #(
    .FILL_LIMIT (FILL_LIMIT)
  ) u_path3 (
    .clk           (path_clk[3]),
    .rst_n         (rst_core_n),
    .enable        (path_enable[3]),
    .bist_hold     (bist_hold),
    .bist_restart  (bist_restart),
    .in_valid      (in_valid[3]),
    .in_i          (in_i[63:48]),
    .in_q          (in_q[63:48]),
    .overrun       (overrun[3]),
    .job_waiting   (job_waiting[3]),
    .status_clear  (status_clear[3]),
    .sample_valid  (sample_valid[3]),
    .sample_i      (sample_i[3]),
    .sample_q      (sample_q[3]),
    .sample_n      (sample_n[3]),
    .fill          (fill[3]),
    .restart       (restart[3]),
    .overrun_count (overrun_count[3]),
    .clock_request (path_clock_request[3])
  );

  // Filter engine

  acs_fir_engine #(
    .NUM_MACS (NUM_MACS)
  ) u_engine (
    .clk            (engine_clk),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .enable         (path_enable),
    .restart        (restart),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_n       (sample_n),
    .fill           (fill),
    .next_filter    (next_filter),
    .next_mute      (next_mute),
    .lock           (lock),
    .coef_req       (coef_req),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .error_clear    (error_clear),
    .bist_hold      (bist_hold),
    .bist_en        (bist_en),
    .bist_port_b    (bist_port_b),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .out_valid      (out_valid),
    .out_i          (out_i),
    .out_q          (out_q),
    .result_strobe  (result_strobe),
    .result_path    (result_path),
    .result_i       (result_i),
    .result_q       (result_q),
    .result_changed (result_changed),
    .overrun        (overrun),
    .job_waiting    (job_waiting),
    .current_filter (current_filter),
    .current_mute   (current_mute),
    .coef_done      (coef_done),
    .coef_rdata     (coef_rdata),
    .error_sticky   (error_sticky),
    .idle           (engine_idle),
    .bist_fail      (engine_bist_fail),
    .clock_request  (engine_clock_request)
  );

  // Spectrum monitor

  acs_spec_mon u_mon (
    .clk           (mon_clk),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mon_enable    (mon_enable),
    .decimation    (decimation),
    .restart       (restart),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_n      (sample_n),
    .bist_hold     (bist_hold),
    .bist_en       (bist_en),
    .bist_port_b   (bist_port_b),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_clear    (bist_clear),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .side_upper    (side_upper),
    .side_lower    (side_lower),
    .publish       (publish),
    .idle          (mon_idle),
    .bist_fail     (mon_bist_fail),
    .clock_request (mon_clock_request)
  );

  // Deviation tracker

  acs_dev_track u_track (
    .clk            (track_clk),
    .rst_n          (rst_core_n),
    .decay_shift    (decay_shift),
    .restart        (restart),
    .result_strobe  (result_strobe),
    .result_path    (result_path),
    .result_i       (result_i),
    .result_q       (result_q),
    .result_changed (result_changed),
    .peak           (peak),
    .peak_strobe    (peak_strobe),
    .clock_request  (track_clock_request)
  );

  // Bandwidth controllers

  acs_bw_ctrl u_ctrl0 (
    .clk              (path_clk[0]),
    .rst_n            (rst_core_n),
    .restart          (restart[0]),
    .auto_mode        (auto_mode[0]),
    .manual_bandwidth (manual_bandwidth[0]),
    .manual_offset    (manual_offset[0]),
    .threshold        (threshold),
    .hysteresis       (hysteresis),
    .energy_min       (energy_min),
    .lock             (lock),
    .peak             (peak[0]),
    .peak_strobe      (peak_strobe[0]),
    .side_upper       (side_upper[0]),
    .side_lower       (side_lower[0]),
    .publish          (publish[0]),
    .next_filter      (next_filter[0]),
    .next_mute        (next_mute[0])
  );

  acs_bw_ctrl u_ctrl1 (
    .clk              (path_clk[1]),
    .rst_n            (rst_core_n),
    .restart          (restart[1]),
    .auto_mode        (auto_mode[1]),
    .manual_bandwidth (manual_bandwidth[1]),
    .manual_offset    (manual_offset[1]),
    .threshold        (threshold),
    .hysteresis       (hysteresis),
    .energy_min       (energy_min),
    .lock             (lock),
    .peak             (peak[1]),
    .peak_strobe      (peak_strobe[1]),
    .side_upper       (side_upper[1]),
    .side_lower       (side_lower[1]),
    .publish          (publish[1]),
    .next_filter      (next_filter[1]),
    .next_mute        (next_mute[1])
  );

  acs_bw_ctrl u_ctrl2 (
    .clk              (path_clk[2]),
    .rst_n            (rst_core_n),
    .restart          (restart[2]),
    .auto_mode        (auto_mode[2]),
    .manual_bandwidth (manual_bandwidth[2]),
    .manual_offset    (manual_offset[2]),
    .threshold        (threshold),
    .hysteresis       (hysteresis),
    .energy_min       (energy_min),
    .lock             (lock),
    .peak             (peak[2]),
    .peak_strobe      (peak_strobe[2]),
    .side_upper       (side_upper[2]),
    .side_lower       (side_lower[2]),
    .publish          (publish[2]),
    .next_filter      (next_filter[2]),
    .next_mute        (next_mute[2])
  );

  acs_bw_ctrl u_ctrl3 (
    .clk              (path_clk[3]),
    .rst_n            (rst_core_n),
    .restart          (restart[3]),
    .auto_mode        (auto_mode[3]),
    .manual_bandwidth (manual_bandwidth[3]),
    .manual_offset    (manual_offset[3]),
    .threshold        (threshold),
    .hysteresis       (hysteresis),
    .energy_min       (energy_min),
    .lock             (lock),
    .peak             (peak[3]),
    .peak_strobe      (peak_strobe[3]),
    .side_upper       (side_upper[3]),
    .side_lower       (side_lower[3]),
    .publish          (publish[3]),
    .next_filter      (next_filter[3]),
    .next_mute        (next_mute[3])
  );

  // Host port

  acs_host_if u_host (
    .hclk               (host_clk),
    .hclk_free          (hclk),
    .hrst_n             (rst_host_n),
    .clk                (clk),
    .rst_n              (rst_core_n),
    .host_req           (host_req),
    .host_we            (host_we),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .host_ack           (host_ack),
    .host_rdata         (host_rdata),
    .access_req         (access_req),
    .access_we          (access_we),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .host_clock_request (host_clock_request)
  );

  // Registers

  acs_regs #(
    .NUM_MACS (NUM_MACS)
  ) u_regs (
    .clk              (regs_clk),
    .rst_n            (rst_core_n),
    .access_req       (access_req),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .current_filter   (current_filter),
    .current_mute     (current_mute),
    .overrun_count    (overrun_count),
    .peak             (peak),
    .side_upper       (side_upper),
    .side_lower       (side_lower),
    .error_sticky     (error_sticky),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_active     (mbist_active),
    .mbist_fail_bits  ({mon_bist_fail, engine_bist_fail}),
    .coef_done        (coef_done),
    .coef_rdata       (coef_rdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .path_enable      (path_enable),
    .mon_enable       (mon_enable),
    .decimation       (decimation),
    .decay_shift      (decay_shift),
    .lock             (lock),
    .muted            (),
    .threshold        (threshold),
    .hysteresis       (hysteresis),
    .energy_min       (energy_min),
    .auto_mode        (auto_mode),
    .manual_bandwidth (manual_bandwidth),
    .manual_offset    (manual_offset),
    .coef_req         (coef_req),
    .coef_we          (coef_we),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .error_clear      (error_clear),
    .status_clear     (status_clear),
    .settings_written (settings_written),
    .clock_request    (regs_clock_request)
  );

  // Memory BIST

  acs_mbist u_mbist (
    .clk            (bist_clk),
    .free_clk       (clk),
    .rst_n          (rst_core_n),
    .mbist_en       (mbist_en),
    .engine_idle    (engine_idle),
    .monitor_idle   (mon_idle),
    .coef_busy      (coef_req),
    .bist_fail_bits ({mon_bist_fail, engine_bist_fail}),
    .bist_hold      (bist_hold),
    .bist_restart   (bist_restart),
    .bist_en        (bist_en),
    .bist_port_b    (bist_port_b),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .mbist_active   (mbist_active),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .clock_request  (bist_clock_request)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
