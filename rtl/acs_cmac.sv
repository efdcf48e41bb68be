// Complex multiply-accumulate

module acs_cmac (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               operand_enable,
  input  logic               multiply_enable,
  input  logic               product_enable,
  input  logic               accumulate_enable,
  input  logic               accumulate_clear,
  input  logic signed [15:0] coef_re,
  input  logic signed [15:0] coef_im,
  input  logic signed [15:0] sample_re,
  input  logic signed [15:0] sample_im,
  output logic signed [39:0] acc_re,
  output logic signed [39:0] acc_im
);

  logic operand_clk;
  logic multiply_clk;
  logic product_clk;
  logic accumulate_clk;

  // Gate each pipeline stage
  acs_clock_gate u_cg_operand (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  acs_clock_gate u_cg_multiply (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gclk        (multiply_clk)
  );

  acs_clock_gate u_cg_product (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  acs_clock_gate u_cg_accumulate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gclk        (accumulate_clk)
  );

  // Register operands
  logic signed [15:0] coef_re_q;
  logic signed [15:0] coef_im_q;
  logic signed [15:0] sample_re_q;
  logic signed [15:0] sample_im_q;

  always_ff @(posedge operand_clk) begin
    coef_re_q <= coef_re;
    coef_im_q <= coef_im;
    sample_re_q <= sample_re;
    sample_im_q <= sample_im;
  end

  // Multiply by each byte of the sample
  // The low byte is unsigned, so it is widened with a zero sign bit.
  logic signed [8:0]  sample_re_low;
  logic signed [7:0]  sample_re_high;
  logic signed [8:0]  sample_im_low;
  logic signed [7:0]  sample_im_high;
  logic signed [24:0] rr_low_q;
  logic signed [23:0] rr_high_q;
  logic signed [24:0] ii_low_q;
  logic signed [23:0] ii_high_q;
  logic signed [24:0] ri_low_q;
  logic signed [23:0] ri_high_q;
  logic signed [24:0] ir_low_q;
  logic signed [23:0] ir_high_q;

  assign sample_re_low = {1'b0, sample_re_q[7:0]};
  assign sample_re_high = sample_re_q[15:8];
  assign sample_im_low = {1'b0, sample_im_q[7:0]};
  assign sample_im_high = sample_im_q[15:8];

  always_ff @(posedge multiply_clk) begin
    rr_low_q <= coef_re_q * sample_re_low;
    rr_high_q <= coef_re_q * sample_re_high;
    ii_low_q <= coef_im_q * sample_im_low;
    ii_high_q <= coef_im_q * sample_im_high;
    ri_low_q <= coef_re_q * sample_im_low;
    ri_high_q <= coef_re_q * sample_im_high;
    ir_low_q <= coef_im_q * sample_re_low;
    ir_high_q <= coef_im_q * sample_re_high;
  end

  // Combine byte products
  logic signed [32:0] rr;
  logic signed [32:0] ii;
  logic signed [32:0] ri;
  logic signed [32:0] ir;
  logic signed [32:0] product_re_q;
  logic signed [32:0] product_im_q;

  assign rr = (33'(rr_high_q) <<< 8) + 33'(rr_low_q);
  assign ii = (33'(ii_high_q) <<< 8) + 33'(ii_low_q);
  assign ri = (33'(ri_high_q) <<< 8) + 33'(ri_low_q);
  assign ir = (33'(ir_high_q) <<< 8) + 33'(ir_low_q);

  always_ff @(posedge product_clk) begin
    product_re_q <= rr - ii;
    product_im_q <= ri + ir;
  end

  // Accumulate
  logic signed [39:0] acc_re_q;
  logic signed [39:0] acc_im_q;
  logic signed [39:0] acc_re_base;
  logic signed [39:0] acc_im_base;

  assign acc_re_base = accumulate_clear ? 40'sd0 : acc_re_q;
  assign acc_im_base = accumulate_clear ? 40'sd0 : acc_im_q;

  always_ff @(posedge accumulate_clk) begin
    acc_re_q <= acc_re_base + 40'(product_re_q);
    acc_im_q <= acc_im_base + 40'(product_im_q);
  end

  assign acc_re = acc_re_q;
  assign acc_im = acc_im_q;

endmodule
