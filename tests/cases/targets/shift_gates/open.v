// Test case of the shift_gates target script: the same registers behind a gate whose
// enable no constraint holds, so no gate is held and the script has nothing to stand in for
module gate_case (clk, test_mode, scan_en, valid, d, si, q);
  input clk, test_mode, scan_en, valid, d, si;
  output q;
  wire gclk, q0;
  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(valid), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L r0 (.CLK(gclk), .D(d), .SE(scan_en), .SI(si), .QN(q0));
  SDFHx1_ASAP7_75t_L r1 (.CLK(gclk), .D(q0), .SE(scan_en), .SI(q0), .QN(q));
endmodule
