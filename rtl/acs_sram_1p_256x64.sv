// Single-port 256x64 SRAM wrapper

module acs_sram_1p_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic men_pin;
  logic bist_men_pin;
  logic bist_en_pin;

  // Hold the macro quiet in scan
  assign men_pin = men & ~test_mode;
  assign bist_men_pin = bist_men & ~test_mode;
  assign bist_en_pin = bist_en & ~test_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men_pin),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_men_pin),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Check the BIST mode change rule
  logic access_pin;
  logic bist_en_changed;
  logic access_last = 1'b0;
  logic bist_en_last = 1'b0;
  logic bist_en_changed_last = 1'b0;

  assign access_pin = men_pin | bist_men_pin;
  assign bist_en_changed = bist_en_pin ^ bist_en_last;

  // The history exists only for these checks and has no reset, so it starts from
  // its declared value and an unknown value counts as no hazard.
  always_ff @(posedge clk) begin
    access_last <= access_pin;
    bist_en_last <= bist_en_pin;
    bist_en_changed_last <= bist_en_changed;
    assert (bist_en_changed !== 1'b1 || (access_pin !== 1'b1 && access_last !== 1'b1))
      else $error("access next to a BIST_EN change");
    assert (bist_en_changed_last !== 1'b1 || access_pin !== 1'b1)
      else $error("access right after a BIST_EN change");
  end

endmodule
