// Integrated clock gate, mapped to ICGx*_ASAP7_75t_* (CLK, ENA, SE, GCLK) by synthesis
module lanai_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  reg enable_latched;

  // latch open while clk is low
  always_latch begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gclk = clk & enable_latched;

endmodule
