// Clock multiplexer, select high passes clk1
module lanai_clock_mux (
  input  clk0,
  input  clk1,
  input  select,
  output clk
);

  assign clk = select ? clk1 : clk0;

endmodule
