// Synthesis view of the clock gate wrapper
module lanai_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  ICGx2_ASAP7_75t_L gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
