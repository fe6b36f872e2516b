// Stand-in for the 512x64 macro that reads back zeros. Both copies of the
// memory control drive their macros with the same pins, which the harness
// asserts, so real macros would return the same data to both.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  assign A_DOUT = 64'd0;
endmodule
