// The outputs are unknown until the first read and zero after it. No check
// that uses these stubs writes or reads data, so nothing is stored.

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [10:0] A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [10:0] A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg read = 1'bx;

  always @(posedge A_CLK)
    if (A_MEN && A_REN)
      read <= 1'b1;

  assign A_DOUT = read === 1'b1 ? 64'd0 : 64'bx;

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg read_a = 1'bx;
  reg read_b = 1'bx;

  always @(posedge A_CLK)
    if (A_MEN && A_REN)
      read_a <= 1'b1;

  always @(posedge B_CLK)
    if (B_MEN && B_REN)
      read_b <= 1'b1;

  assign A_DOUT = read_a === 1'b1 ? 32'd0 : 32'bx;
  assign B_DOUT = read_b === 1'b1 ? 32'd0 : 32'bx;

endmodule
