// Coefficient memories

module acs_coef_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [7:0]       engine_read_next,
  input  logic [7:0]       engine_address_next,
  input  logic [7:0]       host_access_next,
  input  logic             host_write,
  input  logic [7:0]       host_address,
  input  logic             host_half,
  input  logic [31:0]      host_wdata,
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
  output logic [7:0][63:0] data,
  output logic [7:0]       bist_fail
);

  // Register the macro inputs
  logic [7:0] men_q;
  logic [7:0] host_select_q;
  logic [7:0] clock_on_q;
  logic [7:0] engine_address_q;

  // The reset clears the macro inputs at a clock edge, never between edges, because
  // a macro input that moves inside its hold window can corrupt the word under access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q <= '0;
      host_select_q <= '0;
    end else begin
      men_q <= engine_read_next | host_access_next;
      host_select_q <= host_access_next;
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
      clock_on_q <= engine_read_next | host_access_next | {8{bist_hold}};
      reset_clock_q <= {reset_clock_q[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (|engine_read_next) begin
      engine_address_q <= engine_address_next;
    end
  end

  // Share host write data and mask
  logic [63:0] host_din;
  logic [63:0] host_mask;
  logic [63:0] bist_din;
  logic [63:0] bist_mask;
  logic        bist_access;
  logic        bist_read;

  assign host_din = {host_wdata, host_wdata};
  assign host_mask = host_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign bist_din = {64{bist_pattern}};
  assign bist_mask = {64{1'b1}};
  assign bist_access = bist_men & ~bist_port_b;
  assign bist_read = bist_en & bist_access & bist_ren;

  // Place macros with their output registers
  logic [7:0] read_done_q;
  logic [7:0] fail_q;

  for (genvar index = 0; index < 8; index++) begin : g_macro
    logic        macro_clk;
    logic        capture_clk;
    logic        macro_write;
    logic        macro_read;
    logic [7:0]  macro_address;
    logic [63:0] macro_dout;
    logic [63:0] data_q;
    logic        mismatch;

    assign macro_write = host_select_q[index] & host_write;
    assign macro_read = men_q[index] & ~macro_write;
    assign macro_address = host_select_q[index] ? host_address : engine_address_q;

    acs_clock_gate u_cg_macro (
      .clk         (clk),
      .enable      (clock_on_q[index] | reset_clock_q[1]),
      .test_enable (scan_en),
      .gclk        (macro_clk)
    );

    acs_sram_1p_256x64 u_mem (
      .clk       (macro_clk),
      .test_mode (test_mode),
      .men       (men_q[index]),
      .wen       (macro_write),
      .ren       (~macro_write),
      .addr      (macro_address),
      .din       (host_din),
      .bm        (host_mask),
      .dout      (macro_dout),
      .bist_en   (bist_en),
      .bist_men  (bist_access),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .bist_bm   (bist_mask)
    );

    // Capture read data with no logic in front of the register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done_q[index] <= 1'b0;
      end else begin
        read_done_q[index] <= macro_read | bist_read;
      end
    end

    acs_clock_gate u_cg_capture (
      .clk         (clk),
      .enable      (read_done_q[index]),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      data_q <= macro_dout;
    end

    // Compare BIST reads
    assign mismatch = data_q != {64{bist_expect}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_q[index] <= 1'b0;
      end else if (bist_clear) begin
        fail_q[index] <= 1'b0;
      end else if (bist_compare && !bist_port_b && mismatch) begin
        fail_q[index] <= 1'b1;
      end
    end

    assign data[index] = data_q;
  end

  assign bist_fail = fail_q;

  // Check that the macro inputs move only at a clock edge
  // The flag exists only for this check and starts from its declared value.
  logic clock_seen = 1'b0;

  always_ff @(posedge clk) begin
    clock_seen <= 1'b1;
  end

  always @(men_q or host_select_q or bist_en or bist_men or bist_port_b or bist_wen or bist_ren or bist_addr or bist_pattern) begin
    assert (clock_seen !== 1'b1 || clk !== 1'b0)
      else $error("macro input changed between clock edges");
  end

endmodule
