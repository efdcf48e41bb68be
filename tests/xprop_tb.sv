// Unknown control outputs after reset

`timescale 1ns/1ps

module acs_xprop_tb;

  localparam real CLK_NS = 7.512;
  localparam real HCLK_NS = 20.0;
  localparam int ACK_TIMEOUT = 400;
  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] ERROR = 16'h0004;
  localparam logic [15:0] MBIST_FAIL = 16'h0005;
  localparam logic [15:0] PATH_CTRL0 = 16'h0020;
  localparam logic [15:0] PATH_STATUS1 = 16'h0025;
  localparam logic [15:0] PEAK0 = 16'h0022;
  localparam logic [15:0] SIDE_UPPER1 = 16'h0032;
  localparam logic [15:0] COEF = 16'h1000;
  localparam int FILTER = 28;
`ifdef ACS_TB_TWO_MACS
  localparam int TAPS = 128;
`else
  localparam int TAPS = 64;
`endif

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hrst_n = 1'b1;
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  // Design's top module, named by the check
  `ACS_DUT dut (.*);

  initial forever #(CLK_NS / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #(HCLK_NS / 2) hclk = ~hclk;
  end

  // Watch the control outputs once both resets have acted
  bit checking = 1'b0;
  int core_samples = 0;
  int host_samples = 0;
  int unknown = 0;
  int outputs_seen = 0;
  int accesses = 0;
  int errors = 0;

  function automatic void flag(string text);
    errors++;
    $display("xprop: ERROR at %0t: %s", $time, text);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown({out_valid, mbist_done, mbist_fail, scan_out})) begin
        unknown++;
        if (unknown <= 20)
          flag($sformatf("out_valid %b, mbist_done %b, mbist_fail %b, scan_out %b",
                         out_valid, mbist_done, mbist_fail, scan_out));
      end
      if (!$isunknown(out_valid)) outputs_seen += $countones(out_valid);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      host_samples++;
      if ($isunknown(host_ack)) begin
        unknown++;
        if (unknown <= 20) flag($sformatf("host_ack %b", host_ack));
      end
    end
  end

  // Run one four-phase host access
  task automatic host_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    int waited = 0;
    @(negedge hclk);
    host_we = write;
    host_addr = address;
    host_wdata = data;
    host_req = 1'b1;
    while (host_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge hclk);
      waited++;
    end
    if (host_ack !== 1'b1) flag($sformatf("no acknowledge for address %04h", address));
    read_data = host_rdata;
    host_req = 1'b0;
    waited = 0;
    while (host_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge hclk);
      waited++;
    end
    accesses++;
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    host_access(1'b1, address, data, ignored);
  endtask

  task automatic host_read(input logic [15:0] address);
    logic [31:0] value;
    host_access(1'b0, address, '0, value);
    $display("xprop: read %04h = %h", address, value);
  endtask

  // Present samples on paths 0 and 1, 64 cycles apart
  task automatic send_samples(int count);
    for (int n = 0; n < count; n++) begin
      for (int p = 0; p < 2; p++) begin
        @(negedge clk);
        in_valid[p] = 1'b1;
        in_i[16*p +: 16] = $urandom;
        in_q[16*p +: 16] = $urandom;
        @(negedge clk);
        in_valid = '0;
        repeat (62) @(negedge clk);
      end
      repeat (128) @(negedge clk);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Assert both resets and wait until they have acted
    #1;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    repeat (4) @(negedge hclk);
    checking = 1'b1;
    $display("xprop: both resets asserted, checking from %0t", $time);
    repeat (2) @(negedge clk);
    hrst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge hclk);

    // Load one filter for path 0 in manual mode and leave path 1 automatic
    $display("xprop: loading filter %0d", FILTER);
    host_read(16'h0000);
    for (int t = 0; t < TAPS; t++) host_write(COEF + 128 * FILTER + t, t == 0 ? 32'h0000_4000 : $urandom & 32'h0fff_0fff);
    host_write(PATH_CTRL0, 32'h0000_000e);
    host_write(CTRL, 32'h0000_0813);

    // Run samples with host traffic beside them
    $display("xprop: samples with host traffic");
    fork
      send_samples(12);
      begin
        host_read(STATUS);
        host_read(PEAK0);
        host_read(PATH_STATUS1);
        host_read(SIDE_UPPER1);
        host_write(ERROR, 32'h1);
      end
    join

    // Reset the core alone in mid-traffic, then the host alone
    $display("xprop: core reset alone");
    fork
      send_samples(2);
      begin
        repeat (100) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    host_write(CTRL, 32'h0000_0813);
    $display("xprop: host reset alone");
    fork
      send_samples(4);
      begin
        host_read(STATUS);
        repeat (20) @(negedge hclk);
        hrst_n = 1'b0;
        repeat (2) @(negedge hclk);
        hrst_n = 1'b1;
        host_read(PEAK0);
      end
    join

    // Run the memory BIST to its end
    $display("xprop: memory BIST");
    mbist_en = 1'b1;
    fork
      begin
        repeat (8000) begin
          @(negedge clk);
          if (mbist_done === 1'b1) break;
        end
      end
      host_read(STATUS);
    join
    if (mbist_done !== 1'b1) flag("mbist_done did not rise within 8000 cycles");
    mbist_en = 1'b0;
    repeat (20) @(negedge clk);
    host_read(MBIST_FAIL);
    send_samples(2);
    repeat (100) @(negedge clk);
    checking = 1'b0;

    if (outputs_seen == 0) flag("no sample output appeared");
    $display("FIGURE xprop_core_samples %0d", core_samples);
    $display("FIGURE xprop_host_samples %0d", host_samples);
    $display("FIGURE xprop_unknown_samples %0d", unknown);
    $display("FIGURE xprop_outputs %0d", outputs_seen);
    $display("FIGURE xprop_host_accesses %0d", accesses);
    $display("xprop: %0d errors", errors);
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

endmodule
