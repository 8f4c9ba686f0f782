module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 gate (
    .GATE(enable),
    .SCE(test_enable),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
