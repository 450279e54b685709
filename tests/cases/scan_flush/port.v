// Scan flush case: a partition netlist with two chains, a gated flop, a flop on each divided clock,
// a buffer and an inverter on the chains, and physical cells without pins
module lanai_port (clk_core,
    clk_half,
    clk_quarter,
    rst_core_n,
    test_mode,
    scan_en,
    phy_rx_valid,
    phy_rx_ready,
    scan_in,
    scan_out);
 input clk_core;
 input clk_half;
 input clk_quarter;
 input rst_core_n;
 input test_mode;
 input scan_en;
 input [1:0] phy_rx_valid;
 output phy_rx_ready;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire enable;
 wire d0;
 wire d1;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire si4;

 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_0 ();
 AND2x2_ASAP7_75t_R _0_ (.A(phy_rx_valid[0]),
    .B(rst_core_n),
    .Y(d0));
 NOR2x1_ASAP7_75t_R _1_ (.A(q0),
    .B(phy_rx_valid[1]),
    .Y(d1));
 OR2x2_ASAP7_75t_L _2_ (.A(q2),
    .B(phy_rx_valid[1]),
    .Y(enable));
 ICGx2_ASAP7_75t_L gate_0 (.CLK(clk_core),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));

 // chain 0: four flops and an inverter
 SDFHx1_ASAP7_75t_L \u_rx/valid[0]_reg  (.CLK(clk_core),
    .QN(q0),
    .D(d0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_rx/valid[1]_reg  (.CLK(gated_clk),
    .QN(q1),
    .D(d1),
    .SE(scan_en),
    .SI(q0));
 SDFHx2_ASAP7_75t_R \u_tx/half_run_reg  (.CLK(clk_half),
    .QN(q2),
    .D(q1),
    .SE(scan_en),
    .SI(q1));
 SDFHx1_ASAP7_75t_SL \u_credit/ready_reg  (.CLK(clk_core),
    .QN(q3),
    .D(q2),
    .SE(scan_en),
    .SI(q2));
 INVx1_ASAP7_75t_R scan_inv_0 (.A(q3),
    .Y(scan_out[0]));

 // chain 1: a buffer and three flops
 BUFx2_ASAP7_75t_R scan_buf_1 (.A(scan_in[1]),
    .Y(si4));
 SDFHx1_ASAP7_75t_L \u_regs/valid_reg  (.CLK(clk_quarter),
    .QN(q4),
    .D(d0),
    .SE(scan_en),
    .SI(si4));
 SDFHx1_ASAP7_75t_L \u_seq_rx/ack_reg  (.CLK(clk_core),
    .QN(q5),
    .D(q4),
    .SE(scan_en),
    .SI(q4));
 SDFHx1_ASAP7_75t_L \u_seq_tx/busy_reg  (.CLK(gated_clk),
    .QN(q6),
    .D(q5),
    .SE(scan_en),
    .SI(q5));
 BUFx2_ASAP7_75t_R scan_buf_2 (.A(q6),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_R _3_ (.A(q3),
    .Y(phy_rx_ready));
 FILLERxp5_ASAP7_75t_R FILLER_0_0 ();
endmodule
