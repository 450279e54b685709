// Lanai-SLR top: eight port partitions with their replay SRAMs, clock generator and ring hub
module lanai_slr (
  input           clk_core,
  input           clk_ring,
  input           rst_core_n,
  input           rst_half_n,
  input           rst_quarter_n,
  input           rst_ring_n,
  output          quarter_phase,

  input           ring_in_valid,
  input  [15:0]   ring_in_data,
  output          ring_out_valid,
  output [15:0]   ring_out_data,

  input  [15:0]   phy_rx_valid,
  input  [2047:0] phy_rx_data,
  input  [15:0]   phy_rx_head,
  input  [15:0]   phy_rx_tail,
  output [7:0]    phy_rx_ready,
  output [15:0]   phy_rx_credit_valid,
  output [47:0]   phy_rx_credit_vc,
  output [7:0]    phy_rx_ack_valid,
  output [7:0]    phy_rx_ack_nack,
  output [95:0]   phy_rx_ack_seq,

  output [15:0]   phy_tx_valid,
  output [2047:0] phy_tx_data,
  output [15:0]   phy_tx_head,
  output [15:0]   phy_tx_tail,
  output [7:0]    phy_tx_ready,
  input  [15:0]   phy_tx_credit_valid,
  input  [47:0]   phy_tx_credit_vc,
  input  [7:0]    phy_tx_ack_valid,
  input  [7:0]    phy_tx_ack_nack,
  input  [95:0]   phy_tx_ack_seq,

  output [15:0]   fab_out_valid,
  output [2047:0] fab_out_data,
  output [15:0]   fab_out_head,
  output [15:0]   fab_out_tail,
  output [15:0]   fab_out_poison,
  output [47:0]   fab_out_vc,

  input  [15:0]   fab_in_valid,
  input  [2047:0] fab_in_data,
  input  [15:0]   fab_in_head,
  input  [15:0]   fab_in_tail,
  input  [15:0]   fab_in_poison,
  input  [47:0]   fab_in_vc,
  output [7:0]    fab_in_ready,
  output [15:0]   fab_in_credit_valid,
  output [47:0]   fab_in_credit_vc,

  output [7:0]    arb_req_valid,
  output [23:0]   arb_req_vc,
  output [31:0]   arb_req_count,
  output [7:0]    arb_ready,
  input  [7:0]    arb_grant_valid,
  input  [23:0]   arb_grant_vc,
  input  [31:0]   arb_grant_count,

  input           test_mode,
  input           scan_en,
  input  [31:0]   scan_in,
  output [31:0]   scan_out
);

  wire        clk_core_gated;
  wire        clk_half;
  wire        clk_quarter;
  wire        clk_ring_root;

  reg         rst_core_q;
  reg         rst_half_q;
  reg         rst_quarter_q;
  reg         half_rst_n;
  reg         quarter_rst_n;

  wire [8:0]  chain_valid;
  wire [143:0] chain_data;

  // The reset pins are registered on core in front of the generator's gates. The core gate's
  // enable register powers up unknown, so behind the gate the first edge after power-up could
  // be held back and the first core reset would then act a cycle late.
  always @(posedge clk_core) begin
    rst_core_q <= rst_core_n;
    rst_half_q <= rst_half_n;
    rst_quarter_q <= rst_quarter_n;
  end

  // clocks
  slr_clock_gen u_clock_gen (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_q),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_core_gated (clk_core_gated),
    .clk_half       (clk_half),
    .clk_quarter    (clk_quarter),
    .clk_ring_root  (clk_ring_root),
    .quarter_phase  (quarter_phase)
  );

  // domain resets of the top
  always @(posedge clk_half) begin
    half_rst_n <= rst_core_q && rst_half_q;
  end

  always @(posedge clk_quarter) begin
    quarter_rst_n <= rst_core_q && rst_quarter_q;
  end

  // ring hub and register chain
  slr_ring_hub u_ring_hub (
    .clk_ring        (clk_ring_root),
    .rst_ring_n      (rst_ring_n),
    .clk_quarter     (clk_quarter),
    .quarter_rst_n   (quarter_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .chain_out_valid (chain_valid[0]),
    .chain_out_data  (chain_data[15:0]),
    .chain_in_valid  (chain_valid[8]),
    .chain_in_data   (chain_data[143:128])
  );

  // ports
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_port
      wire [7:0]   rp_addr0;
      wire [7:0]   rp_addr1;
      wire [1:0]   rp_ce;
      wire [1:0]   rp_we;
      wire [511:0] rp_wdata;
      wire [511:0] rp_rdata;

      lanai_port u_port (
        .clk_core            (clk_core_gated),
        .clk_half            (clk_half),
        .clk_quarter         (clk_quarter),
        .rst_core_n          (rst_core_q),
        .rst_half_n          (rst_half_q),
        .rst_quarter_n       (rst_quarter_q),
        .phy_rx_valid        (phy_rx_valid[k*2 +: 2]),
        .phy_rx_data         (phy_rx_data[k*256 +: 256]),
        .phy_rx_head         (phy_rx_head[k*2 +: 2]),
        .phy_rx_tail         (phy_rx_tail[k*2 +: 2]),
        .phy_rx_ready        (phy_rx_ready[k]),
        .phy_rx_credit_valid (phy_rx_credit_valid[k*2 +: 2]),
        .phy_rx_credit_vc    (phy_rx_credit_vc[k*6 +: 6]),
        .phy_rx_ack_valid    (phy_rx_ack_valid[k]),
        .phy_rx_ack_nack     (phy_rx_ack_nack[k]),
        .phy_rx_ack_seq      (phy_rx_ack_seq[k*12 +: 12]),
        .phy_tx_valid        (phy_tx_valid[k*2 +: 2]),
        .phy_tx_data         (phy_tx_data[k*256 +: 256]),
        .phy_tx_head         (phy_tx_head[k*2 +: 2]),
        .phy_tx_tail         (phy_tx_tail[k*2 +: 2]),
        .phy_tx_ready        (phy_tx_ready[k]),
        .phy_tx_credit_valid (phy_tx_credit_valid[k*2 +: 2]),
        .phy_tx_credit_vc    (phy_tx_credit_vc[k*6 +: 6]),
        .phy_tx_ack_valid    (phy_tx_ack_valid[k]),
        .phy_tx_ack_nack     (phy_tx_ack_nack[k]),
        .phy_tx_ack_seq      (phy_tx_ack_seq[k*12 +: 12]),
        .fab_out_valid       (fab_out_valid[k*2 +: 2]),
        .fab_out_data        (fab_out_data[k*256 +: 256]),
        .fab_out_head        (fab_out_head[k*2 +: 2]),
        .fab_out_tail        (fab_out_tail[k*2 +: 2]),
        .fab_out_poison      (fab_out_poison[k*2 +: 2]),
        .fab_out_vc          (fab_out_vc[k*6 +: 6]),
        .fab_in_valid        (fab_in_valid[k*2 +: 2]),
        .fab_in_data         (fab_in_data[k*256 +: 256]),
        .fab_in_head         (fab_in_head[k*2 +: 2]),
        .fab_in_tail         (fab_in_tail[k*2 +: 2]),
        .fab_in_poison       (fab_in_poison[k*2 +: 2]),
        .fab_in_vc           (fab_in_vc[k*6 +: 6]),
        .fab_in_ready        (fab_in_ready[k]),
        .fab_in_credit_valid (fab_in_credit_valid[k*2 +: 2]),
        .fab_in_credit_vc    (fab_in_credit_vc[k*6 +: 6]),
        .arb_req_valid       (arb_req_valid[k]),
        .arb_req_vc          (arb_req_vc[k*3 +: 3]),
        .arb_req_count       (arb_req_count[k*4 +: 4]),
        .arb_ready           (arb_ready[k]),
        .arb_grant_valid     (arb_grant_valid[k]),
        .arb_grant_vc        (arb_grant_vc[k*3 +: 3]),
        .arb_grant_count     (arb_grant_count[k*4 +: 4]),
        .rp_addr0            (rp_addr0),
        .rp_addr1            (rp_addr1),
        .rp_ce               (rp_ce),
        .rp_we               (rp_we),
        .rp_wdata            (rp_wdata),
        .rp_rdata            (rp_rdata),
        .reg_in_valid        (chain_valid[k]),
        .reg_in_data         (chain_data[k*16 +: 16]),
        .reg_out_valid       (chain_valid[k+1]),
        .reg_out_data        (chain_data[(k+1)*16 +: 16]),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[k*4 +: 4]),
        .scan_out            (scan_out[k*4 +: 4])
      );

      slr_replay_ram u_ram0 (
        .clk        (clk_half),
        .half_rst_n (half_rst_n),
        .test_mode  (test_mode),
        .ce         (rp_ce[0]),
        .we         (rp_we[0]),
        .addr       (rp_addr0),
        .wdata      (rp_wdata[255:0]),
        .rdata      (rp_rdata[255:0])
      );

      slr_replay_ram u_ram1 (
        .clk        (clk_half),
        .half_rst_n (half_rst_n),
        .test_mode  (test_mode),
        .ce         (rp_ce[1]),
        .we         (rp_we[1]),
        .addr       (rp_addr1),
        .wdata      (rp_wdata[511:256]),
        .rdata      (rp_rdata[511:256])
      );
    end
  endgenerate

endmodule
