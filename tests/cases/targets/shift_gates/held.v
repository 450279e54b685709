// Test case of the shift_gates target script: a clock gate whose enable test_mode holds
// at 0 while scan_en opens it, with two scan registers behind it
module gate_case (clk, test_mode, scan_en, valid, d, si, q);
  input clk, test_mode, scan_en, valid, d, si;
  output q;
  wire not_test, enable, gclk, q0;
  INVx1_ASAP7_75t_R u_not (.A(test_mode), .Y(not_test));
  AND2x2_ASAP7_75t_R u_and (.A(valid), .B(not_test), .Y(enable));
  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L r0 (.CLK(gclk), .D(d), .SE(scan_en), .SI(si), .QN(q0));
  SDFHx1_ASAP7_75t_L r1 (.CLK(gclk), .D(q0), .SE(scan_en), .SI(q0), .QN(q));
endmodule
