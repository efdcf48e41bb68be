// Sample history memories

module acs_hist_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [1:0]       read_next,
  input  logic [1:0][7:0]  read_address_next,
  input  logic [1:0]       write_next,
  input  logic [7:0]       write_address_next,
  input  logic [31:0]      write_data,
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
  output logic [1:0][31:0] data,
  output logic [1:0]       bist_fail
);

  // Register the macro inputs
  logic [1:0]      read_q;
  logic [1:0]      write_q;
  logic [1:0]      clock_on_q;
  logic [1:0][7:0] read_address_q;
  logic [7:0]      write_address_q;

  // The reset clears the macro enables at a clock edge, never between edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
    end else begin
      read_q <= read_next;
      write_q <= write_next;
    end
  end

  // Run the macro clocks through the reset and the two edges after it
  // Every macro then sees the reset's change of BIST_EN, which comes one edge after
  // the enables fall, with its enables low at the edges before and after it.
  logic [1:0] reset_clock_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_on_q <= '0;
      reset_clock_q <= 2'b11;
    end else begin
      clock_on_q <= read_next | write_next | {2{bist_hold}};
      reset_clock_q <= {reset_clock_q[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_next[bank]) begin
        read_address_q[bank] <= read_address_next[bank];
      end
    end
    if (|write_next) begin
      write_address_q <= write_address_next;
    end
  end

  // Route BIST to one port at a time
  logic [31:0] bist_din;
  logic [31:0] bist_mask;
  logic        a_bist_men;
  logic        b_bist_men;
  logic        a_bist_read;
  logic        b_bist_read;

  assign bist_din = {32{bist_pattern}};
  assign bist_mask = {32{1'b1}};
  assign a_bist_men = bist_men & ~bist_port_b;
  assign b_bist_men = bist_men & bist_port_b;
  assign a_bist_read = bist_en & a_bist_men & bist_ren;
  assign b_bist_read = bist_en & b_bist_men & bist_ren;

  // Place macros with their output registers
  logic [1:0] a_read_done_q;
  logic [1:0] b_read_done_q;
  logic [1:0] fail_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_macro
    logic        macro_clk;
    logic        a_capture_clk;
    logic        b_capture_clk;
    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic [31:0] a_data_q;
    logic [31:0] b_data_q;
    logic        mismatch;

    acs_clock_gate u_cg_macro (
      .clk         (clk),
      .enable      (clock_on_q[bank] | reset_clock_q[1]),
      .test_enable (scan_en),
      .gclk        (macro_clk)
    );

    acs_sram_2p_256x32 u_mem (
      .clk         (macro_clk),
      .test_mode   (test_mode),
      .a_men       (read_q[bank]),
      .a_wen       (1'b0),
      .a_ren       (1'b1),
      .a_addr      (read_address_q[bank]),
      .a_din       (32'd0),
      .a_bm        (32'd0),
      .a_dout      (a_dout),
      .b_men       (write_q[bank]),
      .b_wen       (1'b1),
      .b_ren       (1'b0),
      .b_addr      (write_address_q),
      .b_din       (write_data),
      .b_bm        ({32{1'b1}}),
      .b_dout      (b_dout),
      .bist_en     (bist_en),
      .a_bist_men  (a_bist_men),
      .a_bist_wen  (bist_wen),
      .a_bist_ren  (bist_ren),
      .a_bist_addr (bist_addr),
      .a_bist_din  (bist_din),
      .a_bist_bm   (bist_mask),
      .b_bist_men  (b_bist_men),
      .b_bist_wen  (bist_wen),
      .b_bist_ren  (bist_ren),
      .b_bist_addr (bist_addr),
      .b_bist_din  (bist_din),
      .b_bist_bm   (bist_mask)
    );

    // Capture read data with no logic in front of the registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_read_done_q[bank] <= 1'b0;
        b_read_done_q[bank] <= 1'b0;
      end else begin
        a_read_done_q[bank] <= read_q[bank] | a_bist_read;
        b_read_done_q[bank] <= b_bist_read;
      end
    end

    acs_clock_gate u_cg_capture_a (
      .clk         (clk),
      .enable      (a_read_done_q[bank]),
      .test_enable (scan_en),
      .gclk        (a_capture_clk)
    );

    acs_clock_gate u_cg_capture_b (
      .clk         (clk),
      .enable      (b_read_done_q[bank]),
      .test_enable (scan_en),
      .gclk        (b_capture_clk)
    );

    always_ff @(posedge a_capture_clk) begin
      a_data_q <= a_dout;
    end

    always_ff @(posedge b_capture_clk) begin
      b_data_q <= b_dout;
    end

    // Compare BIST reads on the port under test
    assign mismatch = (bist_port_b ? b_data_q : a_data_q) != {32{bist_expect}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_q[bank] <= 1'b0;
      end else if (bist_clear) begin
        fail_q[bank] <= 1'b0;
      end else if (bist_compare && mismatch) begin
        fail_q[bank] <= 1'b1;
      end
    end

    assign data[bank] = a_data_q;
  end

  assign bist_fail = fail_q;

  // Check that the macro inputs move only at a clock edge
  // The flag exists only for this check and starts from its declared value.
  logic clock_seen = 1'b0;

  always_ff @(posedge clk) begin
    clock_seen <= 1'b1;
  end

  always @(read_q or write_q or bist_en or bist_men or bist_port_b or bist_wen or bist_ren or bist_addr or bist_pattern) begin
    assert (clock_seen !== 1'b1 || clk !== 1'b0)
      else $error("macro input changed between clock edges");
  end

endmodule
