// Mondego-ACS top-level testbench

`timescale 1ns/1ps

module acs_tb;

  localparam real HCLK_PERIOD_NS = 20.0;

  string test_name = "full_load";
`ifdef ACS_TB_TWO_MACS
  string cases_dir = "tests/cases/two_macs";
`else
  string cases_dir = "tests/cases";
`endif
  real   period_ns = 7.512;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hrst_n = 1'b1;

  logic [3:0]  in_valid = 4'h0;
  logic [63:0] in_i = 64'h0;
  logic [63:0] in_q = 64'h0;
  wire  [3:0]  out_valid;
  wire  [63:0] out_i;
  wire  [63:0] out_q;

  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [15:0] host_addr = 16'h0;
  logic [31:0] host_wdata = 32'h0;
  wire         host_ack;
  wire  [31:0] host_rdata;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;

  // Two-MAC build, with 128-tap filters
  // The derivative is its own top, acs_two_macs, which sets NUM_MACS = 2 itself.
`ifdef ACS_TB_TWO_MACS
  localparam int NUM_MACS = 2;

  acs_two_macs dut (
`else
  localparam int NUM_MACS = 1;

  acs dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hrst_n     (hrst_n),
    .in_valid   (in_valid),
    .in_i       (in_i),
    .in_q       (in_q),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  `include "acs_tb_model.svh"
  `include "acs_tb_host.svh"
  `include "acs_tb_tests.svh"
`ifdef ACS_TB_TWO_MACS
  `include "acs_tb_two_macs.svh"
`endif

  // Core clock from the period plusarg
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Host clock, started off the core clock's phase
  initial begin
    #3.3;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // Watchdog
  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // Outputs change only at their own clock's rising edge
  always @(posedge clk) begin
    logic [131:0] early;
    bit reset_seen;
    #(0.25 * period_ns);
    early = {out_valid, out_i, out_q};
    reset_seen = !rst_n;
    #(0.5 * period_ns);
    if (checking && rst_n && !reset_seen && {out_valid, out_i, out_q} !== early)
      fail("sample outputs changed in the middle of a clk cycle");
  end

  always @(posedge hclk) begin
    logic [32:0] early;
    bit reset_seen;
    #(0.25 * HCLK_PERIOD_NS);
    early = {host_ack, host_rdata};
    reset_seen = !hrst_n;
    #(0.5 * HCLK_PERIOD_NS);
    if (checking && hrst_n && !reset_seen && {host_ack, host_rdata} !== early)
      fail("host outputs changed in the middle of an hclk cycle");
  end

  // Host acknowledge never unknown, read data held between accesses and 0 after a host reset
  logic [31:0] host_rdata_held = 32'h0;
  logic        host_ack_before = 1'b0;

  always @(negedge hclk) begin
    if (!hrst_n) begin
      host_rdata_held = 32'h0;
      host_ack_before = 1'b0;
    end else if (checking) begin
      if ($isunknown(host_ack)) fail("host_ack unknown");
      if (host_ack === 1'b1 && !host_ack_before) host_rdata_held = host_rdata;
      else if (host_ack === 1'b0 && host_rdata !== host_rdata_held)
        fail($sformatf("host_rdata moved from %08h to %08h between accesses", host_rdata_held, host_rdata));
      host_ack_before = host_ack;
    end
  end

  // Summary and verdict
  function automatic void finish_run();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < expected[p].size(); k++)
        if (!expected[p][k].may && expected[p][k].due < cycle)
          fail($sformatf("path %0d: output for the sample at port cycle %0d never came", p, expected[p][k].port));
    if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 74) fail($sformatf("latency %0d cycles over the limit of 74", latency_max));
    $display("acs_tb: %s, %0d outputs checked, %0d host accesses (slowest register access %0d hclk cycles, slowest bounded coefficient access %0.1f ns), %0d optional outputs kept and %0d dropped, %0d errors",
             test_name, outputs_total, host_accesses, host_slowest, host_slowest_coef_ns, may_kept, may_dropped, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("acs_tb: run %s, clk period %0.3f ns, hclk period %0.1f ns", test_name, period_ns, HCLK_PERIOD_NS);
    case (test_name)
      "full_load", "partial_load", "switching": run_scenario(test_name);
      "idle":         test_idle();
`ifdef ACS_TB_TWO_MACS
      "full_filter":  test_full_filter();
`endif
      "host_traffic": test_host_traffic();
      "core_reset":   test_core_reset();
      "host_reset":   test_host_reset();
      "mbist":        test_mbist();
      "limits":       test_limits();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
