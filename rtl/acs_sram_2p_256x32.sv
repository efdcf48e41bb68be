// Two-port 256x32 SRAM wrapper

module acs_sram_2p_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_dout,
  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm
);

  logic a_men_pin;
  logic b_men_pin;
  logic a_bist_men_pin;
  logic b_bist_men_pin;
  logic bist_en_pin;

  // Hold the macro quiet in scan
  assign a_men_pin = a_men & ~test_mode;
  assign b_men_pin = b_men & ~test_mode;
  assign a_bist_men_pin = a_bist_men & ~test_mode;
  assign b_bist_men_pin = b_bist_men & ~test_mode;
  assign bist_en_pin = bist_en & ~test_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (a_men_pin),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (a_bist_men_pin),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (clk),
    .B_MEN       (b_men_pin),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (b_bist_men_pin),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

  // Select what each port sees
  logic       a_men_eff;
  logic       a_wen_eff;
  logic       a_ren_eff;
  logic [7:0] a_addr_eff;
  logic       b_men_eff;
  logic       b_wen_eff;
  logic       b_ren_eff;
  logic [7:0] b_addr_eff;

  assign a_men_eff = bist_en_pin ? a_bist_men_pin : a_men_pin;
  assign a_wen_eff = bist_en_pin ? a_bist_wen : a_wen;
  assign a_ren_eff = bist_en_pin ? a_bist_ren : a_ren;
  assign a_addr_eff = bist_en_pin ? a_bist_addr : a_addr;
  assign b_men_eff = bist_en_pin ? b_bist_men_pin : b_men_pin;
  assign b_wen_eff = bist_en_pin ? b_bist_wen : b_wen;
  assign b_ren_eff = bist_en_pin ? b_bist_ren : b_ren;
  assign b_addr_eff = bist_en_pin ? b_bist_addr : b_addr;

  // Check read against write on one address
  logic a_read;
  logic a_write;
  logic b_read;
  logic b_write;
  logic same_address;
  logic read_write_clash;

  assign a_read = a_men_eff & a_ren_eff;
  assign a_write = a_men_eff & a_wen_eff;
  assign b_read = b_men_eff & b_ren_eff;
  assign b_write = b_men_eff & b_wen_eff;
  assign same_address = a_addr_eff == b_addr_eff;
  assign read_write_clash = ((a_read & b_write) | (b_read & a_write)) & same_address;

  always_ff @(posedge clk) begin
    assert (read_write_clash !== 1'b1)
      else $error("read and write to one address on the two ports");
  end

  // Check the BIST mode change rule
  logic access_pin;
  logic bist_en_changed;
  logic access_last = 1'b0;
  logic bist_en_last = 1'b0;
  logic bist_en_changed_last = 1'b0;

  assign access_pin = a_men_pin | b_men_pin | a_bist_men_pin | b_bist_men_pin;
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
