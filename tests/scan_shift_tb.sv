// Scan shift through every chain

`timescale 1ns/1ps

module acs_scan_tb;

  localparam real PERIOD_NS = 40.0;
  localparam real HCLK_OFFSET_NS = 7.0;
  localparam int PATTERN_BITS = 96;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hrst_n = 1'b0;
  logic [3:0]  in_valid = '0;
  logic [63:0] in_i = '0;
  logic [63:0] in_q = '0;
  logic [3:0]  out_valid;
  logic [63:0] out_i;
  logic [63:0] out_q;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [15:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  // Chains, their clocks and the macro pins of this netlist
  `include "scan_shift_netlist.svh"

  // Design's top module, named by the check
  `ACS_DUT dut (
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

  initial forever #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(PERIOD_NS / 2) hclk = ~hclk;
  end

  int errors = 0;
  bit shifting = 1'b0;
  int measured [CHAINS];
  int compared [CHAINS];

  // Check the macro pins whenever one moves
  always @(macro_pins or shifting) begin
    if (shifting) begin
      for (int i = 0; i < MACRO_PINS; i++) begin
        if (macro_pins[i] !== 1'b0) begin
          errors++;
          $display("scan: ERROR %s is %b during shift at %0t", MACRO_PIN_NAMES[i], macro_pins[i], $time);
        end
      end
    end
  end

  task automatic wait_falling(int chain);
    if (CHAIN_ON_HCLK[chain]) @(negedge hclk);
    else @(negedge clk);
  endtask

  // Flush a chain with zeros, then shift a marker and random bits through it
  // Each scan_out sample is taken at the falling edge, half a period after the
  // rising edge that moved it, and the next scan_in bit is driven there too.
  task automatic shift_chain(int chain);
    bit pattern [PATTERN_BITS];
    int flush_cycles = LONGEST_CHAIN + 16;
    int limit = 2 * LONGEST_CHAIN + 64;
    int edges = 0;
    logic seen;

    pattern[0] = 1'b1;
    for (int i = 1; i < PATTERN_BITS; i++) pattern[i] = $urandom_range(0, 1);

    scan_in[chain] = 1'b0;
    repeat (flush_cycles) wait_falling(chain);
    if (scan_out[chain] !== 1'b0) begin
      errors++;
      $display("scan: ERROR chain %0d gives %b after %0d cycles of zeros", chain, scan_out[chain], flush_cycles);
      return;
    end

    // Find the marker
    scan_in[chain] = pattern[0];
    measured[chain] = -1;
    while (edges < limit) begin
      wait_falling(chain);
      edges++;
      seen = scan_out[chain];
      if (edges < PATTERN_BITS) scan_in[chain] = pattern[edges];
      else scan_in[chain] = 1'b0;
      if (seen === 1'b1) begin
        measured[chain] = edges;
        break;
      end
      if (seen !== 1'b0) begin
        errors++;
        $display("scan: ERROR chain %0d gives %b after %0d shifts", chain, seen, edges);
        return;
      end
    end
    if (measured[chain] < 0) begin
      errors++;
      $display("scan: ERROR chain %0d shows no marker within %0d shifts", chain, limit);
      return;
    end

    // Compare the rest of the pattern
    compared[chain] = 1;
    for (int i = 1; i < PATTERN_BITS; i++) begin
      wait_falling(chain);
      edges++;
      seen = scan_out[chain];
      if (edges < PATTERN_BITS) scan_in[chain] = pattern[edges];
      else scan_in[chain] = 1'b0;
      if (seen !== pattern[i]) begin
        errors++;
        $display("scan: ERROR chain %0d bit %0d is %b, shifted in as %b", chain, i, seen, pattern[i]);
      end
      compared[chain]++;
    end
    $display("scan: chain %0d on %s: %0d shifts from scan_in to scan_out, %0d bits compared",
             chain, CHAIN_ON_HCLK[chain] ? "hclk" : "clk", measured[chain], compared[chain]);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("scan: %0d chains, longest %0d flops, %0d macro pins watched, %0.1f ns clocks",
             CHAINS, LONGEST_CHAIN, MACRO_PINS, PERIOD_NS);

    // Reset through the bypassed synchronizers, then open every gate for shift
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    repeat (2) @(negedge clk);
    shifting = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;
    shifting = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++)
      $display("FIGURE scan_chain%0d_shifts %0d", chain, measured[chain]);
    $display("scan: %0d errors", errors);
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
