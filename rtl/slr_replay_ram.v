// Replay SRAM bank, 256 words of 256 bits on the half clock
module slr_replay_ram (
  input          clk,
  input          half_rst_n,
  input          test_mode,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata
);

  // keep the macro idle in test mode and in half-domain reset
  wire ce_safe;

  assign ce_safe = ce && half_rst_n && !test_mode;

  fakeram7_256x256 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce_safe)
  );

endmodule
