// Scan flush case: a top netlist with two copies of the partition case, a clock gate held open by
// test_mode, an SRAM macro and a flop of its own at each end of the chains
module lanai_slr (clk_core,
    clk_ring,
    rst_core_n,
    rst_half_n,
    rst_quarter_n,
    rst_ring_n,
    quarter_phase,
    phy_rx_valid,
    phy_rx_ready,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input clk_ring;
 input rst_core_n;
 input rst_half_n;
 input rst_quarter_n;
 input rst_ring_n;
 output quarter_phase;
 input [3:0] phy_rx_valid;
 output [1:0] phy_rx_ready;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clk_core_gated;
 wire clk_ring_root;
 wire one;
 wire zero;
 wire rst_core_q;
 wire rst_core_qn;
 wire ring_qn;
 wire [255:0] ram_rdata;
 wire [3:0] port_scan_in;
 wire [3:0] port_scan_out;

 TIEHIx1_ASAP7_75t_L tie_1 (.H(one));
 TIELOx1_ASAP7_75t_L tie_0 (.L(zero));
 ICGx2_ASAP7_75t_L \u_clock_gen/u_gate_core/gate  (.CLK(clk_core),
    .ENA(one),
    .SE(test_mode),
    .GCLK(clk_core_gated));
 AO21x1_ASAP7_75t_R \u_clock_gen/u_ring_mux/mux  (.A1(test_mode),
    .A2(clk_core_gated),
    .B(clk_ring),
    .Y(clk_ring_root));

 // top flops at the head of chain 0 and the tail of chain 3
 SDFHx1_ASAP7_75t_L rst_core_q_reg (.CLK(clk_core_gated),
    .QN(rst_core_qn),
    .D(rst_core_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R _0_ (.A(rst_core_qn),
    .Y(rst_core_q));
 SDFHx1_ASAP7_75t_L \u_ring_hub/ring_valid_reg  (.CLK(clk_ring_root),
    .QN(ring_qn),
    .D(rst_ring_n),
    .SE(scan_en),
    .SI(port_scan_out[3]));
 BUFx2_ASAP7_75t_R scan_buf_3 (.A(ring_qn),
    .Y(scan_out[3]));
 INVx1_ASAP7_75t_R _1_ (.A(ring_qn),
    .Y(quarter_phase));

 BUFx2_ASAP7_75t_R scan_buf_0 (.A(rst_core_qn),
    .Y(port_scan_in[0]));
 BUFx2_ASAP7_75t_R scan_buf_1 (.A(scan_in[1]),
    .Y(port_scan_in[1]));
 BUFx2_ASAP7_75t_R scan_buf_2 (.A(scan_in[2]),
    .Y(port_scan_in[2]));
 BUFx2_ASAP7_75t_R scan_buf_4 (.A(scan_in[3]),
    .Y(port_scan_in[3]));
 BUFx2_ASAP7_75t_R scan_buf_5 (.A(port_scan_out[0]),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_buf_6 (.A(port_scan_out[1]),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R scan_buf_7 (.A(port_scan_out[2]),
    .Y(scan_out[2]));

 lanai_port \g_port[0].u_port  (.clk_core(clk_core_gated),
    .clk_half(clk_core_gated),
    .clk_quarter(clk_core_gated),
    .rst_core_n(rst_core_q),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .phy_rx_valid(phy_rx_valid[1:0]),
    .phy_rx_ready(phy_rx_ready[0]),
    .scan_in(port_scan_in[1:0]),
    .scan_out(port_scan_out[1:0]));
 lanai_port \g_port[1].u_port  (.clk_core(clk_core_gated),
    .clk_half(clk_core_gated),
    .clk_quarter(clk_core_gated),
    .rst_core_n(rst_core_q),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .phy_rx_valid(phy_rx_valid[3:2]),
    .phy_rx_ready(phy_rx_ready[1]),
    .scan_in(port_scan_in[3:2]),
    .scan_out(port_scan_out[3:2]));
 fakeram7_256x256 \g_port[0].u_ram0/u_ram  (.clk(clk_core_gated),
    .ce_in(zero),
    .we_in(zero),
    .addr_in({zero, zero, zero, zero, zero, zero, zero, zero}),
    .wd_in({256{zero}}),
    .rd_out(ram_rdata));
endmodule
