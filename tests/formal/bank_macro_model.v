// ==============================================================
// bank_macro_model.v  raster bank macro with free read data
// ==============================================================

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [9:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [9:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // Port B multiplexers
  wire b_clock  = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_read   = B_BIST_EN ? B_BIST_REN : B_REN;

  // The stored words are not modelled. Every read returns the miter's free
  // word, which both copies see, so the proof covers any memory contents
  // as long as the miter also holds the two copies' macro pins equal.
  reg [31:0] b_read_data;

  always @(posedge b_clock)
    if (b_enable && b_read)
      b_read_data <= bank_miter.memory_word;

  assign B_DOUT = b_read_data;

  // Port A never reads in the bank
  assign A_DOUT = 32'd0;

endmodule
