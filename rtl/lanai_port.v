// Port partition: receive, sequence, credit and transmit units and the register endpoint
module lanai_port #(
  parameter BUFFER_FLITS = 8
) (
  input          clk_core,
  input          clk_half,
  input          clk_quarter,
  input          rst_core_n,
  input          rst_half_n,
  input          rst_quarter_n,

  input  [1:0]   phy_rx_valid,
  input  [255:0] phy_rx_data,
  input  [1:0]   phy_rx_head,
  input  [1:0]   phy_rx_tail,
  output         phy_rx_ready,
  output [1:0]   phy_rx_credit_valid,
  output [5:0]   phy_rx_credit_vc,
  output         phy_rx_ack_valid,
  output         phy_rx_ack_nack,
  output [11:0]  phy_rx_ack_seq,

  output [1:0]   phy_tx_valid,
  output [255:0] phy_tx_data,
  output [1:0]   phy_tx_head,
  output [1:0]   phy_tx_tail,
  output         phy_tx_ready,
  input  [1:0]   phy_tx_credit_valid,
  input  [5:0]   phy_tx_credit_vc,
  input          phy_tx_ack_valid,
  input          phy_tx_ack_nack,
  input  [11:0]  phy_tx_ack_seq,

  output [1:0]   fab_out_valid,
  output [255:0] fab_out_data,
  output [1:0]   fab_out_head,
  output [1:0]   fab_out_tail,
  output [1:0]   fab_out_poison,
  output [5:0]   fab_out_vc,

  input  [1:0]   fab_in_valid,
  input  [255:0] fab_in_data,
  input  [1:0]   fab_in_head,
  input  [1:0]   fab_in_tail,
  input  [1:0]   fab_in_poison,
  input  [5:0]   fab_in_vc,
  output         fab_in_ready,
  output [1:0]   fab_in_credit_valid,
  output [5:0]   fab_in_credit_vc,

  output         arb_req_valid,
  output [2:0]   arb_req_vc,
  output [3:0]   arb_req_count,
  output         arb_ready,
  input          arb_grant_valid,
  input  [2:0]   arb_grant_vc,
  input  [3:0]   arb_grant_count,

  output [7:0]   rp_addr0,
  output [7:0]   rp_addr1,
  output [1:0]   rp_ce,
  output [1:0]   rp_we,
  output [511:0] rp_wdata,
  input  [511:0] rp_rdata,

  input          reg_in_valid,
  input  [15:0]  reg_in_data,
  output         reg_out_valid,
  output [15:0]  reg_out_data,

  input          test_mode,
  input          scan_en,
  // scan is inserted after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [3:0]   scan_out
);

  // phase counter
  reg [1:0] phase;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // domain resets
  reg half_rst_n;
  reg quarter_rst_n;

  always @(posedge clk_half)
    half_rst_n <= rst_core_n & rst_half_n;

  always @(posedge clk_quarter)
    quarter_rst_n <= rst_core_n & rst_quarter_n;

  // receive
  wire [1:0] frame_valid;
  wire [1:0] frame_head;
  wire [1:0] frame_tail;
  wire [23:0] frame_seq;
  wire [1:0] frame_accept;
  wire [1:0] check_good;
  wire [1:0] check_poisoned;
  wire kill;
  wire [1:0] rx_next_valid;
  wire [5:0] rx_next_vc;
  wire [1:0] rx_valid;
  wire [1:0] rx_keep;
  wire [5:0] rx_vc;
  wire [1:0] rx_head;
  wire [1:0] rx_tail;
  wire [1:0] rx_poison;
  wire [255:0] rx_data;

  port_rx u_rx (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .phy_rx_valid(phy_rx_valid),
    .phy_rx_data(phy_rx_data),
    .phy_rx_head(phy_rx_head),
    .phy_rx_tail(phy_rx_tail),
    .phy_rx_ready(phy_rx_ready),
    .frame_valid(frame_valid),
    .frame_head(frame_head),
    .frame_tail(frame_tail),
    .frame_seq(frame_seq),
    .frame_accept(frame_accept),
    .check_good(check_good),
    .check_poisoned(check_poisoned),
    .kill(kill),
    .next_valid(rx_next_valid),
    .next_vc(rx_next_vc),
    .out_valid(rx_valid),
    .out_keep(rx_keep),
    .out_vc(rx_vc),
    .out_head(rx_head),
    .out_tail(rx_tail),
    .out_poison(rx_poison),
    .out_data(rx_data)
  );

  wire [15:0] cnt_rx_packets;
  wire [15:0] cnt_rx_crc_errors;
  wire [15:0] cnt_rx_poisoned;
  wire status_discarding;

  port_seq_rx u_seq_rx (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .frame_valid(frame_valid),
    .frame_head(frame_head),
    .frame_tail(frame_tail),
    .frame_seq(frame_seq),
    .frame_accept(frame_accept),
    .check_good(check_good),
    .check_poisoned(check_poisoned),
    .kill(kill),
    .phy_rx_ack_valid(phy_rx_ack_valid),
    .phy_rx_ack_nack(phy_rx_ack_nack),
    .phy_rx_ack_seq(phy_rx_ack_seq),
    .cnt_rx_packets(cnt_rx_packets),
    .cnt_rx_crc_errors(cnt_rx_crc_errors),
    .cnt_rx_poisoned(cnt_rx_poisoned),
    .status_discarding(status_discarding)
  );

  port_credit #(
    .BUFFER_FLITS(BUFFER_FLITS)
  ) u_credit (
    .clk(clk_core),
    .clk_quarter(clk_quarter),
    .rst_n(rst_core_n),
    .rst_quarter_n(rst_quarter_n),
    .quarter_rst_n(quarter_rst_n),
    .phase(phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .next_valid(rx_next_valid),
    .next_vc(rx_next_vc),
    .in_valid(rx_valid),
    .in_keep(rx_keep),
    .in_vc(rx_vc),
    .in_head(rx_head),
    .in_tail(rx_tail),
    .in_poison(rx_poison),
    .in_data(rx_data),
    .phy_rx_ready(phy_rx_ready),
    .phy_rx_credit_valid(phy_rx_credit_valid),
    .phy_rx_credit_vc(phy_rx_credit_vc),
    .fab_out_valid(fab_out_valid),
    .fab_out_data(fab_out_data),
    .fab_out_head(fab_out_head),
    .fab_out_tail(fab_out_tail),
    .fab_out_poison(fab_out_poison),
    .fab_out_vc(fab_out_vc),
    .arb_req_valid(arb_req_valid),
    .arb_req_vc(arb_req_vc),
    .arb_req_count(arb_req_count),
    .arb_ready(arb_ready),
    .arb_grant_valid(arb_grant_valid),
    .arb_grant_vc(arb_grant_vc),
    .arb_grant_count(arb_grant_count)
  );

  // transmit
  wire [15:0] replay_timeout;
  wire [15:0] cnt_tx_packets;
  wire [15:0] cnt_replays;
  wire [15:0] cnt_timeouts;
  wire status_replay;
  wire status_window_full;
  wire status_table_full;

  port_tx u_tx (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .half_rst_n(half_rst_n),
    .phase(phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_data(phy_tx_data),
    .phy_tx_head(phy_tx_head),
    .phy_tx_tail(phy_tx_tail),
    .phy_tx_ready(phy_tx_ready),
    .phy_tx_credit_valid(phy_tx_credit_valid),
    .phy_tx_credit_vc(phy_tx_credit_vc),
    .phy_tx_ack_valid(phy_tx_ack_valid),
    .phy_tx_ack_nack(phy_tx_ack_nack),
    .phy_tx_ack_seq(phy_tx_ack_seq),
    .fab_in_valid(fab_in_valid),
    .fab_in_data(fab_in_data),
    .fab_in_head(fab_in_head),
    .fab_in_tail(fab_in_tail),
    .fab_in_poison(fab_in_poison),
    .fab_in_vc(fab_in_vc),
    .fab_in_ready(fab_in_ready),
    .fab_in_credit_valid(fab_in_credit_valid),
    .fab_in_credit_vc(fab_in_credit_vc),
    .rp_addr0(rp_addr0),
    .rp_addr1(rp_addr1),
    .rp_ce(rp_ce),
    .rp_we(rp_we),
    .rp_wdata(rp_wdata),
    .rp_rdata(rp_rdata),
    .replay_timeout(replay_timeout),
    .cnt_tx_packets(cnt_tx_packets),
    .cnt_replays(cnt_replays),
    .cnt_timeouts(cnt_timeouts),
    .status_replay(status_replay),
    .status_window_full(status_window_full),
    .status_table_full(status_table_full)
  );

  // registers
  port_regs #(
    .BUFFER_FLITS(BUFFER_FLITS)
  ) u_regs (
    .clk_quarter(clk_quarter),
    .quarter_rst_n(quarter_rst_n),
    .scan_en(scan_en),
    .reg_in_valid(reg_in_valid),
    .reg_in_data(reg_in_data),
    .reg_out_valid(reg_out_valid),
    .reg_out_data(reg_out_data),
    .cnt_rx_packets(cnt_rx_packets),
    .cnt_rx_crc_errors(cnt_rx_crc_errors),
    .cnt_rx_poisoned(cnt_rx_poisoned),
    .cnt_tx_packets(cnt_tx_packets),
    .cnt_replays(cnt_replays),
    .cnt_timeouts(cnt_timeouts),
    .status({status_discarding, status_table_full, status_window_full, status_replay}),
    .replay_timeout(replay_timeout)
  );

  assign scan_out = 4'b0000;

endmodule
