// Lanai-SLR top-level testbench: link partners, fabric and arbiter models, register ring master
`timescale 1ns/1ps

package lanai_tb_pkg;

  typedef struct packed {
    logic [127:0] data;
    logic         head;
    logic         tail;
    logic         poison;
    logic         warm;
    logic [2:0]   vc;
    logic [31:0]  cycle;
  } flit_t;

  typedef struct packed {
    logic [15:0][127:0] flit;
    logic [11:0]        seq;
    logic [2:0]         vc;
    logic [4:0]         len;
    logic [1:0]         kind;
    logic               used;
  } packet_t;

  localparam logic [1:0] KIND_GOOD = 2'd0;
  localparam logic [1:0] KIND_POISON = 2'd1;
  localparam logic [1:0] KIND_BAD = 2'd2;
  localparam logic [1:0] KIND_DROP = 2'd3;

  typedef struct packed {
    logic [11:0]  seq;
    logic [31:0]  cycle;
  } nack_event_t;

  typedef struct packed {
    // Ingress link partner
    logic         rx_on;
    logic [7:0]   rx_vcs;
    logic [4:0]   rx_len_min;
    logic [4:0]   rx_len_max;
    logic [7:0]   rx_gap;
    logic [7:0]   rx_bad_pct;
    logic [7:0]   rx_poison_pct;
    logic [7:0]   rx_drop_pct;
    logic [7:0]   rx_drop_req;
    logic [7:0]   rx_dup_req;
    logic [7:0]   rx_single_pct;
    logic         rx_vc_walk;
    logic         rx_vc_random;
    logic         rx_ignore_acks;
    logic         rx_timeout_ok;
    logic [15:0]  rx_timeout;
    logic         rx_drop_lane1;
    // Fabric sender
    logic         fab_on;
    logic [7:0]   fab_vcs;
    logic [4:0]   fab_len_min;
    logic [4:0]   fab_len_max;
    logic [7:0]   fab_rate_pct;
    logic [7:0]   fab_poison_pct;
    logic [15:0]  fab_single_req;
    logic         fab_stall_mid;
    // Egress link partner
    logic         tx_hold_acks;
    logic         tx_drop_acks;
    logic [7:0]   tx_stop_vcs;
    logic [7:0]   nack_req;
    logic [7:0]   drop_req;
    logic [7:0]   bad_req;
    logic [7:0]   stray_req;
    logic [7:0]   alias_req;
    logic [7:0]   dump_req;
    logic         drop_nack;
    logic [7:0]   burst_req;
    logic [7:0]   ack_oldest_req;
    logic [7:0]   ack_oldest_after;
    // Transmit adapter: buffer slots per VC (0 for the default), cycles from a flit's departure
    // to its credit's return (0 for at once), and VCs whose spent credits stay away
    logic [7:0][4:0] tx_slots;
    logic [3:0]   tx_return_delay;
    logic [7:0]   tx_keep_vcs;
    // Arbiter
    logic         arb_on;
    logic [7:0]   arb_rate_pct;
    logic         arb_partial;
    logic [7:0][3:0] arb_pattern;
    logic [3:0]   arb_pattern_quarters;
    // Ingress latency window, in cycles
    logic [31:0]  lat_from;
    logic [31:0]  lat_to;
  } link_ctrl_t;

  typedef struct packed {
    logic [31:0]  errors;
    logic [2:0]   rx_busy;
    logic [5:0]   tx_busy;
    logic [31:0]  rx_pkts;
    logic [31:0]  rx_acked;
    logic [31:0]  rx_crc_errors;
    logic [31:0]  rx_poisoned;
    logic [31:0]  rx_timeouts;
    logic [31:0]  fab_out_flits;
    logic [31:0]  fab_taken_pkts;
    logic [31:0]  fab_rise_xfers;
    logic [31:0]  tx_flits;
    logic [31:0]  tx_new_pkts;
    logic [31:0]  tx_replay_pkts;
    logic [31:0]  tx_replay_starts;
    logic [31:0]  tx_nacks;
    logic [31:0]  tx_poisoned;
    logic [31:0]  tx_outstanding;
    logic [11:0]  tx_outstanding_pkts;
    logic [15:0]  lat_max;
    logic [15:0]  lat_warm;
    logic [2:0]   late_lanes;
    logic [7:0]   rx_dup_done;
    logic [7:0]   rx_lane1_lost;
    logic [15:0]  rx_list_pkts;
    logic [10:0]  fnum_next;
    logic [15:0]  lat_cold;
    logic [7:0]   lat_cold_vcs;
    logic [7:0]   balance_low_vcs;
    logic [31:0]  drop_cycle;
    logic [31:0]  replay_cycle;
    logic [4:0]   fab_held;
    logic [31:0]  burst_cycle;
    logic [31:0]  ack_oldest_cycle;
    logic [11:0]  ack_oldest_seq;
    logic [11:0]  replay_first_seq;
    logic [7:0][7:0] fab_due;
    logic [7:0][7:0] granted;
    logic [7:0]   granted_peak;
  } link_status_t;

  // CRC-32C, reflected, one bit at a time
  function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] value);
    logic [31:0] c;
    c = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ 32'h82F63B78) : (c >> 1);
    return c;
  endfunction

  function automatic logic [31:0] crc32c_data(logic [31:0] crc, logic [127:0] data, int bytes);
    logic [31:0] c;
    c = crc;
    for (int j = 0; j < bytes; j++)
      c = crc32c_byte(c, data[8*j +: 8]);
    return c;
  endfunction

  // Packet CRC: every byte of each flit but the tail, then bytes 0 to 11 of the tail
  function automatic logic [31:0] packet_crc(logic [15:0][127:0] flits, int len);
    logic [31:0] c;
    c = 32'hFFFFFFFF;
    for (int f = 0; f < len; f++)
      c = crc32c_data(c, flits[f], (f == len - 1) ? 12 : 16);
    return ~c;
  endfunction

  // Names for messages; a conditional between string literals would pad the shorter one
  function automatic string rw_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string ack_name(bit nack);
    if (nack)
      return "nack";
    return "ack";
  endfunction

  function automatic string reset_name(int which);
    if (which == 0)
      return "core";
    return "quarter";
  endfunction

  // Whether a is before b, within half the sequence space
  function automatic bit seq_before(logic [11:0] a, logic [11:0] b);
    logic [11:0] d;
    d = b - a;
    return (d != 12'd0) && (d < 12'd2048);
  endfunction

endpackage


module lanai_link_model
  import lanai_tb_pkg::*;
(
  input  logic          clk,
  input  logic [2:0]    port,
  input  logic [31:0]   cycle,
  input  logic          rst_core_pin,
  input  logic          rst_half_pin,
  input  logic          rst_quarter_pin,
  input  logic          quarter_phase,
  input  logic          test_mode,
  input  link_ctrl_t    ctrl,
  output link_status_t  stat,

  output logic [1:0]    phy_rx_valid,
  output logic [255:0]  phy_rx_data,
  output logic [1:0]    phy_rx_head,
  output logic [1:0]    phy_rx_tail,
  input  logic          phy_rx_ready,
  input  logic [1:0]    phy_rx_credit_valid,
  input  logic [5:0]    phy_rx_credit_vc,
  input  logic          phy_rx_ack_valid,
  input  logic          phy_rx_ack_nack,
  input  logic [11:0]   phy_rx_ack_seq,

  input  logic [1:0]    phy_tx_valid,
  input  logic [255:0]  phy_tx_data,
  input  logic [1:0]    phy_tx_head,
  input  logic [1:0]    phy_tx_tail,
  input  logic          phy_tx_ready,
  output logic [1:0]    phy_tx_credit_valid,
  output logic [5:0]    phy_tx_credit_vc,
  output logic          phy_tx_ack_valid,
  output logic          phy_tx_ack_nack,
  output logic [11:0]   phy_tx_ack_seq,

  input  logic [1:0]    fab_out_valid,
  input  logic [255:0]  fab_out_data,
  input  logic [1:0]    fab_out_head,
  input  logic [1:0]    fab_out_tail,
  input  logic [1:0]    fab_out_poison,
  input  logic [5:0]    fab_out_vc,

  output logic [1:0]    fab_in_valid,
  output logic [255:0]  fab_in_data,
  output logic [1:0]    fab_in_head,
  output logic [1:0]    fab_in_tail,
  output logic [1:0]    fab_in_poison,
  output logic [5:0]    fab_in_vc,
  input  logic          fab_in_ready,
  input  logic [1:0]    fab_in_credit_valid,
  input  logic [5:0]    fab_in_credit_vc,

  input  logic          arb_req_valid,
  input  logic [2:0]    arb_req_vc,
  input  logic [3:0]    arb_req_count,
  input  logic          arb_ready,
  output logic          arb_grant_valid,
  output logic [2:0]    arb_grant_vc,
  output logic [3:0]    arb_grant_count
);

  localparam int TX_CREDITS = 24;
  localparam int RX_WINDOW_PKTS = 128;
  localparam int FAB_SLOTS = 16;
  localparam int FAB_VC_LIMIT = 9;
  localparam int GRANT_LIMIT = 63;

  string run_name;
  bit    keep_going;
  int    errors;
  int    trace_port;
  int    seed;
  logic [31:0] rng;

  initial begin
    if (!$value$plusargs("test=%s", run_name))
      run_name = "none";
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("trace=%d", trace_port))
      trace_port = -1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
  end

  task automatic fail(input string msg);
    errors++;
    $display("BENCH FAIL %s port %0d cycle %0d: %s", run_name, port, cycle, msg);
    if (!keep_going || errors > 20)
      $finish;
  endtask

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rand_below(int n);
    return (n <= 1) ? 0 : int'(rand32() % n);
  endfunction

  function automatic logic [2:0] pick_vc(logic [7:0] mask);
    logic [2:0] v;
    if (mask == 8'd0)
      return 3'd0;
    v = rand32()[2:0];
    while (!mask[v])
      v = v + 3'd1;
    return v;
  endfunction

  function automatic int pick_len(logic [4:0] lo, logic [4:0] hi);
    int a;
    int b;
    a = (lo == 0) ? 1 : int'(lo);
    b = (hi < lo) ? a : int'(hi);
    if (b > 16)
      b = 16;
    return a + rand_below(b - a + 1);
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // Reset pin history
  logic core_p1, core_p2, core_p3, half_p1, half_p2, quarter_p1, quarter_p2;
  int   core_low_age, half_low_age, quarter_low_age, test_age, test_run;

  // Phase tracking
  bit   armed;
  bit   phase_ok;
  int   qpos;
  int   arb_low_until;
  int   tx_quiet_at;
  int   last_half_reset_edge;
  logic txv_d1;
  logic ready_rx_d1, ready_tx_d1, ready_fab_d1, ready_arb_d1;
  logic [9:0] arb_out_d1;
  bit   prev_qedge;

  // Ingress link partner and adapter
  packet_t     rxp_list[$];
  int          rxp_sp, rxp_sf;
  int          pres_sp, pres_sf;
  int          pres_idx [2];
  bit          pres_dup;
  bit          rxp_replay;
  bit          rxp_front_acked;
  logic [11:0] rxp_next_seq;
  int          rxp_credit [8];
  int          rxp_gap;
  int          rxp_idle;

  // Reference of the receive check
  logic [11:0]        ref_exp;
  bit                 ref_disc;
  bit                 ref_in;
  bit                 ref_acc;
  logic [11:0]        ref_seq;
  logic [2:0]         ref_vc;
  logic [15:0][127:0] ref_flits;
  int                 ref_n;
  nack_event_t        ref_nacks[$];
  bit                 ref_passed [4096];
  int                 ref_pass_cycle [4096];
  flit_t              fab_exp [8][$];
  int                 bad_tail_lane;
  int                 bad_tail_cycle;

  // Arbiter, and the request it sampled at the last quarter edge
  int          balance [8];
  int          granted_peak;
  int          arb_quarters;
  bit          granted_over [8];
  bit          sampled_valid;
  logic [2:0]  sampled_vc;
  logic [3:0]  sampled_count;

  // Fabric sender
  flit_t       fab_q[$];
  int          fab_bal;
  int          fab_cnt [8];
  logic [15:0] fab_single_seen;
  flit_t       eg_exp [8][$];

  // Egress link partner
  bit                 tx_in;
  bit                 tx_first;
  logic [15:0][127:0] tx_cur;
  int                 tx_cycles [16];
  int                 tx_n;
  logic [2:0]         tx_vc;
  logic [11:0]        tx_seq;
  int                 txc_out [8];
  logic [11:0]        seen_next;
  logic [10:0]        fnum_next;
  logic [10:0]        head_fnum [4096];
  logic [15:0][127:0] rec_flit [4096];
  logic [4:0]         rec_len [4096];
  bit                 rec_valid [4096];
  logic [11:0]        rx_exp;
  bit                 rx_disc;
  bit                 gap_ok;
  logic [11:0]        oldest;
  bit                 ack_pend;
  logic [11:0]        ack_latest;
  logic [11:0]        nack_q[$];
  logic [11:0]        last_bus_seq;
  bit                 bus_seq_valid;
  logic [7:0]         nack_seen, drop_seen, bad_seen, stray_seen, dump_seen, rx_drop_seen, rx_dup_seen, alias_seen;
  int                 rx_dup_done;
  int                 rx_lane1_lost;
  logic [2:0]         rx_walk_vc;

  logic [11:0]        stray_q[$];
  int                 txc_rr;
  int                 txc_back [8][$];
  int                 txc_kept [8];
  logic [7:0]         burst_seen;
  bit                 burst_armed;
  logic [7:0]         ack_oldest_seen;
  bit                 ack_oldest_armed;
  int                 ack_oldest_armed_at;
  int                 ack_oldest_cycle;
  logic [11:0]        ack_oldest_seq;
  int                 burst_cycle;
  logic [11:0]        replay_first_seq;

  // Counters
  int cnt_rx_pkts, cnt_rx_acked, cnt_rx_crc, cnt_rx_poisoned, cnt_rx_timeouts;
  int cnt_fab_out, cnt_fab_pkts, cnt_fab_rise;
  int cnt_tx_flits, cnt_tx_new, cnt_tx_replay, cnt_tx_starts, cnt_tx_nacks, cnt_tx_poisoned;
  int lat_max;
  int lat_warm;
  int lat_cold;
  logic [7:0] lat_cold_vcs;
  int drop_cycle;
  int replay_cycle;
  logic [7:0] vc_delivered;
  logic [2:0] late_lanes;

  task automatic reset_models();
    rxp_list.delete();
    rxp_sp = 0;
    rxp_sf = 0;
    pres_sp = 0;
    pres_sf = 0;
    rxp_replay = 0;
    rxp_front_acked = 0;
    rxp_next_seq = 12'd0;
    for (int v = 0; v < 8; v++) begin
      rxp_credit[v] = 0;
      balance[v] = 0;
      fab_cnt[v] = 0;
      txc_out[v] = 0;
      txc_back[v].delete();
      txc_kept[v] = 0;
      fab_exp[v].delete();
      eg_exp[v].delete();
    end
    sampled_valid = 0;
    rxp_gap = 0;
    rxp_idle = 0;
    ref_exp = 12'd0;
    ref_disc = 0;
    ref_in = 0;
    ref_acc = 0;
    ref_n = 0;
    ref_nacks.delete();
    for (int s = 0; s < 4096; s++)
      ref_passed[s] = 0;
    bad_tail_lane = -1;
    fab_bal = FAB_SLOTS;
    // The port lost the start of a packet that the fabric had begun, so the fabric abandons it.
    while (fab_q.size() > 0 && !fab_q[0].head)
      void'(fab_q.pop_front());
    tx_in = 0;
    tx_n = 0;
    seen_next = 12'd0;
    fnum_next = 11'd0;
    for (int s = 0; s < 4096; s++)
      rec_valid[s] = 0;
    rx_exp = 12'd0;
    rx_disc = 0;
    gap_ok = 0;
    oldest = 12'd0;
    ack_pend = 0;
    nack_q.delete();
    stray_q.delete();
    ack_oldest_armed = 0;
    burst_armed = 0;
    burst_cycle = -1;
    bus_seq_valid = 0;
    cnt_rx_acked = 0;
    cnt_rx_crc = 0;
    cnt_rx_poisoned = 0;
    cnt_tx_new = 0;
    cnt_tx_starts = 0;
    cnt_tx_nacks = 0;
  endtask

  initial begin
    errors = 0;
    rng = 32'h9E3779B9;
    core_p1 = 1;
    core_p2 = 1;
    core_p3 = 1;
    half_p1 = 1;
    half_p2 = 1;
    quarter_p1 = 1;
    quarter_p2 = 1;
    armed = 0;
    core_low_age = 0;
    test_age = 1000;
    test_run = 0;
    half_low_age = 0;
    quarter_low_age = 0;
    phase_ok = 0;
    qpos = 0;
    arb_low_until = -1;
    tx_quiet_at = -1;
    last_half_reset_edge = -10;
    txv_d1 = 0;
    ready_rx_d1 = 0;
    ready_tx_d1 = 0;
    ready_fab_d1 = 0;
    ready_arb_d1 = 0;
    arb_out_d1 = '0;
    prev_qedge = 0;
    fab_q.delete();
    fab_single_seen = 16'd0;
    nack_seen = 8'd0;
    drop_seen = 8'd0;
    bad_seen = 8'd0;
    stray_seen = 8'd0;
    dump_seen = 8'd0;
    rx_drop_seen = 8'd0;
    rx_dup_seen = 8'd0;
    alias_seen = 8'd0;
    burst_seen = 8'd0;
    ack_oldest_seen = 8'd0;
    ack_oldest_armed_at = 0;
    ack_oldest_cycle = 0;
    ack_oldest_seq = 12'd0;
    replay_first_seq = 12'd0;
    rx_dup_done = 0;
    rx_lane1_lost = 0;
    rx_walk_vc = 3'd0;
    pres_dup = 0;
    txc_rr = 0;
    last_bus_seq = 12'd0;
    cnt_rx_pkts = 0;
    cnt_rx_timeouts = 0;
    cnt_fab_out = 0;
    cnt_fab_pkts = 0;
    cnt_fab_rise = 0;
    cnt_tx_flits = 0;
    cnt_tx_replay = 0;
    cnt_tx_nacks = 0;
    cnt_tx_poisoned = 0;
    lat_max = 0;
    lat_warm = 0;
    lat_cold = 0;
    lat_cold_vcs = 8'd0;
    drop_cycle = 0;
    replay_cycle = 0;
    vc_delivered = 8'd0;
    late_lanes = 3'b000;
    reset_models();
    phy_rx_valid = '0;
    phy_rx_data = '0;
    phy_rx_head = '0;
    phy_rx_tail = '0;
    phy_tx_credit_valid = '0;
    phy_tx_credit_vc = '0;
    phy_tx_ack_valid = 1'b0;
    phy_tx_ack_nack = 1'b0;
    phy_tx_ack_seq = '0;
    fab_in_valid = '0;
    fab_in_data = '0;
    fab_in_head = '0;
    fab_in_tail = '0;
    fab_in_poison = '0;
    fab_in_vc = '0;
    arb_grant_valid = 1'b0;
    arb_grant_vc = '0;
    arb_grant_count = '0;
    granted_peak = 0;
    arb_quarters = 0;
    for (int k = 0; k < 8; k++)
      granted_over[k] = 0;
    stat = '0;
  end

  initial begin
    @(posedge clk);
    rng = 32'h9E3779B9 ^ (32'(port) * 32'h01000193) ^ 32'h5bd1e995 ^ (32'(seed) * 32'h2545F491);
    if (rng == 32'd0)
      rng = 32'h9E3779B9;
  end

  // The next packet's VC is one that can be sent now where possible, as a link partner with
  // a queue per VC would pick it. With rx_vc_random it is drawn from all VCs alike, as from a
  // partner with a single queue, and the packet then waits for a credit of its own VC.
  function automatic packet_t make_rx_packet(logic [7:0] ready_vcs);
    packet_t     p;
    logic [31:0] crc;
    int          r;
    p = '0;
    p.seq = rxp_next_seq;
    if (ctrl.rx_vc_walk) begin
      while (!ctrl.rx_vcs[rx_walk_vc])
        rx_walk_vc = rx_walk_vc + 3'd1;
      p.vc = rx_walk_vc;
      rx_walk_vc = rx_walk_vc + 3'd1;
    end else if (ctrl.rx_vc_random) begin
      p.vc = pick_vc(ctrl.rx_vcs);
    end else begin
      p.vc = pick_vc((ctrl.rx_vcs & ready_vcs) != 8'd0 ? (ctrl.rx_vcs & ready_vcs) : ctrl.rx_vcs);
    end
    p.len = 5'(pick_len(ctrl.rx_len_min, ctrl.rx_len_max));
    r = rand_below(100);
    if (r < int'(ctrl.rx_bad_pct))
      p.kind = KIND_BAD;
    else if (r < int'(ctrl.rx_bad_pct) + int'(ctrl.rx_poison_pct))
      p.kind = KIND_POISON;
    else if (r < int'(ctrl.rx_bad_pct) + int'(ctrl.rx_poison_pct) + int'(ctrl.rx_drop_pct))
      p.kind = KIND_DROP;
    else
      p.kind = KIND_GOOD;
    if (rx_drop_seen != ctrl.rx_drop_req) begin
      rx_drop_seen = ctrl.rx_drop_req;
      p.kind = KIND_DROP;
    end
    for (int i = 0; i < int'(p.len); i++)
      p.flit[i] = rand128();
    p.flit[0][15:0] = {1'b0, p.vc, p.seq};
    crc = packet_crc(p.flit, int'(p.len));
    p.flit[p.len - 1][127:96] = (p.kind == KIND_POISON) ? ~crc : crc;
    rxp_next_seq = rxp_next_seq + 12'd1;
    cnt_rx_pkts++;
    return p;
  endfunction

  function automatic void make_fab_packet(logic [7:0] ready_vcs);
    flit_t f;
    logic [2:0] vc;
    int len;
    bit poison;
    vc = pick_vc((ctrl.fab_vcs & ready_vcs) != 8'd0 ? (ctrl.fab_vcs & ready_vcs) : ctrl.fab_vcs);
    len = pick_len(ctrl.fab_len_min, ctrl.fab_len_max);
    poison = rand_below(100) < int'(ctrl.fab_poison_pct);
    for (int i = 0; i < len; i++) begin
      f = '0;
      f.data = rand128();
      f.head = (i == 0);
      f.tail = (i == len - 1);
      f.poison = f.tail && poison;
      f.vc = vc;
      fab_q.push_back(f);
    end
  endfunction

  // Receive check reference, one taken flit at a time. A packet passes its CRC check at its
  // tail; the port may acknowledge any packet that has passed, and must send every nack below
  // in order.
  task automatic ref_take(input int lane, input logic [127:0] data, input logic head, input logic tail);
    logic [11:0] seq;
    logic [31:0] crc;
    flit_t       fe;
    if (head) begin
      if (ref_in)
        fail("testbench framing: head inside a packet on phy_rx_");
      ref_in = 1;
      ref_n = 0;
      seq = data[11:0];
      ref_seq = seq;
      ref_vc = data[14:12];
      if (bad_tail_lane >= 0) begin
        if (bad_tail_lane == 0 && bad_tail_cycle == int'(cycle) && lane == 1)
          late_lanes[0] = 1'b1;
        if (bad_tail_lane == 1 && bad_tail_cycle + 1 == int'(cycle) && lane == 0)
          late_lanes[1] = 1'b1;
        if (bad_tail_lane == 0 && bad_tail_cycle + 1 == int'(cycle) && lane == 0)
          late_lanes[2] = 1'b1;
        bad_tail_lane = -1;
      end
      if (seq == ref_exp) begin
        ref_acc = 1;
        ref_disc = 0;
        ref_exp = ref_exp + 12'd1;
        ref_passed[seq] = 0;
      end else begin
        ref_acc = 0;
        if (!seq_before(seq, ref_exp) && !ref_disc) begin
          ref_nacks.push_back('{seq: ref_exp, cycle: cycle});
          ref_disc = 1;
        end
      end
    end
    if (!ref_in) begin
      fail("testbench framing: flit outside a packet on phy_rx_");
      return;
    end
    ref_flits[ref_n] = data;
    ref_n++;
    if (ref_acc) begin
      fe = '0;
      fe.data = data;
      fe.head = head;
      fe.tail = tail;
      fe.vc = ref_vc;
      fe.warm = vc_delivered[ref_vc];
      fe.cycle = cycle;
      if (tail) begin
        crc = packet_crc(ref_flits, ref_n);
        if (data[127:96] == crc || data[127:96] == ~crc) begin
          fe.poison = (data[127:96] == ~crc);
          ref_passed[ref_seq] = 1;
          ref_pass_cycle[ref_seq] = cycle;
          cnt_rx_acked++;
          if (fe.poison)
            cnt_rx_poisoned++;
        end else begin
          fe.poison = 1;
          ref_nacks.push_back('{seq: ref_seq, cycle: cycle});
          ref_exp = ref_seq;
          ref_disc = 1;
          cnt_rx_crc++;
          bad_tail_lane = lane;
          bad_tail_cycle = cycle;
        end
      end
      fab_exp[ref_vc].push_back(fe);
    end
    if (tail)
      ref_in = 0;
  endtask

  // A complete packet from phy_tx_
  task automatic tx_packet();
    logic [31:0] crc;
    logic [31:0] field;
    bit          poisoned;
    flit_t       e;
    logic [127:0] mask;
    string       what;

    crc = packet_crc(tx_cur, tx_n);
    field = tx_cur[tx_n - 1][127:96];
    poisoned = 0;
    if (field == ~crc)
      poisoned = 1;
    else if (field != crc)
      fail($sformatf("phy_tx_ packet seq %0d VC %0d: CRC %08h, expected %08h", tx_seq, tx_vc, field, crc));

    // Replay starts show as a break in the sequence on the bus
    if (bus_seq_valid && tx_seq != last_bus_seq + 12'd1) begin
      cnt_tx_starts++;
      replay_cycle = tx_cycles[0];
      replay_first_seq = tx_seq;
    end
    last_bus_seq = tx_seq;
    bus_seq_valid = 1;

    if (tx_seq == seen_next) begin
      for (int i = 0; i < tx_n; i++) begin
        if (eg_exp[tx_vc].size() == 0) begin
          fail($sformatf("phy_tx_ seq %0d flit %0d VC %0d: no fabric flit of that VC is waiting", tx_seq, i, tx_vc));
          break;
        end
        e = eg_exp[tx_vc].pop_front();
        mask = '1;
        if (i == 0)
          mask[15:0] = 16'd0;
        if (i == tx_n - 1)
          mask[127:96] = 32'd0;
        what = "";
        if (e.head != (i == 0) || e.tail != (i == tx_n - 1))
          what = "packet boundary differs from the fabric's";
        else if ((e.data & mask) != (tx_cur[i] & mask))
          what = $sformatf("payload %h, fabric sent %h", tx_cur[i] & mask, e.data & mask);
        else if (i == tx_n - 1 && e.poison != poisoned)
          what = poisoned ? "poison mismatch: inverted CRC on a packet the fabric did not poison"
                          : "poison mismatch: poisoned fabric packet sent with a good CRC";
        else if (tx_cycles[i] < int'(e.cycle) + 4)
          what = $sformatf("left %0d cycles after it was taken on fab_in_", tx_cycles[i] - int'(e.cycle));
        if (what != "") begin
          fail($sformatf("phy_tx_ seq %0d VC %0d flit %0d of %0d (cycle %0d): %s", tx_seq, tx_vc, i, tx_n, tx_cycles[i], what));
          break;
        end
      end
      rec_flit[tx_seq] = tx_cur;
      rec_len[tx_seq] = 5'(tx_n);
      rec_valid[tx_seq] = 1;
      seen_next = seen_next + 12'd1;
      cnt_tx_new++;
      if (poisoned)
        cnt_tx_poisoned++;
    end else if (seq_before(tx_seq, seen_next)) begin
      if (!rec_valid[tx_seq])
        fail($sformatf("phy_tx_ replay of seq %0d, which was never sent", tx_seq));
      else if (int'(rec_len[tx_seq]) != tx_n)
        fail($sformatf("phy_tx_ replay of seq %0d has %0d flits, first sent with %0d", tx_seq, tx_n, rec_len[tx_seq]));
      else begin
        for (int i = 0; i < tx_n; i++) begin
          if (rec_flit[tx_seq][i] != tx_cur[i]) begin
            fail($sformatf("phy_tx_ replay of seq %0d flit %0d (cycle %0d): %h, first sent as %h", tx_seq, i, tx_cycles[i], tx_cur[i], rec_flit[tx_seq][i]));
            break;
          end
        end
      end
      cnt_tx_replay++;
    end else begin
      fail($sformatf("phy_tx_ seq %0d skips ahead of the next new number %0d", tx_seq, seen_next));
    end

    // Link partner receive rules
    if (tx_seq == rx_exp) begin
      if (drop_seen != ctrl.drop_req) begin
        drop_seen = drop_seen + 8'd1;
        drop_cycle = tx_cycles[0];
        gap_ok = 1;
      end else if (alias_seen != ctrl.alias_req) begin
        // The head number read as a duplicate's, so the packet is acknowledged again with the
        // last one received and is lost without a nack.
        alias_seen = alias_seen + 8'd1;
        drop_cycle = tx_cycles[0];
        gap_ok = 1;
        if (!ctrl.tx_drop_acks && rx_exp != 12'd0) begin
          ack_pend = 1;
          ack_latest = rx_exp - 12'd1;
        end
      end else if (bad_seen != ctrl.bad_req) begin
        bad_seen = bad_seen + 8'd1;
        rx_disc = 1;
        ack_pend = 0;
        if (!ctrl.drop_nack)
          nack_q.push_back(tx_seq);
      end else begin
        rx_exp = rx_exp + 12'd1;
        rx_disc = 0;
        gap_ok = 0;
        if (!ctrl.tx_drop_acks) begin
          ack_pend = 1;
          ack_latest = tx_seq;
        end
      end
    end else if (seq_before(tx_seq, rx_exp)) begin
      if (!ctrl.tx_drop_acks) begin
        ack_pend = 1;
        ack_latest = rx_exp - 12'd1;
      end
    end else if (!rx_disc) begin
      if (gap_ok) begin
        nack_q.push_back(rx_exp);
        rx_disc = 1;
        gap_ok = 0;
        ack_pend = 0;
      end else begin
        fail($sformatf("phy_tx_ seq %0d arrived while the link partner expects %0d", tx_seq, rx_exp));
      end
    end
  endtask

  always @(posedge clk) begin : step
    bit          core_rst_now, core_quiet, core_quiet_quarter, q_quiet, h_quiet;
    bit          qedge, hedge;
    bit          taken;
    logic [127:0] d;
    logic [2:0]  v;
    flit_t       e;
    bit          found;
    int          lat;
    int          sp, sf;
    int          cr [8];
    packet_t     p;
    logic [1:0]  o_valid, o_head, o_tail, o_poison;
    logic [255:0] o_data;
    logic [5:0]  o_vc;
    int          avail;
    int          cnt [8];
    int          lanes;
    int          best, best_v, deficit;
    int          pres_now [8];
    int          owed;
    logic [3:0]  count;
    logic [3:0]  pattern_size;
    logic [9:0]  oldest_pair;
    logic [9:0]  last_pair;
    logic [9:0]  arb_out;
    bit          c_recent, h_recent, q_recent;
    bit          in_test;

    // Transfers of one port, for diagnosis
    if (trace_port == int'(port)) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (phy_rx_valid[lane])
          $display("%0d rx%0d %s%s%s %h", cycle, lane, phy_rx_ready ? "taken " : "held ", phy_rx_head[lane] ? "H" : "-",
                   phy_rx_tail[lane] ? "T" : "-", phy_rx_data[128*lane +: 128]);
        if (phy_rx_credit_valid[lane])
          $display("%0d rx credit vc %0d", cycle, phy_rx_credit_vc[3*lane +: 3]);
        if (fab_out_valid[lane])
          $display("%0d fab_out%0d vc %0d %s%s%s %h", cycle, lane, fab_out_vc[3*lane +: 3], fab_out_head[lane] ? "H" : "-",
                   fab_out_tail[lane] ? "T" : "-", fab_out_poison[lane] ? "P" : "-", fab_out_data[128*lane +: 128]);
        if (fab_in_valid[lane])
          $display("%0d fab_in%0d %s vc %0d %s%s%s %h", cycle, lane, fab_in_ready ? "taken" : "held", fab_in_vc[3*lane +: 3],
                   fab_in_head[lane] ? "H" : "-", fab_in_tail[lane] ? "T" : "-", fab_in_poison[lane] ? "P" : "-", fab_in_data[128*lane +: 128]);
        if (fab_in_credit_valid[lane])
          $display("%0d fab_in credit vc %0d", cycle, fab_in_credit_vc[3*lane +: 3]);
        if (phy_tx_valid[lane])
          $display("%0d tx%0d %s%s %h", cycle, lane, phy_tx_head[lane] ? "H" : "-", phy_tx_tail[lane] ? "T" : "-", phy_tx_data[128*lane +: 128]);
        if (phy_tx_credit_valid[lane])
          $display("%0d tx credit vc %0d", cycle, phy_tx_credit_vc[3*lane +: 3]);
      end
      if (phy_rx_ack_valid)
        $display("%0d rx %s %0d", cycle, ack_name(phy_rx_ack_nack), phy_rx_ack_seq);
      if (phy_tx_ack_valid)
        $display("%0d tx %s %0d", cycle, ack_name(phy_tx_ack_nack), phy_tx_ack_seq);
      if (quarter_phase)
        $display("%0d quarter ready %0d req %0d vc %0d count %0d, grant %0d vc %0d count %0d", cycle, arb_ready, arb_req_valid,
                 arb_req_vc, arb_req_count, arb_grant_valid, arb_grant_vc, arb_grant_count);
      if (rst_core_pin != core_p1 || rst_half_pin != half_p1 || rst_quarter_pin != quarter_p1)
        $display("%0d reset pins core %0d half %0d quarter %0d", cycle, rst_core_pin, rst_half_pin, rst_quarter_pin);
      if (arb_ready != ready_arb_d1)
        $display("%0d arb_ready %0d", cycle, arb_ready);
      if (phy_rx_ready != ready_rx_d1 || phy_tx_ready != ready_tx_d1 || fab_in_ready != ready_fab_d1)
        $display("%0d ready phy_rx %0d phy_tx %0d fab_in %0d", cycle, phy_rx_ready, phy_tx_ready, fab_in_ready);
    end

    // The pins are registered once at the top, and the partition acts on them one edge later
    // (cycle r+2 for a pin first sampled low at edge r). The quarter and half domains take the
    // reset at their first edge from r+2 on, which during a core reset is r+2 itself.
    core_rst_now = !core_p1;
    core_quiet = !core_p2;
    core_quiet_quarter = !core_p3;
    q_quiet = !quarter_p2;
    h_quiet = !half_p2;
    c_recent = core_low_age < 16;
    h_recent = half_low_age < 16;
    q_recent = quarter_low_age < 16;

    // Test mode runs half and quarter at the core rate, so only the ready outputs are judged
    // until the core reset that follows it.
    in_test = test_mode || test_age < 2;
    if (in_test) begin
      armed = 0;
      if (test_mode && test_run >= 1 && (phy_rx_ready || phy_tx_ready || fab_in_ready || arb_ready))
        fail($sformatf("ready high in test mode (phy_rx %0d phy_tx %0d fab_in %0d arb %0d)", phy_rx_ready, phy_tx_ready, fab_in_ready, arb_ready));
    end

    // Outputs mean nothing until the core reset has acted on them
    if (core_quiet)
      armed = 1;

    if (armed) begin
      // Quarter and half edges, known from quarter_phase once the core reset is over
      if (!rst_core_pin || core_rst_now || core_quiet)
        phase_ok = 0;
      else if (quarter_phase)
        phase_ok = 1;
      qedge = phase_ok && quarter_phase;
      qpos = qedge ? 0 : (qpos + 1) % 4;
      hedge = phase_ok && (qpos == 0 || qpos == 2);

      // Quiet outputs during resets
      if (core_quiet) begin
        if (phy_rx_ready || phy_tx_ready || fab_in_ready)
          fail($sformatf("ready high during core reset (phy_rx %0d phy_tx %0d fab_in %0d)", phy_rx_ready, phy_tx_ready, fab_in_ready));
        if (|phy_rx_credit_valid || |fab_in_credit_valid)
          fail("credit returned during core reset");
        if (|fab_out_valid || |phy_tx_valid || phy_rx_ack_valid)
          fail("flit or ack sent during core reset");
      end
      if (core_quiet_quarter && arb_ready)
        fail("arb_ready high during core reset");
      if (q_quiet) begin
        if (phy_rx_ready)
          fail("phy_rx_ready high during quarter reset");
        if (|phy_rx_credit_valid)
          fail("receive credit returned during quarter reset");
      end
      if (arb_low_until >= int'(cycle) && arb_ready)
        fail("arb_ready did not fall at the first quarter edge that took the quarter reset");
      if (tx_quiet_at == int'(cycle) && |phy_tx_valid)
        fail("phy_tx_ flit sent while the half domain is in reset");
      if (hedge && h_quiet) begin
        if (last_half_reset_edge == int'(cycle) - 2 && (|phy_tx_valid || txv_d1))
          fail("phy_tx_ flit sent while the half domain is in reset");
        last_half_reset_edge = cycle;
        tx_quiet_at = cycle + 1;
      end
      if (qedge && q_quiet && !core_rst_now)
        arb_low_until = cycle + 4;

      // What each reset alone leaves running
      if (q_recent && !c_recent && !h_recent) begin
        if (ready_fab_d1 && !fab_in_ready)
          fail("fab_in_ready fell during a quarter reset");
        if (ready_tx_d1 && !phy_tx_ready)
          fail("phy_tx_ready fell during a quarter reset");
      end
      if (h_recent && !c_recent && !q_recent) begin
        if (ready_rx_d1 && !phy_rx_ready)
          fail("phy_rx_ready fell during a half reset");
        if (ready_arb_d1 && !arb_ready)
          fail("arb_ready fell during a half reset");
        if (ready_fab_d1 && !fab_in_ready)
          fail("fab_in_ready fell during a half reset");
      end

      // arb_ outputs change only at quarter edges
      arb_out = {arb_req_valid, arb_req_vc, arb_req_count, arb_ready};
      if (phase_ok && !prev_qedge && arb_out != arb_out_d1 && !core_rst_now && !c_recent)
        fail($sformatf("arb_ outputs changed between quarter edges (%h to %h)", arb_out_d1, arb_out));
      if (!phy_rx_valid[0] && phy_rx_valid[1])
        fail("testbench drove lane 1 without lane 0");

      // Ingress: flits taken this cycle
      taken = phy_rx_ready && phy_rx_valid[0];
      if (taken) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (phy_rx_valid[lane]) begin
            ref_take(lane, phy_rx_data[128*lane +: 128], phy_rx_head[lane], phy_rx_tail[lane]);
            if (phy_rx_tail[lane]) begin
              p = rxp_list[pres_idx[lane]];
              p.used = 1;
              rxp_list[pres_idx[lane]] = p;
              rxp_gap = ctrl.rx_gap;
            end
          end
        end
        // Lost packets that lane 1 passed over are lost once only, and are sent on a replay
        for (int i = rxp_sp; i < pres_sp; i++) begin
          if (rxp_list[i].kind == KIND_DROP && !rxp_list[i].used) begin
            p = rxp_list[i];
            p.used = 1;
            rxp_list[i] = p;
            if (phy_rx_valid[1] && phy_rx_head[1])
              rx_lane1_lost++;
          end
        end
        rxp_sp = pres_sp;
        rxp_sf = pres_sf;
        if (pres_dup) begin
          rx_dup_seen = ctrl.rx_dup_req;
          rx_dup_done++;
        end
        if (rxp_front_acked && rxp_sp > 0 && rxp_sf == 0) begin
          void'(rxp_list.pop_front());
          rxp_sp--;
          rxp_front_acked = 0;
          rxp_idle = 0;
        end
      end

      // Ingress: acks and nacks from the port
      if (phy_rx_ack_valid && !core_quiet) begin
        if (phy_rx_ack_nack) begin
          if (ref_nacks.size() == 0)
            fail($sformatf("phy_rx_ack_ sent nack %0d, which no received packet called for", phy_rx_ack_seq));
          else if (ref_nacks[0].seq != phy_rx_ack_seq)
            fail($sformatf("phy_rx_ack_ sent nack %0d where nack %0d was due (cycle %0d)", phy_rx_ack_seq, ref_nacks[0].seq, ref_nacks[0].cycle));
          else
            void'(ref_nacks.pop_front());
        end else begin
          // Any packet that has passed its check may be acknowledged, also again for a
          // duplicate, but only from two cycles after its tail and never past a nack still due.
          if (!ref_passed[phy_rx_ack_seq] || !seq_before(phy_rx_ack_seq, ref_exp))
            fail($sformatf("phy_rx_ack_ sent ack %0d for a packet that has not passed its CRC check", phy_rx_ack_seq));
          else if (int'(cycle) < ref_pass_cycle[phy_rx_ack_seq] + 2)
            fail($sformatf("phy_rx_ack_ sent ack %0d %0d cycles after its tail was taken, before the CRC check", phy_rx_ack_seq,
                           int'(cycle) - ref_pass_cycle[phy_rx_ack_seq]));
          else if (ref_nacks.size() > 0 && !seq_before(phy_rx_ack_seq, ref_nacks[0].seq))
            fail($sformatf("phy_rx_ack_ sent ack %0d where nack %0d was due", phy_rx_ack_seq, ref_nacks[0].seq));
        end
        if (!ctrl.rx_ignore_acks) begin
          while (rxp_list.size() > 0 && rxp_sp > 0 &&
                 (phy_rx_ack_nack ? seq_before(rxp_list[0].seq, phy_rx_ack_seq)
                                  : !seq_before(phy_rx_ack_seq, rxp_list[0].seq))) begin
            void'(rxp_list.pop_front());
            rxp_sp--;
            rxp_idle = 0;
          end
          // A duplicate is acknowledged again from its head, so the ack can cover a packet that
          // the partner is still sending. It is released once its tail is taken.
          if (!phy_rx_ack_nack && rxp_list.size() > 0 && rxp_sp == 0 && rxp_sf > 0 &&
              !seq_before(phy_rx_ack_seq, rxp_list[0].seq))
            rxp_front_acked = 1;
          // A nack of a packet that the partner's own replay has yet to send needs no new replay.
          if (phy_rx_ack_nack) begin
            found = 0;
            for (int i = 0; i < rxp_list.size(); i++) begin
              if (rxp_list[i].seq == phy_rx_ack_seq) begin
                found = 1;
                if (i < rxp_sp || (i == rxp_sp && rxp_sf > 0))
                  rxp_replay = 1;
                break;
              end
            end
            if (!found)
              fail($sformatf("phy_rx_ack_ nack %0d names no outstanding packet", phy_rx_ack_seq));
            rxp_idle = 0;
          end
        end
      end

      // Ingress: credits from the port
      if (|phy_rx_credit_valid && !phy_rx_ready)
        fail("receive credit returned while phy_rx_ready is low");
      if (!phy_rx_ready) begin
        for (int k = 0; k < 8; k++)
          rxp_credit[k] = 0;
      end else begin
        for (int lane = 0; lane < 2; lane++)
          if (phy_rx_credit_valid[lane])
            rxp_credit[phy_rx_credit_vc[3*lane +: 3]]++;
      end

      // Partner replay timer
      if (rxp_sp > 0 || rxp_sf > 0) begin
        rxp_idle++;
        if (rxp_idle > int'(ctrl.rx_timeout)) begin
          if (!ctrl.rx_timeout_ok)
            fail($sformatf("no ack or nack for %0d cycles with packet %0d outstanding", rxp_idle, rxp_list[0].seq));
          rxp_replay = 1;
          rxp_idle = 0;
          cnt_rx_timeouts++;
        end
      end else begin
        rxp_idle = 0;
      end

      // Fabric side of ingress
      if (!fab_out_valid[0] && fab_out_valid[1])
        fail("fab_out_ lane 1 valid without lane 0");
      for (int lane = 0; lane < 2; lane++) begin
        if (fab_out_valid[lane]) begin
          v = fab_out_vc[3*lane +: 3];
          cnt_fab_out++;
          balance[v]--;
          if (balance[v] < 0) begin
            fail($sformatf("fab_out_ lane %0d VC %0d: flit beyond the fabric credits granted", lane, v));
            balance[v] = 0;
          end
          if (fab_exp[v].size() == 0) begin
            fail($sformatf("fab_out_ lane %0d VC %0d: unexpected flit %h head %0d tail %0d", lane, v, fab_out_data[128*lane +: 128], fab_out_head[lane], fab_out_tail[lane]));
          end else begin
            e = fab_exp[v].pop_front();
            if (e.data != fab_out_data[128*lane +: 128] || e.head != fab_out_head[lane] || e.tail != fab_out_tail[lane] || e.poison != fab_out_poison[lane])
              fail($sformatf("fab_out_ lane %0d VC %0d: got %h h%0d t%0d p%0d, expected %h h%0d t%0d p%0d (taken on phy_rx_ in cycle %0d)",
                             lane, v, fab_out_data[128*lane +: 128], fab_out_head[lane], fab_out_tail[lane], fab_out_poison[lane],
                             e.data, e.head, e.tail, e.poison, e.cycle));
            lat = int'(cycle) - int'(e.cycle);
            if (e.cycle >= ctrl.lat_from && e.cycle <= ctrl.lat_to && lat > lat_max)
              lat_max = lat;
            if (e.cycle >= ctrl.lat_from && e.cycle <= ctrl.lat_to && e.warm && lat > lat_warm)
              lat_warm = lat;
            if (e.cycle >= ctrl.lat_from && e.cycle <= ctrl.lat_to && !e.warm) begin
              lat_cold_vcs[v] = 1'b1;
              if (lat > lat_cold)
                lat_cold = lat;
            end
            if (e.tail)
              vc_delivered[v] = 1'b1;
          end
        end
      end

      // Credits granted to the port and not yet spent on fab_out_, the one on the grant pins included
      for (int k = 0; k < 8; k++) begin
        owed = balance[k] + ((arb_grant_valid && arb_grant_vc == 3'(k)) ? int'(arb_grant_count) : 0);
        if (owed > granted_peak)
          granted_peak = owed;
        if (owed > GRANT_LIMIT && !granted_over[k])
          fail($sformatf("VC %0d: %0d fabric credits granted and not spent, above %0d", k, owed, GRANT_LIMIT));
        granted_over[k] = owed > GRANT_LIMIT;
      end

      // Arbiter at quarter edges. The grant on the pins must answer the request sampled at the
      // edge that launched it, on its VC and for at most its count.
      if (core_rst_now) begin
        for (int k = 0; k < 8; k++)
          balance[k] = 0;
        arb_grant_valid <= 1'b0;
        arb_grant_vc <= 3'd0;
        arb_grant_count <= 4'd0;
      end else if (qedge) begin
        if (arb_grant_valid && !(sampled_valid && arb_grant_vc == sampled_vc && arb_grant_count != 4'd0 && arb_grant_count <= sampled_count))
          fail($sformatf("arbiter model granted %0d on VC %0d in answer to %s", arb_grant_count, arb_grant_vc,
                         sampled_valid ? $sformatf("a request of %0d on VC %0d", sampled_count, sampled_vc) : "no request"));
        if (!arb_ready) begin
          for (int k = 0; k < 8; k++)
            balance[k] = 0;
        end else if (arb_grant_valid) begin
          balance[arb_grant_vc] += int'(arb_grant_count);
        end
        sampled_valid = arb_ready && arb_req_valid;
        sampled_vc = arb_req_vc;
        sampled_count = arb_req_count;
        if (arb_req_valid && (arb_req_count == 4'd0 || arb_req_count > 4'd8))
          fail($sformatf("arb_req_count %0d outside 1 to 8", arb_req_count));
        arb_quarters++;
        // With a pattern the grant of each quarter is at most the pattern's size, and none for 0
        count = ctrl.arb_partial ? 4'(1 + rand_below(int'(arb_req_count))) : ((arb_req_count > 4'd8) ? 4'd8 : arb_req_count);
        if (ctrl.arb_pattern_quarters != 4'd0) begin
          pattern_size = ctrl.arb_pattern[arb_quarters % int'(ctrl.arb_pattern_quarters)];
          if (pattern_size < count)
            count = pattern_size;
        end
        if (arb_ready && ctrl.arb_on && arb_req_valid && arb_req_count != 4'd0 && count != 4'd0 && rand_below(100) < int'(ctrl.arb_rate_pct)) begin
          arb_grant_valid <= 1'b1;
          arb_grant_vc <= arb_req_vc;
          arb_grant_count <= count;
        end else begin
          arb_grant_valid <= 1'b0;
          arb_grant_vc <= 3'd0;
          arb_grant_count <= 4'd0;
        end
      end

      // Fabric sender: credits back, then flits taken
      if (|fab_in_credit_valid && !fab_in_ready)
        fail("fab_in_ credit returned while fab_in_ready is low");
      for (int lane = 0; lane < 2; lane++) begin
        if (fab_in_credit_valid[lane]) begin
          v = fab_in_credit_vc[3*lane +: 3];
          if (fab_cnt[v] == 0)
            fail($sformatf("fab_in_ credit for VC %0d with no flit of that VC outstanding", v));
          else begin
            fab_cnt[v]--;
            fab_bal++;
          end
        end
      end
      if (fab_in_ready && !ready_fab_d1) begin
        fab_bal = FAB_SLOTS;
        for (int k = 0; k < 8; k++)
          fab_cnt[k] = 0;
        if (fab_in_valid[0])
          cnt_fab_rise++;
      end
      if (fab_in_ready && fab_in_valid[0]) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (fab_in_valid[lane]) begin
            e = fab_q.pop_front();
            e.cycle = cycle;
            eg_exp[e.vc].push_back(e);
            fab_bal--;
            fab_cnt[e.vc]++;
            if (e.tail)
              cnt_fab_pkts++;
          end
        end
      end

      // Egress link partner: flits on phy_tx_
      for (int k = 0; k < 8; k++)
        pres_now[k] = 0;
      for (int lane = 0; lane < 2; lane++)
        if (phy_tx_credit_valid[lane])
          pres_now[phy_tx_credit_vc[3*lane +: 3]]++;
      if (!phy_tx_valid[0] && phy_tx_valid[1])
        fail("phy_tx_ lane 1 valid without lane 0");
      for (int lane = 0; lane < 2; lane++) begin
        if (phy_tx_valid[lane] && !core_quiet) begin
          d = phy_tx_data[128*lane +: 128];
          cnt_tx_flits++;
          if (phy_tx_head[lane]) begin
            if (tx_in)
              fail($sformatf("phy_tx_ lane %0d: head of seq %0d inside packet %0d", lane, d[11:0], tx_seq));
            tx_in = 1;
            tx_n = 0;
            tx_seq = d[11:0];
            tx_vc = d[14:12];
            tx_first = (tx_seq == seen_next);
            if (tx_first && oldest == seen_next && burst_armed) begin
              burst_cycle = cycle;
              burst_armed = 0;
            end
            if (tx_first) begin
              if (((tx_seq - oldest) & 12'hFFF) >= 12'd128)
                fail($sformatf("phy_tx_ packet seq %0d sent with %0d packets outstanding", tx_seq, (tx_seq - oldest) & 12'hFFF));
              head_fnum[tx_seq] = fnum_next;
              oldest_pair = head_fnum[oldest][10:1];
              last_pair = 11'(fnum_next + 11'd15) >> 1;
              if (((last_pair - oldest_pair) & 10'h3FF) >= 10'd512)
                fail($sformatf("phy_tx_ head of seq %0d at flit %0d: flit %0d would be %0d pairs ahead of the oldest unacknowledged pair",
                               tx_seq, fnum_next, 11'(fnum_next + 11'd15), (last_pair - oldest_pair) & 10'h3FF));
            end
            if (d[15])
              fail($sformatf("phy_tx_ head of seq %0d has bit 15 set", d[11:0]));
          end else if (!tx_in) begin
            fail($sformatf("phy_tx_ lane %0d: flit without a head", lane));
            continue;
          end
          txc_out[tx_vc]--;
          if (txc_out[tx_vc] - pres_now[tx_vc] < 0) begin
            fail($sformatf("phy_tx_ lane %0d seq %0d VC %0d: flit without a transmit credit", lane, tx_seq, tx_vc));
            txc_out[tx_vc] = pres_now[tx_vc];
          end
          if (ctrl.tx_keep_vcs[tx_vc])
            txc_kept[tx_vc]++;
          else if (ctrl.tx_return_delay != 4'd0)
            txc_back[tx_vc].push_back(int'(cycle) + int'(ctrl.tx_return_delay));
          if (tx_n == 16) begin
            fail($sformatf("phy_tx_ packet seq %0d longer than 16 flits", tx_seq));
            tx_in = 0;
            continue;
          end
          tx_cur[tx_n] = d;
          tx_cycles[tx_n] = cycle;
          tx_n++;
          // Egress flit numbers, and the window of 512 pairs from the oldest unacknowledged one
          if (tx_first) begin
            oldest_pair = head_fnum[oldest][10:1];
            if (((fnum_next[10:1] - oldest_pair) & 10'h3FF) >= 10'd512)
              fail($sformatf("phy_tx_ flit %0d of seq %0d is %0d pairs ahead of the oldest unacknowledged pair", fnum_next, tx_seq, (fnum_next[10:1] - oldest_pair) & 10'h3FF));
            fnum_next = fnum_next + 11'd1;
          end
          if (phy_tx_tail[lane]) begin
            tx_packet();
            tx_in = 0;
          end
        end
      end
      if (!phy_tx_ready) begin
        for (int k = 0; k < 8; k++) begin
          txc_out[k] = 0;
          txc_back[k].delete();
          txc_kept[k] = 0;
        end
      end

      // Link partner commands. A stray nack and ack name packets that were never sent, and
      // the port must ignore both.
      if (dump_seen != ctrl.dump_req) begin
        dump_seen = ctrl.dump_req;
        $display("port %0d state: egress queue of VC 0 to 7 %0d %0d %0d %0d %0d %0d %0d %0d, transmit credits held %0d %0d %0d %0d %0d %0d %0d %0d",
                 port, eg_exp[0].size(), eg_exp[1].size(), eg_exp[2].size(), eg_exp[3].size(), eg_exp[4].size(), eg_exp[5].size(),
                 eg_exp[6].size(), eg_exp[7].size(), txc_out[0], txc_out[1], txc_out[2], txc_out[3], txc_out[4], txc_out[5], txc_out[6], txc_out[7]);
        $display("port %0d state: next new seq %0d, oldest unacknowledged %0d, expected %0d, discarding %0d, fabric slots %0d, ingress packets unacknowledged %0d",
                 port, seen_next, oldest, rx_exp, rx_disc, fab_bal, rxp_list.size());
      end
      if (stray_seen != ctrl.stray_req) begin
        stray_seen = ctrl.stray_req;
        stray_q.push_back(seen_next + 12'd200);
        stray_q.push_back(seen_next + 12'd300);
      end
      // The first head that leaves with nothing outstanding after a request starts a burst
      if (burst_seen != ctrl.burst_req) begin
        burst_seen = ctrl.burst_req;
        burst_armed = 1;
      end
      if (ack_oldest_seen != ctrl.ack_oldest_req) begin
        ack_oldest_seen = ctrl.ack_oldest_req;
        ack_oldest_armed = 1;
        ack_oldest_armed_at = cycle;
      end
      if (nack_seen != ctrl.nack_req) begin
        nack_seen = ctrl.nack_req;
        if (oldest != seen_next) begin
          nack_q.push_back(oldest);
          rx_exp = oldest;
          rx_disc = 1;
          ack_pend = 0;
        end
      end

      // Core reset: both ends of every link start again
      if (core_rst_now)
        reset_models();

      // Next cycle: receive flits
      o_valid = '0;
      o_head = '0;
      o_tail = '0;
      o_data = '0;
      if (rxp_gap > 0)
        rxp_gap--;
      if (!core_rst_now && !core_quiet && rst_core_pin) begin
        if (rxp_sf == 0) begin
          if (rxp_replay) begin
            rxp_sp = 0;
            rxp_replay = 0;
          end
          if (rxp_sp >= rxp_list.size() && ctrl.rx_on && rxp_list.size() < RX_WINDOW_PKTS)
            rxp_list.push_back(make_rx_packet(credit_vcs(rxp_credit)));
          while (rxp_sp < rxp_list.size() && rxp_list[rxp_sp].kind == KIND_DROP && !rxp_list[rxp_sp].used) begin
            p = rxp_list[rxp_sp];
            p.used = 1;
            rxp_list[rxp_sp] = p;
            rxp_sp++;
          end
        end
        sp = rxp_sp;
        sf = rxp_sf;
        pres_dup = 0;
        for (int k = 0; k < 8; k++)
          cr[k] = rxp_credit[k];

        // A new one-flit packet with a bad CRC in lane 0 and, in lane 1, the head of a replay of
        // the oldest packet, which the port has taken already and must treat as a duplicate.
        if (rx_dup_seen != ctrl.rx_dup_req && sf == 0 && !rxp_replay && sp >= 1 && sp == rxp_list.size() - 1 &&
            !rxp_list[sp].used && rxp_list[sp].kind != KIND_DROP && rxp_gap == 0 && cr[rxp_list[0].vc] > 0) begin
          cr[rxp_list[0].vc]--;
          p = rxp_list[sp];
          p.len = 5'd1;
          p.kind = KIND_BAD;
          p.flit[0][127:96] = packet_crc(p.flit, 1);
          rxp_list[sp] = p;
          if (cr[p.vc] > 0) begin
            cr[p.vc]--;
            d = p.flit[0];
            d[96] = ~d[96];
            o_valid = 2'b11;
            o_head = 2'b11;
            o_tail = {rxp_list[0].len == 5'd1, 1'b1};
            o_data = {rxp_list[0].flit[0], d};
            pres_idx[0] = sp;
            pres_idx[1] = 0;
            pres_dup = 1;
            sp = (rxp_list[0].len == 5'd1) ? 1 : 0;
            sf = (rxp_list[0].len == 5'd1) ? 0 : 1;
          end else begin
            cr[rxp_list[0].vc]++;
          end
        end

        for (int lane = 0; lane < 2 && !pres_dup; lane++) begin
          if (lane == 1 && rand_below(100) < int'(ctrl.rx_single_pct))
            break;
          if (sf == 0) begin
            if (lane == 1 && (rxp_replay || ctrl.rx_gap != 0))
              break;
            if (sp >= rxp_list.size() && ctrl.rx_on && rxp_list.size() < RX_WINDOW_PKTS)
              rxp_list.push_back(make_rx_packet(credit_vcs(cr)));
            if (sp >= rxp_list.size())
              break;
            // A lost packet normally ends the cycle. With rx_drop_lane1 lane 1 passes over it, so
            // the port sees a head ahead of its expected number beside a flit in lane 0.
            if (lane == 1 && ctrl.rx_drop_lane1) begin
              while (sp < rxp_list.size() && rxp_list[sp].kind == KIND_DROP && !rxp_list[sp].used)
                sp++;
              if (sp >= rxp_list.size() && ctrl.rx_on && rxp_list.size() < RX_WINDOW_PKTS)
                rxp_list.push_back(make_rx_packet(credit_vcs(cr)));
              if (sp >= rxp_list.size())
                break;
            end
            if (lane == 1 && rxp_list[sp].kind == KIND_DROP && !rxp_list[sp].used)
              break;
            if (rxp_gap > 0)
              break;
          end
          p = rxp_list[sp];
          if (cr[p.vc] == 0)
            break;
          cr[p.vc]--;
          d = p.flit[sf];
          if (sf == int'(p.len) - 1 && p.kind == KIND_BAD && !p.used)
            d[96] = ~d[96];
          o_valid[lane] = 1'b1;
          o_head[lane] = (sf == 0);
          o_tail[lane] = (sf == int'(p.len) - 1);
          o_data[128*lane +: 128] = d;
          pres_idx[lane] = sp;
          sf++;
          if (sf == int'(p.len)) begin
            sp++;
            sf = 0;
          end
        end
        for (int k = 0; k < 8; k++)
          rxp_credit[k] = cr[k];
        pres_sp = sp;
        pres_sf = sf;
      end
      phy_rx_valid <= o_valid;
      phy_rx_head <= o_head;
      phy_rx_tail <= o_tail;
      phy_rx_data <= o_data;

      // Next cycle: fabric flits
      o_valid = '0;
      o_head = '0;
      o_tail = '0;
      o_poison = '0;
      o_vc = '0;
      o_data = '0;
      begin
        // The fabric keeps offering flits while fab_in_ready is low, so one is taken in the
        // first cycle that ready is high again.
        avail = fab_in_ready ? fab_bal : FAB_SLOTS;
        for (int k = 0; k < 8; k++)
          cnt[k] = fab_in_ready ? fab_cnt[k] : 0;
        lanes = (rand_below(100) < int'(ctrl.fab_rate_pct)) ? 2 : 0;
        for (int lane = 0; lane < lanes; lane++) begin
          if (lane >= fab_q.size()) begin
            if (ctrl.fab_on)
              make_fab_packet(below_limit(cnt));
            else if (fab_single_seen != ctrl.fab_single_req) begin
              fab_single_seen = fab_single_seen + 16'd1;
              make_fab_packet(below_limit(cnt));
            end
          end
          if (lane >= fab_q.size())
            break;
          e = fab_q[lane];
          if (avail == 0 || cnt[e.vc] >= FAB_VC_LIMIT || (ctrl.fab_stall_mid && !e.head))
            break;
          avail--;
          cnt[e.vc]++;
          d = e.data;
          o_valid[lane] = 1'b1;
          o_head[lane] = e.head;
          o_tail[lane] = e.tail;
          o_poison[lane] = e.poison;
          o_vc[3*lane +: 3] = e.vc;
          o_data[128*lane +: 128] = d;
        end
      end
      fab_in_valid <= o_valid;
      fab_in_head <= o_head;
      fab_in_tail <= o_tail;
      fab_in_poison <= o_poison;
      fab_in_vc <= o_vc;
      fab_in_data <= o_data;

      // Next cycle: transmit credits, most needed VC first. A slot whose flit left in cycle t
      // is credited again in cycle t plus the return delay.
      o_valid = '0;
      o_vc = '0;
      for (int k = 0; k < 8; k++) begin
        while (txc_back[k].size() > 0 && txc_back[k][0] <= int'(cycle) + 1)
          void'(txc_back[k].pop_front());
        if (!ctrl.tx_keep_vcs[k])
          txc_kept[k] = 0;
      end
      if (phy_tx_ready && !core_rst_now) begin
        for (int lane = 0; lane < 2; lane++) begin
          best = 0;
          best_v = -1;
          for (int i = 0; i < 8; i++) begin
            v = 3'(txc_rr + i);
            deficit = ((ctrl.tx_slots[v] == 5'd0) ? TX_CREDITS : int'(ctrl.tx_slots[v])) - txc_out[v] - txc_back[v].size() - txc_kept[v];
            if (!ctrl.tx_stop_vcs[v] && deficit > best) begin
              best = deficit;
              best_v = int'(v);
            end
          end
          if (best_v < 0)
            break;
          txc_out[best_v]++;
          o_valid[lane] = 1'b1;
          o_vc[3*lane +: 3] = 3'(best_v);
        end
        txc_rr = (txc_rr + 1) % 8;
      end
      phy_tx_credit_valid <= o_valid;
      phy_tx_credit_vc <= o_vc;

      // Next cycle: ack or nack to the port. An armed ack of the oldest packet holds every
      // other ack back until it goes, a set number of cycles after the burst's first head.
      if (!core_rst_now && stray_q.size() > 0) begin
        phy_tx_ack_valid <= 1'b1;
        phy_tx_ack_nack <= (stray_q.size() == 2);
        phy_tx_ack_seq <= stray_q[0];
        void'(stray_q.pop_front());
      end else if (!core_rst_now && ack_oldest_armed && burst_cycle > ack_oldest_armed_at &&
                   int'(cycle) + 1 >= burst_cycle + int'(ctrl.ack_oldest_after) && oldest != seen_next) begin
        phy_tx_ack_valid <= 1'b1;
        phy_tx_ack_nack <= 1'b0;
        phy_tx_ack_seq <= oldest;
        ack_oldest_seq = oldest;
        ack_oldest_cycle = cycle + 1;
        ack_oldest_armed = 0;
        oldest = oldest + 12'd1;
      end else if (!core_rst_now && nack_q.size() > 0) begin
        phy_tx_ack_valid <= 1'b1;
        phy_tx_ack_nack <= 1'b1;
        phy_tx_ack_seq <= nack_q[0];
        if (seq_before(oldest, nack_q[0]))
          oldest = nack_q[0];
        void'(nack_q.pop_front());
        cnt_tx_nacks++;
      end else if (!core_rst_now && ack_pend && !ctrl.tx_hold_acks && !ack_oldest_armed) begin
        phy_tx_ack_valid <= 1'b1;
        phy_tx_ack_nack <= 1'b0;
        phy_tx_ack_seq <= ack_latest;
        if (!seq_before(ack_latest, oldest))
          oldest = ack_latest + 12'd1;
        ack_pend = 0;
      end else begin
        phy_tx_ack_valid <= 1'b0;
        phy_tx_ack_nack <= 1'b0;
        phy_tx_ack_seq <= 12'd0;
      end

    end else begin
      phy_rx_valid <= '0;
      phy_tx_credit_valid <= '0;
      phy_tx_ack_valid <= 1'b0;
      fab_in_valid <= '0;
      arb_grant_valid <= 1'b0;
    end

    // History
    test_age = test_mode ? 0 : test_age + 1;
    test_run = test_mode ? test_run + 1 : 0;
    if (test_age > 1000) test_age = 1000;
    core_low_age = rst_core_pin ? core_low_age + 1 : 0;
    half_low_age = rst_half_pin ? half_low_age + 1 : 0;
    quarter_low_age = rst_quarter_pin ? quarter_low_age + 1 : 0;
    if (core_low_age > 1000000) core_low_age = 1000000;
    if (half_low_age > 1000000) half_low_age = 1000000;
    if (quarter_low_age > 1000000) quarter_low_age = 1000000;
    core_p3 = core_p2;
    core_p2 = core_p1;
    core_p1 = rst_core_pin;
    half_p2 = half_p1;
    half_p1 = rst_half_pin;
    quarter_p2 = quarter_p1;
    quarter_p1 = rst_quarter_pin;
    txv_d1 = |phy_tx_valid;
    ready_rx_d1 = phy_rx_ready;
    ready_tx_d1 = phy_tx_ready;
    ready_fab_d1 = fab_in_ready;
    ready_arb_d1 = arb_ready;
    arb_out_d1 = arb_out;
    prev_qedge = qedge;

    // Status
    stat.errors <= errors;
    stat.rx_busy <= {ref_disc || ref_nacks.size() != 0, fab_exp_pending(), rxp_list.size() != 0};
    stat.tx_busy <= {fab_single_seen != ctrl.fab_single_req, tx_in, rx_disc, oldest != seen_next, eg_exp_pending(), fab_q.size() != 0};
    stat.rx_pkts <= cnt_rx_pkts;
    stat.rx_acked <= cnt_rx_acked;
    stat.rx_crc_errors <= cnt_rx_crc;
    stat.rx_poisoned <= cnt_rx_poisoned;
    stat.rx_timeouts <= cnt_rx_timeouts;
    stat.fab_out_flits <= cnt_fab_out;
    stat.fab_taken_pkts <= cnt_fab_pkts;
    stat.fab_rise_xfers <= cnt_fab_rise;
    stat.tx_flits <= cnt_tx_flits;
    stat.tx_new_pkts <= cnt_tx_new;
    stat.tx_replay_pkts <= cnt_tx_replay;
    stat.tx_replay_starts <= cnt_tx_starts;
    stat.tx_nacks <= cnt_tx_nacks;
    stat.tx_poisoned <= cnt_tx_poisoned;
    stat.tx_outstanding_pkts <= seen_next - oldest;
    stat.tx_outstanding <= (oldest == seen_next) ? 32'd0 : 32'((fnum_next - head_fnum[oldest]) & 11'h7FF);
    stat.lat_max <= 16'(lat_max);
    stat.lat_warm <= 16'(lat_warm);
    stat.late_lanes <= late_lanes;
    stat.rx_dup_done <= 8'(rx_dup_done);
    stat.rx_lane1_lost <= 8'(rx_lane1_lost);
    stat.rx_list_pkts <= 16'(rxp_list.size());
    stat.fnum_next <= fnum_next;
    stat.lat_cold <= 16'(lat_cold);
    stat.lat_cold_vcs <= lat_cold_vcs;
    for (int k = 0; k < 8; k++)
      stat.balance_low_vcs[k] <= balance[k] < 4;
    stat.drop_cycle <= drop_cycle;
    stat.replay_cycle <= replay_cycle;
    stat.fab_held <= 5'(FAB_SLOTS - fab_bal);
    stat.burst_cycle <= burst_cycle;
    stat.ack_oldest_cycle <= ack_oldest_cycle;
    stat.ack_oldest_seq <= ack_oldest_seq;
    stat.replay_first_seq <= replay_first_seq;
    for (int k = 0; k < 8; k++) begin
      stat.fab_due[k] <= 8'(fab_exp[k].size());
      stat.granted[k] <= 8'(balance[k] + ((arb_grant_valid && arb_grant_vc == 3'(k)) ? int'(arb_grant_count) : 0));
    end
    stat.granted_peak <= 8'(granted_peak);
  end

  function automatic logic [7:0] credit_vcs(int credits [8]);
    logic [7:0] mask;
    for (int k = 0; k < 8; k++)
      mask[k] = credits[k] > 0;
    return mask;
  endfunction

  function automatic logic [7:0] below_limit(int outstanding [8]);
    logic [7:0] mask;
    for (int k = 0; k < 8; k++)
      mask[k] = outstanding[k] < FAB_VC_LIMIT;
    return mask;
  endfunction

  function automatic bit fab_exp_pending();
    for (int k = 0; k < 8; k++)
      if (fab_exp[k].size() != 0)
        return 1;
    return 0;
  endfunction

  function automatic bit eg_exp_pending();
    for (int k = 0; k < 8; k++)
      if (eg_exp[k].size() != 0)
        return 1;
    return 0;
  endfunction

endmodule


module lanai_slr_tb;
  import lanai_tb_pkg::*;

  // Clocks
  logic clk_core;
  logic clk_ring;
  real  period_ns;
  real  high_ns;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // The ring clock is asynchronous, so it starts at an odd offset from core.
  initial begin
    clk_ring = 1'b0;
    #1.237;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // Design
  logic          rst_core_n;
  logic          rst_half_n;
  logic          rst_quarter_n;
  logic          rst_ring_n;
  wire           quarter_phase;
  logic          ring_in_valid;
  logic [15:0]   ring_in_data;
  wire           ring_out_valid;
  wire  [15:0]   ring_out_data;
  wire  [15:0]   phy_rx_valid;
  wire  [2047:0] phy_rx_data;
  wire  [15:0]   phy_rx_head;
  wire  [15:0]   phy_rx_tail;
  wire  [7:0]    phy_rx_ready;
  wire  [15:0]   phy_rx_credit_valid;
  wire  [47:0]   phy_rx_credit_vc;
  wire  [7:0]    phy_rx_ack_valid;
  wire  [7:0]    phy_rx_ack_nack;
  wire  [95:0]   phy_rx_ack_seq;
  wire  [15:0]   phy_tx_valid;
  wire  [2047:0] phy_tx_data;
  wire  [15:0]   phy_tx_head;
  wire  [15:0]   phy_tx_tail;
  wire  [7:0]    phy_tx_ready;
  wire  [15:0]   phy_tx_credit_valid;
  wire  [47:0]   phy_tx_credit_vc;
  wire  [7:0]    phy_tx_ack_valid;
  wire  [7:0]    phy_tx_ack_nack;
  wire  [95:0]   phy_tx_ack_seq;
  wire  [15:0]   fab_out_valid;
  wire  [2047:0] fab_out_data;
  wire  [15:0]   fab_out_head;
  wire  [15:0]   fab_out_tail;
  wire  [15:0]   fab_out_poison;
  wire  [47:0]   fab_out_vc;
  wire  [15:0]   fab_in_valid;
  wire  [2047:0] fab_in_data;
  wire  [15:0]   fab_in_head;
  wire  [15:0]   fab_in_tail;
  wire  [15:0]   fab_in_poison;
  wire  [47:0]   fab_in_vc;
  wire  [7:0]    fab_in_ready;
  wire  [15:0]   fab_in_credit_valid;
  wire  [47:0]   fab_in_credit_vc;
  wire  [7:0]    arb_req_valid;
  wire  [23:0]   arb_req_vc;
  wire  [31:0]   arb_req_count;
  wire  [7:0]    arb_ready;
  wire  [7:0]    arb_grant_valid;
  wire  [23:0]   arb_grant_vc;
  wire  [31:0]   arb_grant_count;
  logic          test_mode;
  logic          scan_en;
  logic [31:0]   scan_in;
  wire  [31:0]   scan_out;

  lanai_slr dut (
    .clk_core            (clk_core),
    .clk_ring            (clk_ring),
    .rst_core_n          (rst_core_n),
    .rst_half_n          (rst_half_n),
    .rst_quarter_n       (rst_quarter_n),
    .rst_ring_n          (rst_ring_n),
    .quarter_phase       (quarter_phase),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .phy_rx_valid        (phy_rx_valid),
    .phy_rx_data         (phy_rx_data),
    .phy_rx_head         (phy_rx_head),
    .phy_rx_tail         (phy_rx_tail),
    .phy_rx_ready        (phy_rx_ready),
    .phy_rx_credit_valid (phy_rx_credit_valid),
    .phy_rx_credit_vc    (phy_rx_credit_vc),
    .phy_rx_ack_valid    (phy_rx_ack_valid),
    .phy_rx_ack_nack     (phy_rx_ack_nack),
    .phy_rx_ack_seq      (phy_rx_ack_seq),
    .phy_tx_valid        (phy_tx_valid),
    .phy_tx_data         (phy_tx_data),
    .phy_tx_head         (phy_tx_head),
    .phy_tx_tail         (phy_tx_tail),
    .phy_tx_ready        (phy_tx_ready),
    .phy_tx_credit_valid (phy_tx_credit_valid),
    .phy_tx_credit_vc    (phy_tx_credit_vc),
    .phy_tx_ack_valid    (phy_tx_ack_valid),
    .phy_tx_ack_nack     (phy_tx_ack_nack),
    .phy_tx_ack_seq      (phy_tx_ack_seq),
    .fab_out_valid       (fab_out_valid),
    .fab_out_data        (fab_out_data),
    .fab_out_head        (fab_out_head),
    .fab_out_tail        (fab_out_tail),
    .fab_out_poison      (fab_out_poison),
    .fab_out_vc          (fab_out_vc),
    .fab_in_valid        (fab_in_valid),
    .fab_in_data         (fab_in_data),
    .fab_in_head         (fab_in_head),
    .fab_in_tail         (fab_in_tail),
    .fab_in_poison       (fab_in_poison),
    .fab_in_vc           (fab_in_vc),
    .fab_in_ready        (fab_in_ready),
    .fab_in_credit_valid (fab_in_credit_valid),
    .fab_in_credit_vc    (fab_in_credit_vc),
    .arb_req_valid       (arb_req_valid),
    .arb_req_vc          (arb_req_vc),
    .arb_req_count       (arb_req_count),
    .arb_ready           (arb_ready),
    .arb_grant_valid     (arb_grant_valid),
    .arb_grant_vc        (arb_grant_vc),
    .arb_grant_count     (arb_grant_count),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Port models
  logic [31:0]  cycle;
  link_ctrl_t   ctrl [8];
  link_status_t stat [8];

  for (genvar k = 0; k < 8; k++) begin : g_port
    lanai_link_model link (
      .clk                 (clk_core),
      .port                (3'(k)),
      .cycle               (cycle),
      .rst_core_pin        (rst_core_n),
      .rst_half_pin        (rst_half_n),
      .rst_quarter_pin     (rst_quarter_n),
      .quarter_phase       (quarter_phase),
      .test_mode           (test_mode),
      .ctrl                (ctrl[k]),
      .stat                (stat[k]),
      .phy_rx_valid        (phy_rx_valid[2*k +: 2]),
      .phy_rx_data         (phy_rx_data[256*k +: 256]),
      .phy_rx_head         (phy_rx_head[2*k +: 2]),
      .phy_rx_tail         (phy_rx_tail[2*k +: 2]),
      .phy_rx_ready        (phy_rx_ready[k]),
      .phy_rx_credit_valid (phy_rx_credit_valid[2*k +: 2]),
      .phy_rx_credit_vc    (phy_rx_credit_vc[6*k +: 6]),
      .phy_rx_ack_valid    (phy_rx_ack_valid[k]),
      .phy_rx_ack_nack     (phy_rx_ack_nack[k]),
      .phy_rx_ack_seq      (phy_rx_ack_seq[12*k +: 12]),
      .phy_tx_valid        (phy_tx_valid[2*k +: 2]),
      .phy_tx_data         (phy_tx_data[256*k +: 256]),
      .phy_tx_head         (phy_tx_head[2*k +: 2]),
      .phy_tx_tail         (phy_tx_tail[2*k +: 2]),
      .phy_tx_ready        (phy_tx_ready[k]),
      .phy_tx_credit_valid (phy_tx_credit_valid[2*k +: 2]),
      .phy_tx_credit_vc    (phy_tx_credit_vc[6*k +: 6]),
      .phy_tx_ack_valid    (phy_tx_ack_valid[k]),
      .phy_tx_ack_nack     (phy_tx_ack_nack[k]),
      .phy_tx_ack_seq      (phy_tx_ack_seq[12*k +: 12]),
      .fab_out_valid       (fab_out_valid[2*k +: 2]),
      .fab_out_data        (fab_out_data[256*k +: 256]),
      .fab_out_head        (fab_out_head[2*k +: 2]),
      .fab_out_tail        (fab_out_tail[2*k +: 2]),
      .fab_out_poison      (fab_out_poison[2*k +: 2]),
      .fab_out_vc          (fab_out_vc[6*k +: 6]),
      .fab_in_valid        (fab_in_valid[2*k +: 2]),
      .fab_in_data         (fab_in_data[256*k +: 256]),
      .fab_in_head         (fab_in_head[2*k +: 2]),
      .fab_in_tail         (fab_in_tail[2*k +: 2]),
      .fab_in_poison       (fab_in_poison[2*k +: 2]),
      .fab_in_vc           (fab_in_vc[6*k +: 6]),
      .fab_in_ready        (fab_in_ready[k]),
      .fab_in_credit_valid (fab_in_credit_valid[2*k +: 2]),
      .fab_in_credit_vc    (fab_in_credit_vc[6*k +: 6]),
      .arb_req_valid       (arb_req_valid[k]),
      .arb_req_vc          (arb_req_vc[3*k +: 3]),
      .arb_req_count       (arb_req_count[4*k +: 4]),
      .arb_ready           (arb_ready[k]),
      .arb_grant_valid     (arb_grant_valid[k]),
      .arb_grant_vc        (arb_grant_vc[3*k +: 3]),
      .arb_grant_count     (arb_grant_count[4*k +: 4])
    );
  end

  string run_name;
  bit    keep_going;
  int    errors;
  int    max_cycles;

  task automatic fail(input string msg);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", run_name, cycle, msg);
    if (!keep_going || errors > 20)
      $finish;
  endtask

  // Cycle count and divider phase
  logic core_d1;
  int   release_cycle;
  int   first_quarter;

  initial begin
    cycle = 32'd0;
    core_d1 = 1'b0;
    release_cycle = -1;
    first_quarter = -1;
  end

  always @(posedge clk_core) begin : phase_check
    if (!rst_core_n || test_mode) begin
      release_cycle = -1;
      first_quarter = -1;
    end else if (!core_d1) begin
      release_cycle = cycle;
    end
    if (release_cycle >= 0 && int'(cycle) > release_cycle) begin
      if (first_quarter < 0) begin
        if (quarter_phase) begin
          first_quarter = cycle;
          if (int'(cycle) != release_cycle + 4)
            fail($sformatf("first quarter_phase %0d cycles after the core reset release, expected 4", int'(cycle) - release_cycle));
        end else if (int'(cycle) > release_cycle + 4) begin
          fail("quarter_phase did not rise after the core reset");
          first_quarter = cycle;
        end
      end else if (quarter_phase != ((int'(cycle) - first_quarter) % 4 == 0)) begin
        fail($sformatf("quarter_phase %0d, %0d cycles after the first quarter edge", quarter_phase, int'(cycle) - first_quarter));
      end
    end
    core_d1 <= rst_core_n;
    cycle <= cycle + 32'd1;
    if (int'(cycle) >= max_cycles) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", run_name, cycle);
      $finish;
    end
  end

  // Register ring master
  bit          ring_trace;
  bit          ring_pending;
  bit          ring_done;
  bit          ring_sent;
  bit          ring_abort;
  int          ring_words;
  bit          ring_after_test;
  logic [15:0] ring_word0;
  logic [15:0] ring_word1;

  initial begin
    ring_trace = $test$plusargs("trace_ring");
    ring_pending = 0;
    ring_done = 0;
    ring_sent = 0;
    ring_abort = 0;
    ring_words = 0;
    ring_after_test = 0;
    ring_word0 = '0;
    ring_word1 = '0;
  end

  always @(posedge clk_ring) begin : ring_monitor
    if (ring_trace && (ring_in_valid || ring_out_valid || !rst_ring_n))
      $display("%0d ring in %0d %04h out %0d %04h reset %0d", cycle, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, rst_ring_n);
    // The ring outputs are undefined from test mode until the next ring reset. In the scan
    // netlist a shift in test mode leaves the ring hub's registers with chain data.
    if (test_mode)
      ring_after_test = 1;
    else if (!rst_ring_n)
      ring_after_test = 0;
    if (!rst_ring_n || ring_after_test) begin
      ring_words = 0;
    end else if (ring_out_valid) begin
      if (!ring_pending)
        fail($sformatf("ring answer word %h without a pending access", ring_out_data));
      else if (ring_words == 0) begin
        ring_word0 = ring_out_data;
        ring_words = 1;
      end else begin
        ring_word1 = ring_out_data;
        ring_words = 2;
        ring_done = 1;
        ring_pending = 0;
      end
    end else if (ring_words == 1) begin
      fail("ring answer words not on consecutive ring cycles");
      ring_words = 0;
    end
  end

  // Ring outputs are launched by rising clk_ring edges, so they must hold while clk_ring is low.
  // Test mode puts core on the ring side, and the first reset gives the outputs their start values.
  bit ring_started;

  initial ring_started = 0;

  always @(posedge clk_ring)
    if (!rst_ring_n && !test_mode)
      ring_started <= 1;

  always @(ring_out_valid, ring_out_data) begin
    if (ring_started && !test_mode && clk_ring !== 1'b1)
      fail($sformatf("ring_out_ changed to %0d %04h while clk_ring was low", ring_out_valid, ring_out_data));
  end

  task automatic ring_access(input bit write, input int port, input logic [7:0] addr, input logic [15:0] wdata,
                             output logic [1:0] code, output logic [15:0] rdata, output bit answered);
    int waited;
    @(negedge clk_ring);
    ring_done = 0;
    ring_sent = 0;
    ring_words = 0;
    ring_pending = 1;
    ring_in_valid = 1'b1;
    ring_in_data = {write, 3'(port), 4'd0, addr};
    @(negedge clk_ring);
    ring_in_data = wdata;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    ring_sent = 1;
    waited = 0;
    answered = 0;
    code = 2'd0;
    rdata = 16'd0;
    while (!ring_done && !ring_abort && waited < 400) begin
      @(negedge clk_ring);
      waited++;
    end
    if (ring_done) begin
      answered = 1;
      code = ring_word0[15:14];
      rdata = ring_word1;
      if (ring_word0[7:0] != addr || ring_word0[13:11] != 3'(port))
        fail($sformatf("ring answer echoes port %0d address %02h for an access to port %0d address %02h", ring_word0[13:11], ring_word0[7:0], port, addr));
      if (ring_word0[10:8] != 3'd0)
        fail($sformatf("ring status word %04h has bits 10 to 8 set", ring_word0));
      if ((write || code != 2'd0) && rdata != 16'd0)
        fail($sformatf("ring answer to a %s with status %0d carries data %04h", rw_name(write), code, rdata));
      if (code == 2'd3)
        fail("ring answer with status 3");
    end else if (!ring_abort) begin
      fail($sformatf("ring %s of port %0d address %02h not answered in 400 ring cycles", rw_name(write), port, addr));
      ring_pending = 0;
    end
  endtask

  // An access that must complete with status 0
  task automatic reg_write(input int port, input logic [7:0] addr, input logic [15:0] value);
    logic [1:0]  code;
    logic [15:0] rdata;
    bit          answered;
    ring_access(1'b1, port, addr, value, code, rdata, answered);
    if (answered && code != 2'd0)
      fail($sformatf("ring write of port %0d address %02h: status %0d", port, addr, code));
  endtask

  task automatic reg_read(input int port, input logic [7:0] addr, output logic [15:0] value);
    logic [1:0]  code;
    bit          answered;
    ring_access(1'b0, port, addr, 16'd0, code, value, answered);
    if (answered && code != 2'd0)
      fail($sformatf("ring read of port %0d address %02h: status %0d", port, addr, code));
  endtask

  task automatic reg_expect(input int port, input logic [7:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(port, addr, value);
    if (value != expected)
      fail($sformatf("port %0d %s (%02h) reads %04h, expected %04h", port, what, addr, value, expected));
  endtask

  // First access after a reset: the ring side may still see the reset through its synchronizer
  task automatic reg_read_after_reset(input int port, input logic [7:0] addr, output logic [15:0] value);
    logic [1:0] code;
    bit         answered;
    int         tries;
    tries = 0;
    forever begin
      ring_access(1'b0, port, addr, 16'd0, code, value, answered);
      if (!answered || code == 2'd0)
        break;
      tries++;
      if (code != 2'd1 || tries > 2) begin
        fail($sformatf("ring read of port %0d address %02h after a reset: status %0d", port, addr, code));
        break;
      end
    end
  endtask

  // Registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_REPLAY_TIMEOUT = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_RX_PACKETS = 8'h03;
  localparam logic [7:0] REG_RX_CRC_ERRORS = 8'h04;
  localparam logic [7:0] REG_RX_POISONED = 8'h05;
  localparam logic [7:0] REG_TX_PACKETS = 8'h06;
  localparam logic [7:0] REG_REPLAYS = 8'h07;
  localparam logic [7:0] REG_TIMEOUTS = 8'h08;
  localparam logic [7:0] REG_SCRATCH = 8'h09;
  localparam logic [7:0] REG_BUFFER_FLITS = 8'h0A;

  // Test helpers
  task automatic step(input int n);
    repeat (n) @(posedge clk_core);
    @(negedge clk_core);
  endtask

  function automatic link_ctrl_t ctrl_default();
    link_ctrl_t c;
    c = '0;
    c.rx_vcs = 8'hFF;
    c.rx_len_min = 5'd1;
    c.rx_len_max = 5'd16;
    c.rx_timeout = 16'd1500;
    c.fab_vcs = 8'hFF;
    c.fab_len_min = 5'd1;
    c.fab_len_max = 5'd16;
    c.fab_rate_pct = 8'd100;
    c.arb_on = 1'b1;
    c.arb_rate_pct = 8'd100;
    return c;
  endfunction

  // Defaults again, but for the request counters, which the models compare with their own
  function automatic link_ctrl_t ctrl_fresh(link_ctrl_t old);
    link_ctrl_t c;
    c = ctrl_default();
    c.rx_drop_req = old.rx_drop_req;
    c.rx_dup_req = old.rx_dup_req;
    c.fab_single_req = old.fab_single_req;
    c.nack_req = old.nack_req;
    c.drop_req = old.drop_req;
    c.bad_req = old.bad_req;
    c.stray_req = old.stray_req;
    c.alias_req = old.alias_req;
    c.dump_req = old.dump_req;
    c.burst_req = old.burst_req;
    c.ack_oldest_req = old.ack_oldest_req;
    return c;
  endfunction

  task automatic traffic(input bit rx, input bit fab);
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_on = rx;
      ctrl[k].fab_on = fab;
    end
  endtask

  function automatic bit all_idle();
    for (int k = 0; k < 8; k++)
      if (stat[k].rx_busy != 0 || stat[k].tx_busy != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit tx_idle();
    for (int k = 0; k < 8; k++)
      if (stat[k].tx_busy != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_tx_idle(input int limit, input string what);
    int waited;
    // The models report a new request in their status one edge later
    step(2);
    waited = 0;
    while (!tx_idle() && waited < limit) begin
      step(1);
      waited++;
    end
    if (!tx_idle())
      for (int k = 0; k < 8; k++)
        if (stat[k].tx_busy != 0)
          fail($sformatf("%s: port %0d egress not done after %0d cycles (busy %b, %0d flits unacknowledged)", what, k, limit, stat[k].tx_busy, stat[k].tx_outstanding));
  endtask

  // Stop new traffic and wait until every packet in both directions is delivered and acknowledged
  task automatic drain(input int limit);
    int waited;
    logic [15:0] value;
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_on = 0;
      ctrl[k].fab_on = 0;
      ctrl[k].rx_ignore_acks = 0;
      ctrl[k].tx_hold_acks = 0;
      ctrl[k].tx_drop_acks = 0;
      ctrl[k].tx_stop_vcs = 8'd0;
      ctrl[k].arb_on = 1;
      ctrl[k].arb_rate_pct = 8'd100;
      ctrl[k].fab_rate_pct = 8'd100;
    end
    step(2);
    waited = 0;
    while (!all_idle() && waited < limit) begin
      step(1);
      waited++;
    end
    for (int k = 0; k < 8; k++) begin
      if (stat[k].rx_busy != 0 || stat[k].tx_busy != 0) begin
        ctrl[k].dump_req = ctrl[k].dump_req + 8'd1;
        reg_read(k, REG_STATUS, value);
        $display("port %0d STATUS %04h", k, value);
        fail($sformatf("traffic of port %0d not drained after %0d cycles (ingress busy %b, egress busy %b)", k, limit, stat[k].rx_busy, stat[k].tx_busy));
      end
    end
    step(40);
  endtask

  task automatic align_quarter(input int phase);
    @(posedge clk_core);
    while (!quarter_phase)
      @(posedge clk_core);
    repeat (phase) @(posedge clk_core);
    @(negedge clk_core);
  endtask

  // Reset pulses, held for exactly the given number of core edges
  task automatic pulse_core(input int cycles);
    rst_core_n = 1'b0;
    step(cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_half(input int cycles);
    rst_half_n = 1'b0;
    step(cycles);
    rst_half_n = 1'b1;
  endtask

  task automatic pulse_quarter(input int cycles);
    rst_quarter_n = 1'b0;
    step(cycles);
    rst_quarter_n = 1'b1;
  endtask

  task automatic pulse_ring(input int cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_abort = 1;
    repeat (cycles) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_pending = 0;
    ring_abort = 0;
  endtask

  function automatic real flits_per_cycle(int flits, int cycles);
    return real'(flits) / real'(cycles);
  endfunction

  // Runs
  task automatic test_workload(input bit one_vc);
    int   rx0 [8];
    int   tx0 [8];
    logic [7:0] idle_low [8];
    int   start;
    int   window;
    real  rx_rate, tx_rate, r;
    int   lat;
    for (int k = 0; k < 8; k++) begin
      if (one_vc) begin
        ctrl[k].rx_vcs = 8'(1 << k);
        ctrl[k].fab_vcs = 8'(1 << ((k + 3) % 8));
      end
      ctrl[k].rx_len_min = 5'd1;
      ctrl[k].rx_len_max = 5'd4;
      ctrl[k].rx_gap = 8'd30;
      ctrl[k].rx_vc_walk = 1'b1;
      ctrl[k].fab_rate_pct = 8'd5;
    end
    step(100);
    for (int k = 0; k < 8; k++)
      idle_low[k] = stat[k].balance_low_vcs;

    // Single packets, the first on each VC while that VC is idle: ingress latency without contention
    for (int k = 0; k < 8; k++) begin
      ctrl[k].lat_from = cycle;
      ctrl[k].lat_to = cycle + 400;
    end
    traffic(1, 1);
    step(400);
    for (int k = 0; k < 8; k++) begin
      if (stat[k].lat_cold_vcs != ctrl[k].rx_vcs)
        fail($sformatf("port %0d: latency measured on the first packet of VCs %b only, of %b", k, stat[k].lat_cold_vcs, ctrl[k].rx_vcs));
      ctrl[k].rx_vc_walk = 1'b0;
      ctrl[k].rx_gap = 8'd0;
      ctrl[k].rx_len_max = 5'd16;
      ctrl[k].fab_rate_pct = 8'd100;
    end

    // Sustained traffic in both directions
    step(400);
    window = 1000;
    for (int k = 0; k < 8; k++) begin
      rx0[k] = stat[k].fab_out_flits;
      tx0[k] = stat[k].tx_flits;
    end
    start = cycle;
    step(window);
    rx_rate = 100.0;
    tx_rate = 100.0;
    lat = 0;
    for (int k = 0; k < 8; k++) begin
      r = flits_per_cycle(int'(stat[k].fab_out_flits) - rx0[k], int'(cycle) - start);
      $display("port %0d: ingress %0.4f egress %0.4f flits per cycle, ingress latency %0d, %0d on an idle VC, %0d once its VC has carried a packet",
               k, r, flits_per_cycle(int'(stat[k].tx_flits) - tx0[k], int'(cycle) - start), stat[k].lat_max, stat[k].lat_cold, stat[k].lat_warm);
      if (r < rx_rate)
        rx_rate = r;
      r = flits_per_cycle(int'(stat[k].tx_flits) - tx0[k], int'(cycle) - start);
      if (r < tx_rate)
        tx_rate = r;
      if (int'(stat[k].lat_max) > lat)
        lat = stat[k].lat_max;
    end
    $display("FIGURE ingress_flits_per_cycle %0.6f", rx_rate);
    $display("FIGURE egress_flits_per_cycle %0.6f", tx_rate);
    $display("FIGURE ingress_latency_cycles %0d", lat);
    if (rx_rate < 2.0)
      fail($sformatf("ingress sustains %0.4f flits per cycle, below 2", rx_rate));
    if (tx_rate < 2.0)
      fail($sformatf("egress sustains %0.4f flits per cycle, below 2", tx_rate));
    if (lat == 0)
      fail("no ingress latency was measured");
    if (lat > 8)
      fail($sformatf("ingress latency %0d cycles, above 8", lat));
    for (int k = 0; k < 8; k++)
      if (idle_low[k] != 8'd0)
        fail($sformatf("port %0d held fewer than four fabric credits on idle VCs %b, 100 cycles after reset", k, idle_low[k]));
    drain(1500);
  endtask

  // Ingress at full rate with the VC of every packet drawn at random, so the next packet on the
  // link is often on a VC that has carried nothing for several quarter cycles
  task automatic test_workload_random_vc();
    int  rx0 [8];
    int  start;
    real rate;
    real worst;
    int  worst_port;
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_vc_random = 1'b1;
      ctrl[k].rx_len_min = 5'd1;
      ctrl[k].rx_len_max = 5'd16;
    end
    step(500);
    traffic(1, 0);
    step(400);

    for (int k = 0; k < 8; k++)
      rx0[k] = stat[k].fab_out_flits;
    start = cycle;
    step(1500);
    worst = 100.0;
    worst_port = -1;
    for (int k = 0; k < 8; k++) begin
      rate = flits_per_cycle(int'(stat[k].fab_out_flits) - rx0[k], int'(cycle) - start);
      $display("port %0d: ingress %0.4f flits per cycle with random VCs", k, rate);
      if (rate < worst) begin
        worst = rate;
        worst_port = k;
      end
    end
    $display("FIGURE ingress_random_vc_flits_per_cycle %0.6f", worst);
    if (worst_port < 0)
      fail("no ingress rate was measured");
    else if (worst < 2.0)
      fail($sformatf("ingress with random VCs sustains %0.4f flits per cycle on port %0d, below 2", worst, worst_port));
    drain(1500);
  endtask

  // Ingress rate in windows after a quarter reset in full-rate traffic. This is a measurement
  // without a limit, so it is kept out of BENCH_TESTS and the design files.
  task automatic test_rate_after_reset();
    int  window;
    int  length;
    int  rx0 [8];
    int  flits [8];
    int  from;
    real rate;
    real worst;
    int  worst_port;
    string counts;
    if (!$value$plusargs("rate_window=%d", window))
      window = 500;
    if (!$value$plusargs("rate_cycles=%d", length))
      length = 3000;
    for (int k = 0; k < 8; k++) begin
      if ($test$plusargs("rate_one_vc"))
        ctrl[k].rx_vcs = 8'(1 << k);
      else
        ctrl[k].rx_vc_random = 1'b1;
      ctrl[k].rx_len_min = 5'd1;
      ctrl[k].rx_len_max = 5'd16;
    end
    traffic(1, 0);
    step(200);
    align_quarter(0);
    pulse_quarter(4);
    $display("rst_quarter_n released at cycle %0d", cycle);

    for (int k = 0; k < 8; k++)
      rx0[k] = stat[k].fab_out_flits;
    for (from = 0; from < length; from += window) begin
      step(window);
      worst = 100.0;
      worst_port = -1;
      counts = "";
      for (int k = 0; k < 8; k++) begin
        flits[k] = int'(stat[k].fab_out_flits) - rx0[k];
        rx0[k] = stat[k].fab_out_flits;
        rate = flits_per_cycle(flits[k], window);
        if (rate < worst) begin
          worst = rate;
          worst_port = k;
        end
        counts = {counts, $sformatf(" %0d", flits[k])};
      end
      $display("window %0d to %0d after release: worst ingress %0.4f flits per cycle on port %0d, flits of ports 0 to 7%s",
               from, from + window, worst, worst_port, counts);
    end
    drain(1500);
  endtask

  task automatic test_crc_late();
    int crc0 [8];
    int waited;
    int pending;
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_len_min = 5'd1;
      ctrl[k].rx_len_max = 5'd5;
      ctrl[k].rx_bad_pct = 8'd12;
      ctrl[k].rx_drop_pct = 8'd3;
      ctrl[k].rx_single_pct = 8'd25;
      ctrl[k].fab_rate_pct = 8'd30;
    end
    traffic(1, 1);
    step(1500);
    drain(1500);
    for (int k = 0; k < 8; k++) begin
      if (stat[k].rx_crc_errors == 0)
        fail($sformatf("port %0d received no packet with a bad CRC", k));
      if (stat[k].late_lanes != 3'b111)
        fail($sformatf("port %0d: a bad tail followed at once by the next head seen only as %b (lane 0 then lane 1, lane 1 then lane 0, lane 0 then lane 0 a cycle later)",
                       k, stat[k].late_lanes));
    end

    // A bad one-flit packet in lane 0 and a replayed duplicate head in lane 1 of the same cycle.
    // The duplicate is taken before the bad packet's CRC is checked, and must not acknowledge it.
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_bad_pct = 8'd0;
      ctrl[k].rx_drop_pct = 8'd0;
      ctrl[k].rx_single_pct = 8'd0;
      ctrl[k].rx_len_max = 5'd3;
      crc0[k] = stat[k].rx_crc_errors;
    end
    traffic(1, 0);
    step(60);
    for (int k = 0; k < 8; k++)
      ctrl[k].rx_dup_req = ctrl[k].rx_dup_req + 8'd1;
    waited = 0;
    pending = 8;
    while (pending > 0 && waited < 300) begin
      step(1);
      waited++;
      pending = 0;
      for (int k = 0; k < 8; k++)
        if (stat[k].rx_dup_done == 0)
          pending++;
    end
    step(40);
    drain(1500);
    for (int k = 0; k < 8; k++) begin
      if (stat[k].rx_dup_done != 1)
        fail($sformatf("port %0d: the link partner sent %0d bad packets with a duplicate head beside them, expected 1", k, stat[k].rx_dup_done));
      if (int'(stat[k].rx_crc_errors) != crc0[k] + 1)
        fail($sformatf("port %0d: %0d CRC errors beside the duplicate, expected 1", k, int'(stat[k].rx_crc_errors) - crc0[k]));
    end

    // Lost packets whose successor's head comes in lane 1, beside the tail of the packet before
    // or beside a whole one-flit packet
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_drop_pct = 8'd5;
      ctrl[k].rx_drop_lane1 = 1'b1;
    end
    traffic(1, 0);
    step(500);
    drain(1500);
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_drop_pct = 8'd0;
      ctrl[k].rx_drop_lane1 = 1'b0;
      if (stat[k].rx_lane1_lost == 0)
        fail($sformatf("port %0d: no lost packet was followed by a head in lane 1", k));
    end
  endtask

  // Requested fabric packets of one length on a port, made as its queue empties
  task automatic fab_packets(input int port, input int len, input int count);
    ctrl[port].fab_len_min = 5'(len);
    ctrl[port].fab_len_max = 5'(len);
    ctrl[port].fab_single_req = ctrl[port].fab_single_req + 16'(count);
  endtask

  // Until every requested fabric packet has been made
  task automatic wait_fab_made(input int limit);
    int waited;
    int pending;
    step(2);
    waited = 0;
    pending = 8;
    while (pending > 0 && waited < limit) begin
      pending = 0;
      for (int k = 0; k < 8; k++)
        if (stat[k].tx_busy[5])
          pending++;
      step(1);
      waited++;
    end
  endtask

  task automatic test_replay_window();
    int outstanding;
    int waited;
    int replayed0 [8];
    int starts0 [8];
    int new0 [8];
    int full_flits [8];
    int full_pkts [8];
    int most [8];
    int pkts;
    int start;
    int stable;
    logic [15:0] value;
    logic [15:0] timeouts0;

    // The timer would replay while acks are held, so it is stopped.
    for (int k = 0; k < 8; k++)
      reg_write(k, REG_REPLAY_TIMEOUT, 16'd0);

    // One VC, so the port sends packets in fabric order. A three-flit packet puts the oldest
    // unacknowledged flit (number 3) in the second half of pair 1, so the window ends at flit
    // 1025 and a head may start at flit 1010 at the latest. Even ports send one packet of 15 flits
    // and then 63 of 16, which ends exactly at flit 1025. Odd ports send the 63 packets of 16
    // flits first, and the one of 15 then waits at flit 1011 with 1008 flits outstanding.
    for (int k = 0; k < 8; k++) begin
      ctrl[k].fab_vcs = 8'(1 << k);
      fab_packets(k, 3, 1);
    end
    wait_tx_idle(300, "first packet");
    for (int k = 0; k < 8; k++) begin
      ctrl[k].tx_hold_acks = 1;
      full_flits[k] = (k % 2 == 0) ? 1023 : 1008;
      full_pkts[k] = (k % 2 == 0) ? 64 : 63;
      fab_packets(k, (k % 2 == 0) ? 15 : 16, (k % 2 == 0) ? 1 : 63);
    end
    wait_fab_made(900);
    for (int k = 0; k < 8; k++)
      fab_packets(k, (k % 2 == 0) ? 16 : 15, (k % 2 == 0) ? 63 : 1);
    wait_fab_made(900);

    // More packets wait, and no further head may leave
    for (int k = 0; k < 8; k++) begin
      ctrl[k].fab_len_min = 5'd16;
      ctrl[k].fab_len_max = 5'd16;
      ctrl[k].fab_on = 1;
    end
    waited = 0;
    while (waited < 900) begin
      outstanding = 0;
      for (int k = 0; k < 8; k++)
        if (int'(stat[k].tx_outstanding) >= full_flits[k])
          outstanding++;
      if (outstanding == 8)
        break;
      step(1);
      waited++;
    end
    for (int k = 0; k < 8; k++)
      new0[k] = stat[k].tx_new_pkts;
    step(60);
    for (int k = 0; k < 8; k++) begin
      if (int'(stat[k].tx_outstanding) != full_flits[k])
        fail($sformatf("port %0d holds %0d unacknowledged flits, expected %0d from flit 3 with the head rule", k, stat[k].tx_outstanding, full_flits[k]));
      if (int'(stat[k].tx_outstanding_pkts) != full_pkts[k] || stat[k].tx_new_pkts != new0[k])
        fail($sformatf("port %0d holds %0d packets and sent %0d more with the window full, expected %0d and none", k,
                       stat[k].tx_outstanding_pkts, int'(stat[k].tx_new_pkts) - new0[k], full_pkts[k]));
    end
    reg_read(0, REG_STATUS, value);
    if (!value[1])
      fail($sformatf("port 0 STATUS %04h does not show the window full", value));
    if (value[0])
      fail($sformatf("port 0 STATUS %04h shows a replay running before the nack", value));

    // Nack the oldest packet, whose head is flit 3, and check the replay flit by flit
    for (int k = 0; k < 8; k++) begin
      replayed0[k] = stat[k].tx_replay_pkts;
      starts0[k] = stat[k].tx_replay_starts;
      ctrl[k].fab_on = 0;
      ctrl[k].nack_req = ctrl[k].nack_req + 8'd1;
    end
    start = cycle;
    step(2);
    for (int k = 0; k < 8; k++)
      ctrl[k].tx_hold_acks = 0;
    reg_read(0, REG_STATUS, value);
    if (!value[0])
      fail($sformatf("port 0 STATUS %04h does not show the replay of 1023 flits running", value));
    waited = 0;
    while (waited < 1600) begin
      pkts = 0;
      for (int k = 0; k < 8; k++)
        if (int'(stat[k].tx_replay_pkts) - replayed0[k] >= full_pkts[k])
          pkts++;
      if (pkts == 8)
        break;
      step(1);
      waited++;
    end
    // 1,023 flits at two per cycle, with room for the drain and the first SRAM reads
    if (int'(cycle) - start > 600)
      fail($sformatf("the replay of 1023 flits took %0d cycles (%0.2f flits per cycle)", int'(cycle) - start, 1023.0 / real'(int'(cycle) - start)));
    for (int k = 0; k < 8; k++) begin
      if (int'(stat[k].tx_replay_pkts) - replayed0[k] != full_pkts[k])
        fail($sformatf("port %0d replayed %0d packets, expected the %0d outstanding", k, int'(stat[k].tx_replay_pkts) - replayed0[k], full_pkts[k]));
      if (int'(stat[k].tx_replay_starts) - starts0[k] != 1)
        fail($sformatf("port %0d started %0d replays, expected 1", k, int'(stat[k].tx_replay_starts) - starts0[k]));
    end
    wait_tx_idle(600, "after the window replay");

    // The oldest packet is lost and its nack too, while 16-flit packets fill the window. Only
    // the timer recovers, and it must find no packet open at the window's end.
    for (int k = 0; k < 8; k++)
      reg_write(k, REG_REPLAY_TIMEOUT, 16'd48);
    reg_read(0, REG_TIMEOUTS, timeouts0);
    for (int k = 0; k < 8; k++) begin
      starts0[k] = stat[k].tx_replay_starts;
      most[k] = 0;
      ctrl[k].drop_nack = 1;
      ctrl[k].bad_req = ctrl[k].bad_req + 8'd1;
      ctrl[k].fab_len_min = 5'd16;
      ctrl[k].fab_len_max = 5'd16;
      ctrl[k].fab_on = 1;
    end
    waited = 0;
    pkts = 0;
    while (waited < 1500 && pkts < 8) begin
      step(1);
      waited++;
      pkts = 0;
      for (int k = 0; k < 8; k++) begin
        if (stat[k].tx_replay_starts != starts0[k])
          pkts++;
        else if (int'(stat[k].tx_outstanding) > most[k])
          most[k] = stat[k].tx_outstanding;
      end
    end
    for (int k = 0; k < 8; k++) begin
      ctrl[k].fab_on = 0;
      ctrl[k].drop_nack = 0;
      if (stat[k].tx_replay_starts == starts0[k])
        fail($sformatf("port %0d did not replay a lost packet with the window full", k));
      if (most[k] < 1008)
        fail($sformatf("port %0d held at most %0d unacknowledged flits before the timer replay, expected the window full", k, most[k]));
    end
    wait_tx_idle(1500, "lost packet with the window full");
    reg_expect(0, REG_TIMEOUTS, timeouts0 + 16'd1, "TIMEOUTS after a lost packet with the window full");
    for (int k = 0; k < 8; k++)
      reg_write(k, REG_REPLAY_TIMEOUT, 16'd0);

    // The window fills again with packets of any length on every VC, so a packet usually spans
    // its end. Each flit is held to the window as it leaves.
    for (int k = 0; k < 8; k++) begin
      ctrl[k].fab_vcs = 8'hFF;
      ctrl[k].fab_len_min = 5'd1;
      ctrl[k].fab_len_max = 5'd16;
      ctrl[k].tx_hold_acks = 1;
    end
    waited = 0;
    stable = 0;
    while (waited < 1200 && stable < 40) begin
      outstanding = 0;
      for (int k = 0; k < 8; k++)
        outstanding += stat[k].tx_outstanding;
      step(1);
      waited++;
      for (int k = 0; k < 8; k++)
        outstanding -= stat[k].tx_outstanding;
      stable = (outstanding == 0) ? stable + 1 : 0;
    end
    for (int k = 0; k < 8; k++)
      $display("port %0d stopped with %0d flits unacknowledged", k, stat[k].tx_outstanding);
    drain(1500);

    // One-flit packets with acks held fill the sequence table of 128 packets first
    for (int k = 0; k < 8; k++) begin
      ctrl[k].fab_len_max = 5'd1;
      ctrl[k].tx_hold_acks = 1;
      ctrl[k].fab_on = 1;
    end
    waited = 0;
    while (waited < 600 && stat[0].tx_outstanding_pkts < 128) begin
      step(1);
      waited++;
    end
    step(40);
    if (stat[0].tx_outstanding_pkts != 128)
      fail($sformatf("port 0 stopped with %0d packets unacknowledged, expected a full table of 128", stat[0].tx_outstanding_pkts));
    reg_read(0, REG_STATUS, value);
    if (!value[2])
      fail($sformatf("port 0 STATUS %04h does not show the sequence table full", value));
    drain(1500);

    // A head in lane 1 just past the last legal head. After a core reset a three-flit packet is
    // acknowledged, so the window again ends at flit 1025. The packets then fill flits 3 to 1011
    // while streaming, and the next head (flit 1012, in lane 1 beside the tail at 1011) must wait.
    for (int k = 0; k < 8; k++)
      ctrl[k].fab_on = 0;
    pulse_core(4);
    step(80);
    for (int k = 0; k < 8; k++) begin
      reg_write(k, REG_REPLAY_TIMEOUT, 16'd0);
      ctrl[k].fab_vcs = 8'(1 << k);
      fab_packets(k, 3, 1);
    end
    wait_tx_idle(300, "first packet before the lane 1 head");
    for (int k = 0; k < 8; k++) begin
      ctrl[k].tx_hold_acks = 1;
      fab_packets(k, (k % 2 == 0) ? 1 : 2, 1);
    end
    wait_fab_made(100);
    for (int k = 0; k < 8; k++)
      fab_packets(k, 16, 62);
    wait_fab_made(900);
    for (int k = 0; k < 8; k++)
      fab_packets(k, (k % 2 == 0) ? 16 : 15, 1);
    wait_fab_made(100);
    for (int k = 0; k < 8; k++) begin
      ctrl[k].fab_len_min = 5'd16;
      ctrl[k].fab_len_max = 5'd16;
      ctrl[k].fab_on = 1;
    end
    step(120);
    for (int k = 0; k < 8; k++)
      if (int'(stat[k].tx_outstanding) != 1009 || stat[k].tx_outstanding_pkts != 64)
        fail($sformatf("port %0d holds %0d unacknowledged flits in %0d packets, expected flits 3 to 1011 in 64", k,
                       stat[k].tx_outstanding, stat[k].tx_outstanding_pkts));
    for (int k = 0; k < 8; k++) begin
      ctrl[k].fab_on = 0;
      ctrl[k].nack_req = ctrl[k].nack_req + 8'd1;
    end
    step(2);
    for (int k = 0; k < 8; k++)
      ctrl[k].tx_hold_acks = 0;
    drain(1500);
  endtask

  // Acks held while packets of 8 to 16 flits on every VC fill the window, until no flit has left
  // for 40 cycles
  task automatic fill_window(input string what, output int full_pkts [8]);
    logic [15:0] value;
    int waited;
    int stable;
    int moved;
    for (int k = 0; k < 8; k++) begin
      ctrl[k].fab_vcs = 8'hFF;
      ctrl[k].fab_len_min = 5'd8;
      ctrl[k].fab_len_max = 5'd16;
      ctrl[k].tx_hold_acks = 1;
    end
    traffic(0, 1);
    waited = 0;
    stable = 0;
    while (waited < 1500 && stable < 40) begin
      moved = 0;
      for (int k = 0; k < 8; k++)
        moved -= stat[k].tx_flits;
      step(1);
      waited++;
      for (int k = 0; k < 8; k++)
        moved += stat[k].tx_flits;
      stable = (moved == 0) ? stable + 1 : 0;
    end
    for (int k = 0; k < 8; k++) begin
      full_pkts[k] = stat[k].tx_outstanding_pkts;
      if (stat[k].tx_outstanding < 1000 || stat[k].fab_held == 0)
        fail($sformatf("testbench: %s: port %0d stopped with %0d flits unacknowledged and %0d fabric flits waiting, expected the window full",
                       what, k, stat[k].tx_outstanding, stat[k].fab_held));
    end
    reg_read(0, REG_STATUS, value);
    if (!value[1])
      fail($sformatf("%s: port 0 STATUS %04h does not show the window full", what, value));
  endtask

  // Until every port has sent a new flit, or the limit has passed; the cycles taken, -1 for none
  task automatic wait_new_flit(input int limit, output int taken [8]);
    logic [10:0] fnum0 [8];
    int waited;
    int pending;
    for (int k = 0; k < 8; k++) begin
      fnum0[k] = stat[k].fnum_next;
      taken[k] = -1;
    end
    waited = 0;
    pending = 8;
    while (pending > 0 && waited < limit) begin
      step(1);
      waited++;
      pending = 0;
      for (int k = 0; k < 8; k++) begin
        if (taken[k] < 0 && stat[k].fnum_next != fnum0[k])
          taken[k] = waited;
        if (taken[k] < 0)
          pending++;
      end
    end
  endtask

  // The window full, then one ack, a replay during which every packet is acked as it is checked,
  // or a replay whose first ack releases every packet. New packets must follow at once.
  task automatic test_replay_release_all();
    int full [8];
    int taken [8];
    int replayed0 [8];
    int starts0 [8];
    int done_at [8];
    int waited;
    int pending;
    for (int k = 0; k < 8; k++)
      reg_write(k, REG_REPLAY_TIMEOUT, 16'd0);

    // One ack of the last packet sent
    fill_window("one ack", full);
    for (int k = 0; k < 8; k++)
      ctrl[k].tx_hold_acks = 0;
    wait_new_flit(40, taken);
    $display("first new flit %0d %0d %0d %0d %0d %0d %0d %0d cycles after the ack was released", taken[0], taken[1], taken[2], taken[3],
             taken[4], taken[5], taken[6], taken[7]);
    for (int k = 0; k < 8; k++)
      if (taken[k] < 0)
        fail($sformatf("port %0d sent no new flit in 40 cycles after one ack released all %0d outstanding packets", k, full[k]));
    step(200);
    traffic(0, 0);
    wait_tx_idle(600, "after one ack released the window");

    // A nack of the oldest packet replays the whole window, and the link partner acks every
    // packet as it checks it
    fill_window("replay", full);
    for (int k = 0; k < 8; k++) begin
      replayed0[k] = stat[k].tx_replay_pkts;
      done_at[k] = -1;
      ctrl[k].nack_req = ctrl[k].nack_req + 8'd1;
    end
    step(2);
    for (int k = 0; k < 8; k++)
      ctrl[k].tx_hold_acks = 0;
    waited = 0;
    pending = 8;
    while (pending > 0 && waited < 1200) begin
      step(1);
      waited++;
      pending = 0;
      for (int k = 0; k < 8; k++) begin
        if (done_at[k] < 0 && int'(stat[k].tx_replay_pkts) - replayed0[k] >= full[k])
          done_at[k] = waited;
        if (done_at[k] < 0)
          pending++;
      end
    end
    for (int k = 0; k < 8; k++)
      if (done_at[k] < 0)
        fail($sformatf("port %0d replayed %0d of its %0d outstanding packets in 1200 cycles", k, int'(stat[k].tx_replay_pkts) - replayed0[k], full[k]));
    wait_new_flit(40, taken);
    $display("replay done %0d %0d %0d %0d %0d %0d %0d %0d cycles after the nack, first new flit %0d %0d %0d %0d %0d %0d %0d %0d cycles later",
             done_at[0], done_at[1], done_at[2], done_at[3], done_at[4], done_at[5], done_at[6], done_at[7],
             taken[0], taken[1], taken[2], taken[3], taken[4], taken[5], taken[6], taken[7]);
    for (int k = 0; k < 8; k++)
      if (taken[k] < 0)
        fail($sformatf("port %0d sent no new flit in 40 cycles after its replay of %0d packets, all acknowledged", k, full[k]));
    step(200);
    traffic(0, 0);
    wait_tx_idle(600, "after a replay of the whole window");

    // The timer replays the whole window while the acks are held. The link partner holds every
    // packet, so it acks each copy again with the last packet that it has, and its first ack
    // releases every packet while the replay still runs.
    fill_window("timer replay", full);
    for (int k = 0; k < 8; k++) begin
      starts0[k] = stat[k].tx_replay_starts;
      done_at[k] = -1;
    end
    fork
      for (int k = 0; k < 8; k++)
        reg_write(k, REG_REPLAY_TIMEOUT, 16'd1);
      begin
        waited = 0;
        pending = 8;
        while (pending > 0 && waited < 2000) begin
          step(1);
          waited++;
          pending = 0;
          for (int k = 0; k < 8; k++) begin
            if (done_at[k] < 0 && stat[k].tx_replay_starts != starts0[k]) begin
              done_at[k] = waited;
              ctrl[k].tx_hold_acks = 0;
            end
            if (done_at[k] < 0)
              pending++;
          end
        end
      end
    join
    for (int k = 0; k < 8; k++)
      if (done_at[k] < 0)
        fail($sformatf("port %0d did not replay with the timer at 16 cycles and every ack held", k));
    wait_new_flit(1200, taken);
    for (int k = 0; k < 8; k++)
      if (taken[k] < 0)
        fail($sformatf("port %0d sent no new flit in 1200 cycles after a timer replay of %0d packets, all acknowledged as it began", k, full[k]));
    step(100);
    traffic(0, 0);
    wait_tx_idle(600, "after a timer replay of the whole window");
  endtask

  // The adapter owns one transmit buffer slot of a VC. The replay of a pair whose flits are both
  // of that VC must send one flit on the credit and the other once the credit returns, and a
  // pair of two VCs must not wait for the credit of its second flit to send its first.
  task automatic test_replay_one_credit();
    int new0 [8];
    int flits0 [8];
    int replayed0 [8];
    int first [8];
    int second [8];
    int waited;
    int pending;
    logic [15:0] value;

    // One credit of VC 2, returned 3 cycles after each flit of VC 2 leaves. The adapter gives
    // its credits afresh when phy_tx_ready rises after the core reset.
    for (int k = 0; k < 8; k++) begin
      ctrl[k].tx_slots[2] = 5'd1;
      ctrl[k].tx_return_delay = 4'd3;
      ctrl[k].fab_vcs = 8'h04;
    end
    pulse_core(4);
    step(30);
    for (int k = 0; k < 8; k++) begin
      reg_write(k, REG_REPLAY_TIMEOUT, 16'd0);
      new0[k] = stat[k].tx_new_pkts;
      ctrl[k].tx_hold_acks = 1;
      fab_packets(k, 2, 1);
    end
    wait_fab_made(100);
    waited = 0;
    pending = 8;
    while (pending > 0 && waited < 200) begin
      step(1);
      waited++;
      pending = 0;
      for (int k = 0; k < 8; k++)
        if (stat[k].tx_new_pkts == new0[k])
          pending++;
    end
    for (int k = 0; k < 8; k++)
      if (stat[k].tx_new_pkts == new0[k] || stat[k].fnum_next != 11'd2)
        fail($sformatf("testbench: port %0d sent %0d packets and %0d flits, expected one packet of two flits in pair 0", k,
                       int'(stat[k].tx_new_pkts) - new0[k], stat[k].fnum_next));

    for (int k = 0; k < 8; k++) begin
      flits0[k] = stat[k].tx_flits;
      replayed0[k] = stat[k].tx_replay_pkts;
      first[k] = -1;
      second[k] = -1;
      ctrl[k].nack_req = ctrl[k].nack_req + 8'd1;
    end
    step(2);
    for (int k = 0; k < 8; k++)
      ctrl[k].tx_hold_acks = 0;
    waited = 0;
    pending = 8;
    while (pending > 0 && waited < 400) begin
      step(1);
      waited++;
      pending = 0;
      for (int k = 0; k < 8; k++) begin
        if (first[k] < 0 && int'(stat[k].tx_flits) > flits0[k])
          first[k] = waited;
        if (second[k] < 0 && int'(stat[k].tx_flits) > flits0[k] + 1)
          second[k] = waited;
        if (second[k] < 0)
          pending++;
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (first[k] < 0 || first[k] > 100)
        fail($sformatf("port %0d resent no flit of its nacked packet in %0d cycles, with one transmit credit of VC 2", k, (first[k] < 0) ? 400 : first[k]));
      else if (second[k] < 0 || second[k] > first[k] + 100)
        fail($sformatf("port %0d resent flit 0 of its nacked packet %0d cycles after the nack and flit 1 not within 100 cycles after it", k, first[k]));
    end
    reg_read(0, REG_STATUS, value);
    if (value[0])
      fail($sformatf("port 0 STATUS %04h still shows a replay running after the nacked packet was resent", value));
    wait_tx_idle(300, "one transmit credit of VC 2");
    for (int k = 0; k < 8; k++)
      if (int'(stat[k].tx_replay_pkts) - replayed0[k] != 1)
        fail($sformatf("port %0d resent %0d packets, expected the one nacked", k, int'(stat[k].tx_replay_pkts) - replayed0[k]));

    // A on VC 0 and B on VC 1 form one pair. B spends VC 1's only credit, which the adapter keeps,
    // while VC 0 holds 15. A nack of A must resend A on a credit of VC 0, and B must wait.
    for (int k = 0; k < 8; k++) begin
      ctrl[k] = ctrl_fresh(ctrl[k]);
      ctrl[k].tx_slots[0] = 5'd15;
      ctrl[k].tx_slots[1] = 5'd1;
      ctrl[k].tx_keep_vcs = 8'h02;
    end
    pulse_core(4);
    step(30);
    for (int k = 0; k < 8; k++) begin
      reg_write(k, REG_REPLAY_TIMEOUT, 16'd0);
      new0[k] = stat[k].tx_new_pkts;
      ctrl[k].tx_hold_acks = 1;
      ctrl[k].fab_vcs = 8'h01;
      fab_packets(k, 1, 1);
    end
    wait_fab_made(100);
    for (int k = 0; k < 8; k++) begin
      ctrl[k].fab_vcs = 8'h02;
      fab_packets(k, 1, 1);
    end
    wait_fab_made(100);
    step(40);
    for (int k = 0; k < 8; k++)
      if (int'(stat[k].tx_new_pkts) - new0[k] != 2 || stat[k].fnum_next != 11'd2)
        fail($sformatf("testbench: port %0d sent %0d packets and %0d flits, expected A and B as pair 0", k,
                       int'(stat[k].tx_new_pkts) - new0[k], stat[k].fnum_next));

    for (int k = 0; k < 8; k++) begin
      replayed0[k] = stat[k].tx_replay_pkts;
      first[k] = -1;
      ctrl[k].nack_req = ctrl[k].nack_req + 8'd1;
    end
    step(2);
    for (int k = 0; k < 8; k++)
      ctrl[k].tx_hold_acks = 0;
    waited = 0;
    pending = 8;
    while (pending > 0 && waited < 100) begin
      step(1);
      waited++;
      pending = 0;
      for (int k = 0; k < 8; k++) begin
        if (first[k] < 0 && stat[k].tx_replay_pkts != replayed0[k])
          first[k] = waited;
        if (first[k] < 0)
          pending++;
      end
    end
    step(20);
    for (int k = 0; k < 8; k++) begin
      if (first[k] < 0)
        fail($sformatf("port %0d did not resend A on VC 0 within 100 cycles of its nack, while B of the same pair has no credit of VC 1", k));
      else if (int'(stat[k].tx_replay_pkts) - replayed0[k] != 1)
        fail($sformatf("port %0d resent %0d packets with no credit of VC 1, expected A alone", k, int'(stat[k].tx_replay_pkts) - replayed0[k]));
      ctrl[k].tx_keep_vcs = 8'h00;
    end
    wait_tx_idle(300, "B once VC 1 has its credit again");
    for (int k = 0; k < 8; k++)
      if (int'(stat[k].tx_replay_pkts) - replayed0[k] != 2)
        fail($sformatf("port %0d resent %0d packets, expected A and then B", k, int'(stat[k].tx_replay_pkts) - replayed0[k]));
    drain(1500);
  endtask

  task automatic test_poison();
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_poison_pct = 8'd25;
      ctrl[k].fab_poison_pct = 8'd25;
      ctrl[k].rx_len_max = 5'd8;
      ctrl[k].fab_len_max = 5'd8;
    end
    traffic(1, 1);
    step(1200);

    // Scarce grants, so that flits of some VCs wait in the buffer while others cut through
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_len_max = 5'd3;
      ctrl[k].rx_single_pct = 8'd30;
      ctrl[k].arb_partial = 1;
      ctrl[k].arb_rate_pct = 8'd30;
    end
    step(800);
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_single_pct = 8'd0;
      ctrl[k].arb_partial = 0;
      ctrl[k].arb_rate_pct = 8'd100;
    end
    drain(1500);
    for (int k = 0; k < 8; k++) begin
      if (stat[k].rx_poisoned == 0)
        fail($sformatf("port %0d received no poisoned packet", k));
      if (stat[k].tx_poisoned == 0)
        fail($sformatf("port %0d sent no poisoned packet", k));
    end
  endtask

  task automatic test_credits();
    int new0 [8];
    traffic(1, 1);
    step(300);

    // No transmit credits for VC 2
    for (int k = 0; k < 8; k++) begin
      ctrl[k].tx_stop_vcs = 8'h04;
      new0[k] = stat[k].tx_new_pkts;
    end
    step(500);
    for (int k = 0; k < 8; k++) begin
      $display("port %0d sent %0d new packets while VC 2 had no transmit credits", k, int'(stat[k].tx_new_pkts) - new0[k]);
      ctrl[k].tx_stop_vcs = 8'h00;
    end
    step(200);

    // Slow fabric
    for (int k = 0; k < 8; k++)
      ctrl[k].fab_rate_pct = 8'd15;
    step(400);
    for (int k = 0; k < 8; k++)
      ctrl[k].fab_rate_pct = 8'd100;

    // No grants, then partial and missing grants
    for (int k = 0; k < 8; k++)
      ctrl[k].arb_on = 0;
    step(300);
    for (int k = 0; k < 8; k++) begin
      ctrl[k].arb_on = 1;
      ctrl[k].arb_partial = 1;
      ctrl[k].arb_rate_pct = 8'd60;
    end
    step(500);

    // Scarce partial grants with short packets on one or two VCs at a time, which keeps the
    // balance near zero while forwarded and buffered credits share it
    for (int phase = 0; phase < 32; phase++) begin
      for (int k = 0; k < 8; k++) begin
        ctrl[k].rx_vcs = 8'(1 << (phase % 8)) | ((phase % 16 >= 8) ? 8'(1 << ((phase + 1) % 8)) : 8'd0);
        ctrl[k].rx_len_max = 5'(1 + phase % 2);
        ctrl[k].rx_single_pct = (phase < 16) ? 8'd50 : 8'd25;
        ctrl[k].arb_partial = 1;
        ctrl[k].arb_rate_pct = (phase % 4 < 2) ? 8'd45 : 8'd20;
      end
      step(250);
    end

    // A stream of single flits on one VC against a grant of 8 credits and, three quarters
    // later, one of a single credit. The 8 are forwarded and spent in a run of flits, and the
    // run's last forwarded flit is followed by one on the VC's slot credit, which needs the
    // balance. The single credit lands with that last forwarded flit, and the port must not
    // forward it as well. The pattern repeats after 4 to 8 quarters, which moves the start of
    // the next run, and every other VC holds its stock, so that all grants go to the stream.
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_on = 0;
      ctrl[k].arb_partial = 0;
      ctrl[k].arb_rate_pct = 8'd100;
      ctrl[k].rx_len_max = 5'd4;
      ctrl[k].rx_single_pct = 8'd100;
      ctrl[k].arb_pattern = {16'd0, 16'h1008};
    end
    step(200);
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 8; k++) begin
        ctrl[k].rx_on = 0;
        ctrl[k].arb_on = 1;
        ctrl[k].arb_pattern_quarters = 4'd0;
      end
      step(60);
      for (int k = 0; k < 8; k++) begin
        ctrl[k].rx_vcs = 8'(1 << ((k + round) % 8));
        ctrl[k].rx_on = 1;
        ctrl[k].arb_on = 0;
      end
      step(70);
      for (int quarters = 4; quarters <= 8; quarters++) begin
        for (int k = 0; k < 8; k++) begin
          ctrl[k].arb_on = 1;
          ctrl[k].arb_pattern_quarters = 4'(quarters);
        end
        step(80);
      end
    end
    for (int k = 0; k < 8; k++) begin
      ctrl[k].arb_pattern_quarters = 4'd0;
      ctrl[k].arb_partial = 0;
      ctrl[k].arb_rate_pct = 8'd100;
      ctrl[k].rx_len_max = 5'd16;
      ctrl[k].rx_single_pct = 8'd0;
      ctrl[k].rx_vcs = 8'hFF;
    end
    drain(2000);
  endtask

  // A port holds at most 63 fabric credits of one VC. After idle every VC holds its stock. With
  // no grants, four packets of 16 flits on VC 0 spend its stock and leave flits waiting in the
  // buffer, so VC 0 asks for 56 plus the waiting flits. Full-rate traffic on the other VCs then
  // keeps both fab_out_ lanes busy while grants resume, and the waiting flits cannot leave.
  task automatic test_credits_ceiling();
    logic [15:0] depth;
    int made0 [8];
    int waited;
    int pending;
    reg_read(0, REG_BUFFER_FLITS, depth);
    step(600);
    for (int k = 0; k < 8; k++) begin
      ctrl[k].arb_on = 0;
      ctrl[k].rx_vcs = 8'h01;
      ctrl[k].rx_len_min = 5'd16;
      ctrl[k].rx_len_max = 5'd16;
      made0[k] = stat[k].rx_pkts;
    end
    traffic(1, 0);
    waited = 0;
    pending = 8;
    while (pending > 0 && waited < 200) begin
      step(1);
      waited++;
      pending = 0;
      for (int k = 0; k < 8; k++) begin
        if (ctrl[k].rx_on && int'(stat[k].rx_pkts) - made0[k] >= 4)
          ctrl[k].rx_on = 0;
        if (ctrl[k].rx_on)
          pending++;
      end
    end
    step(200);
    for (int k = 0; k < 8; k++) begin
      if (stat[k].fab_due[0] == 8'd0 || stat[k].granted[0] != 8'd0)
        fail($sformatf("testbench: port %0d has %0d flits of VC 0 waiting and %0d fabric credits of it, expected flits waiting and none",
                       k, stat[k].fab_due[0], stat[k].granted[0]));
    end
    $display("BUFFER_FLITS %0d: %0d flits of VC 0 waiting on port 0", depth, stat[0].fab_due[0]);

    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_vcs = 8'hFE;
      ctrl[k].rx_vc_random = 1'b1;
      ctrl[k].rx_len_min = 5'd1;
      ctrl[k].rx_len_max = 5'd16;
      ctrl[k].rx_on = 1;
      ctrl[k].arb_on = 1;
    end
    step(400);
    for (int k = 0; k < 8; k++)
      $display("port %0d: at most %0d fabric credits of one VC granted and not spent", k, stat[k].granted_peak);
    drain(1500);
  endtask

  task automatic test_reset_core();
    logic [15:0] value;
    int sent [8];
    traffic(1, 1);
    step(300);
    reg_write(3, REG_SCRATCH, 16'h5A5A);
    reg_write(3, REG_REPLAY_TIMEOUT, 16'd7);
    align_quarter(1);
    pulse_core(5);
    reg_read_after_reset(3, REG_SCRATCH, value);
    if (value != 16'd0)
      fail($sformatf("port 3 SCRATCH reads %04h after a core reset", value));
    reg_expect(3, REG_REPLAY_TIMEOUT, 16'd64, "REPLAY_TIMEOUT after a core reset");
    step(300);
    align_quarter(2);
    pulse_core(4);
    step(300);
    align_quarter(0);
    pulse_core(4);
    step(300);
    drain(1500);
    for (int k = 0; k < 8; k++)
      if (stat[k].fab_rise_xfers == 0)
        fail($sformatf("port %0d: no fabric flit was taken in the first cycle of fab_in_ready", k));

    // Counters started again from zero at the last core reset
    reg_expect(3, REG_RX_PACKETS, 16'(stat[3].rx_acked), "RX_PACKETS since the last core reset");
    reg_expect(3, REG_TX_PACKETS, 16'(stat[3].tx_new_pkts), "TX_PACKETS since the last core reset");

    // Test mode entered with traffic in flight in both directions, so that the partitions still
    // complete pairs for the replay SRAMs. The SRAM model checks that the wrapper holds every
    // access back. A core and a ring reset then restart the relay.
    traffic(1, 1);
    step(300);
    test_mode = 1'b1;
    step(16);
    test_mode = 1'b0;
    rst_core_n = 1'b0;
    fork
      pulse_ring(3);
      step(8);
    join
    @(negedge clk_core);
    rst_core_n = 1'b1;
    step(20);
    traffic(1, 1);
    step(200);
    drain(1500);

    // Egress stalled on one VC without transmit credits, so that fabric flits stay in the egress
    // buffer, then test mode and a few cycles of function before the next core reset. Nothing
    // but a core reset loses those flits, and fab_in_ready would give the fabric a balance of 16
    // again, so it must stay low while they hold their slots.
    for (int k = 0; k < 8; k++) begin
      ctrl[k].fab_vcs = 8'(1 << k);
      ctrl[k].tx_stop_vcs = 8'(1 << k);
    end
    traffic(0, 1);
    step(60);
    for (int k = 0; k < 8; k++)
      sent[k] = stat[k].tx_flits;
    step(10);
    for (int k = 0; k < 8; k++)
      if (stat[k].fab_held == 0 || stat[k].tx_flits != sent[k])
        fail($sformatf("testbench: egress of port %0d did not stall with fabric flits held (%0d held, %0d flits sent in 10 cycles)",
                       k, stat[k].fab_held, int'(stat[k].tx_flits) - sent[k]));
    test_mode = 1'b1;
    step(4);
    test_mode = 1'b0;
    for (int i = 0; i < 8; i++) begin
      step(1);
      for (int k = 0; k < 8; k++)
        if (fab_in_ready[k])
          fail($sformatf("port %0d: fab_in_ready high in cycle %0d after test mode, with %0d fabric flits still in the egress buffer",
                         k, i + 1, stat[k].fab_held));
    end
    rst_core_n = 1'b0;
    fork
      pulse_ring(3);
      step(8);
    join
    @(negedge clk_core);
    rst_core_n = 1'b1;
    step(20);
    for (int k = 0; k < 8; k++) begin
      ctrl[k].fab_vcs = 8'hFF;
      ctrl[k].tx_stop_vcs = 8'd0;
    end
    traffic(1, 1);
    step(100);
    drain(1500);
  endtask

  task automatic test_reset_half();
    int starts0 [8];
    traffic(1, 1);
    reg_write(5, REG_SCRATCH, 16'hC3C3);
    step(200);
    for (int phase = 0; phase < 5; phase++) begin
      for (int k = 0; k < 8; k++)
        ctrl[k].tx_hold_acks = 1;
      step(30);
      align_quarter(phase % 4);
      pulse_half(phase == 4 ? 11 : 4);
      if (phase == 1)
        reg_expect(5, REG_SCRATCH, 16'hC3C3, "SCRATCH right after a half reset");
      step(30);
      for (int k = 0; k < 8; k++) begin
        starts0[k] = stat[k].tx_replay_starts;
        ctrl[k].nack_req = ctrl[k].nack_req + 8'd1;
      end
      step(2);
      for (int k = 0; k < 8; k++)
        ctrl[k].tx_hold_acks = 0;
      step(200);
      for (int k = 0; k < 8; k++)
        if (stat[k].tx_replay_starts == starts0[k])
          fail($sformatf("port %0d did not replay after the nack that followed half reset %0d", k, phase));
    end

    // Half resets in the middle of a replay. The replay goes back to the last pair delivered, and
    // the pairs whose transmit credits were spent already must not spend them again.
    for (int cut = 0; cut < 3; cut++) begin
      for (int k = 0; k < 8; k++)
        ctrl[k].tx_hold_acks = 1;
      step(40);
      for (int k = 0; k < 8; k++) begin
        starts0[k] = stat[k].tx_replay_starts;
        ctrl[k].nack_req = ctrl[k].nack_req + 8'd1;
      end
      step(10 + 5 * cut);
      pulse_half(4);
      step(2);
      for (int k = 0; k < 8; k++)
        ctrl[k].tx_hold_acks = 0;
      step(200);
      for (int k = 0; k < 8; k++)
        if (stat[k].tx_replay_starts == starts0[k])
          fail($sformatf("port %0d did not replay after the nack before half reset %0d", k, cut));
    end
    drain(1500);
    reg_expect(5, REG_SCRATCH, 16'hC3C3, "SCRATCH after half resets");
  endtask

  task automatic test_reset_quarter();
    logic [15:0] value;
    int acked;
    traffic(1, 1);
    step(200);
    reg_write(2, REG_SCRATCH, 16'h1234);
    reg_write(2, REG_REPLAY_TIMEOUT, 16'd9);
    for (int phase = 0; phase < 5; phase++) begin
      align_quarter(phase % 4);
      pulse_quarter(phase == 4 ? 9 : 4);
      if (phase == 0) begin
        reg_read_after_reset(2, REG_SCRATCH, value);
        if (value != 16'd0)
          fail($sformatf("port 2 SCRATCH reads %04h after a quarter reset", value));
        reg_expect(2, REG_REPLAY_TIMEOUT, 16'd64, "REPLAY_TIMEOUT after a quarter reset");
      end
      step(150);
    end

    // A backlog builds while the arbiter grants nothing. The first grant after it then meets a
    // quarter reset at one of eight offsets, one of which takes arb_ready low at the quarter edge
    // that samples the grant, and buffered flits must stop before the balance is cleared.
    for (int k = 0; k < 8; k++)
      ctrl[k].rx_vcs = 8'(1 << k);
    for (int offset = 0; offset < 8; offset++) begin
      for (int k = 0; k < 8; k++)
        ctrl[k].arb_on = 0;
      step(80);
      align_quarter(0);
      for (int k = 0; k < 8; k++)
        ctrl[k].arb_on = 1;
      step(offset);
      pulse_quarter(4);
      step(60);
    end
    for (int k = 0; k < 8; k++)
      ctrl[k].rx_vcs = 8'hFF;
    drain(1500);
    acked = stat[2].rx_acked;
    reg_expect(2, REG_RX_PACKETS, 16'(acked), "RX_PACKETS across quarter resets");
  endtask

  // Ring accesses racing a reset. which: 0 core, 1 quarter
  task automatic race_block_reset(input int which, input int port, input int delay, input int width);
    logic [1:0]  code;
    logic [15:0] rdata;
    logic [15:0] value;
    bit          answered;
    reg_write(port, REG_SCRATCH, 16'h1111);
    ring_sent = 0;
    fork
      ring_access(1'b1, port, REG_SCRATCH, 16'h2222, code, rdata, answered);
      begin
        @(negedge clk_core);
        while (!ring_sent)
          @(negedge clk_core);
        step(delay);
        if (which == 0)
          pulse_core(width);
        else
          pulse_quarter(width);
      end
    join
    // The ring side sees a block reset through a synchronizer, so an access that it has not
    // passed on when the reset starts may still be refused with status 1.
    if (!answered)
      fail("racing ring access not answered");
    else if (code == 2'd3 || (code == 2'd1 && delay > 16))
      fail($sformatf("ring write racing a %s reset (%0d cycles after it was sent) ended with status %0d", reset_name(which), delay, code));
    step(20);
    reg_read_after_reset(port, REG_SCRATCH, value);
    if (value != 16'd0)
      fail($sformatf("SCRATCH of port %0d reads %04h after a %s reset that raced a write (status %0d)", port, value, reset_name(which), code));
    reg_write(port, REG_SCRATCH, 16'h3333);
    reg_expect(port, REG_SCRATCH, 16'h3333, "SCRATCH after a raced reset");
  endtask

  task automatic access_in_reset(input int which, input int port);
    logic [1:0]  code;
    logic [15:0] rdata;
    logic [15:0] value;
    bit          answered;
    @(negedge clk_core);
    if (which == 0)
      rst_core_n = 1'b0;
    else
      rst_quarter_n = 1'b0;
    step(40);
    ring_access(1'b1, port, REG_SCRATCH, 16'h7777, code, rdata, answered);
    if (!answered || code != 2'd1)
      fail($sformatf("ring write to port %0d during a %s reset: status %0d, expected 1", port, reset_name(which), code));
    ring_access(1'b0, port, REG_ID, 16'd0, code, rdata, answered);
    if (!answered || code != 2'd1)
      fail($sformatf("ring read of port %0d during a %s reset: status %0d, expected 1", port, reset_name(which), code));
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_quarter_n = 1'b1;
    reg_read_after_reset(port, REG_SCRATCH, value);
    if (value != 16'd0)
      fail($sformatf("SCRATCH of port %0d reads %04h after a write during reset", port, value));
  endtask

  task automatic race_ring_reset(input int port, input int delay);
    logic [1:0]  code;
    logic [15:0] rdata;
    logic [15:0] value;
    bit          answered;
    reg_write(port, REG_SCRATCH, 16'h1111);
    ring_sent = 0;
    fork
      ring_access(1'b1, port, REG_SCRATCH, 16'h2222, code, rdata, answered);
      begin
        @(negedge clk_ring);
        while (!ring_sent)
          @(negedge clk_ring);
        repeat (delay) @(negedge clk_ring);
        pulse_ring(3);
      end
    join
    if (answered && code != 2'd0)
      fail($sformatf("ring write of port %0d answered with status %0d before a ring reset", port, code));
    reg_read(port, REG_SCRATCH, value);
    if (value != 16'h1111 && value != 16'h2222)
      fail($sformatf("SCRATCH of port %0d reads %04h after a ring reset dropped a write", port, value));
    reg_write(port, REG_SCRATCH, 16'h4444);
    repeat (60) @(negedge clk_ring);
    reg_expect(port, REG_SCRATCH, 16'h4444, "SCRATCH after a ring reset");
  endtask

  // A ring reset that ends between the two words of an access leaves the hub a lone word, which
  // it must drop without an answer.
  task automatic lone_ring_word(input int port);
    reg_write(port, REG_SCRATCH, 16'h1111);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 3'(port), 4'd0, REG_SCRATCH};
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    repeat (40) @(negedge clk_ring);
    reg_expect(port, REG_SCRATCH, 16'h1111, "SCRATCH after a lone ring word");
  endtask

  // A ring reset one ring cycle after the hub raised its request, which the block side may then
  // see at a single quarter edge. The access is dropped without an answer, and must not run again.
  task automatic withdrawn_request(input int port, input int offset);
    logic [15:0] value;
    logic [15:0] wdata;
    wdata = 16'h2220 + 16'(offset);
    reg_write(port, REG_SCRATCH, 16'h1111);
    repeat (10 + offset) @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 3'(port), 4'd0, REG_SCRATCH};
    @(negedge clk_ring);
    ring_in_data = wdata;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    @(negedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (3) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (30) @(negedge clk_ring);
    reg_read(port, REG_SCRATCH, value);
    if (value != 16'h1111 && value != wdata)
      fail($sformatf("SCRATCH of port %0d reads %04h after a ring reset withdrew a write of %04h", port, value, wdata));
  endtask

  task automatic test_ring_reset();
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_len_max = 5'd6;
      ctrl[k].fab_rate_pct = 8'd30;
    end
    traffic(1, 1);
    step(100);
    race_block_reset(0, 1, 0, 4);
    race_block_reset(0, 6, 9, 5);
    race_block_reset(1, 2, 0, 4);
    race_block_reset(1, 7, 5, 4);
    race_block_reset(1, 4, 17, 4);
    access_in_reset(0, 3);
    access_in_reset(1, 5);
    race_ring_reset(0, 0);
    race_ring_reset(7, 2);
    race_ring_reset(4, 6);
    lone_ring_word(3);
    for (int offset = 0; offset < 6; offset++)
      withdrawn_request(offset + 1, offset);
    reg_write(6, REG_SCRATCH, 16'h4444);
    repeat (40) @(negedge clk_ring);
    reg_expect(6, REG_SCRATCH, 16'h4444, "SCRATCH after withdrawn requests");
    drain(1500);
  endtask

  task automatic test_replay_timer();
    int starts0 [8];
    int timeouts0 [8];
    int replayed0 [8];
    int flits0 [8];
    int new0 [8];
    bit partner [8];
    int waited;
    int pending;
    logic [15:0] replays;
    logic [15:0] timeouts;
    logic [15:0] timeouts0_reg;
    for (int k = 0; k < 8; k++)
      reg_write(k, REG_REPLAY_TIMEOUT, 16'd4);

    // The last packet is lost
    for (int k = 0; k < 8; k++) begin
      ctrl[k].fab_len_min = 5'd1;
      ctrl[k].fab_len_max = 5'd4;
    end
    traffic(0, 1);
    step(200);
    traffic(0, 0);
    wait_tx_idle(600, "before the lost last packet");
    for (int k = 0; k < 8; k++) begin
      starts0[k] = stat[k].tx_replay_starts;
      ctrl[k].drop_req = ctrl[k].drop_req + 8'd1;
      ctrl[k].fab_single_req = ctrl[k].fab_single_req + 16'd1;
    end
    wait_tx_idle(400, "lost last packet");
    // REPLAY_TIMEOUT 4 is 64 cycles from the packet's departure. The replay's head may arrive a
    // few cycles sooner than that after the first head, since the replay path is shorter.
    for (int k = 0; k < 8; k++) begin
      if (stat[k].tx_replay_starts == starts0[k])
        fail($sformatf("port %0d did not replay a lost last packet", k));
      else if (int'(stat[k].replay_cycle) - int'(stat[k].drop_cycle) < 60 || int'(stat[k].replay_cycle) - int'(stat[k].drop_cycle) > 128)
        fail($sformatf("port %0d replayed a lost packet %0d cycles after it was first sent, with the timer at 64", k,
                       int'(stat[k].replay_cycle) - int'(stat[k].drop_cycle)));
    end

    // The last packet's head number is corrupted into a duplicate's, so the link partner acks
    // an older packet again and the packet is lost without a nack.
    for (int k = 0; k < 8; k++) begin
      starts0[k] = stat[k].tx_replay_starts;
      ctrl[k].alias_req = ctrl[k].alias_req + 8'd1;
      ctrl[k].fab_single_req = ctrl[k].fab_single_req + 16'd1;
    end
    wait_tx_idle(400, "last packet taken for a duplicate");
    for (int k = 0; k < 8; k++) begin
      if (stat[k].tx_replay_starts == starts0[k])
        fail($sformatf("port %0d did not replay a last packet taken for a duplicate", k));
      else if (int'(stat[k].replay_cycle) - int'(stat[k].drop_cycle) < 60 || int'(stat[k].replay_cycle) - int'(stat[k].drop_cycle) > 128)
        fail($sformatf("port %0d replayed a packet taken for a duplicate %0d cycles after it was first sent, with the timer at 64", k,
                       int'(stat[k].replay_cycle) - int'(stat[k].drop_cycle)));
    end

    // An odd flit waits in the packer when the timer replays its packet, one more flit then
    // completes the pair, and a second replay must still send the first flit as it was.
    for (int k = 0; k < 8; k++)
      if (stat[k].fnum_next[0])
        fab_packets(k, 1, 1);
    wait_tx_idle(300, "even flit count");
    for (int k = 0; k < 8; k++) begin
      if (stat[k].fnum_next[0])
        fail($sformatf("port %0d: testbench could not reach an even flit count", k));
      starts0[k] = stat[k].tx_replay_starts;
      replayed0[k] = stat[k].tx_replay_pkts;
      partner[k] = 0;
      ctrl[k].tx_hold_acks = 1;
      fab_packets(k, 1, 1);
    end
    waited = 0;
    pending = 8;
    while (pending > 0 && waited < 400) begin
      step(1);
      waited++;
      pending = 0;
      for (int k = 0; k < 8; k++) begin
        if (!partner[k] && int'(stat[k].tx_replay_starts) - starts0[k] >= 1) begin
          partner[k] = 1;
          fab_packets(k, 1, 1);
        end
        if (int'(stat[k].tx_replay_starts) - starts0[k] < 2)
          pending++;
      end
    end
    step(10);
    for (int k = 0; k < 8; k++)
      ctrl[k].tx_hold_acks = 0;
    wait_tx_idle(400, "odd flit replayed twice");
    for (int k = 0; k < 8; k++)
      if (int'(stat[k].tx_replay_starts) - starts0[k] < 2 || int'(stat[k].tx_replay_pkts) - replayed0[k] < 3)
        fail($sformatf("port %0d: %0d replays of %0d packets around an odd flit, expected two replays, the second of both packets", k,
                       int'(stat[k].tx_replay_starts) - starts0[k], int'(stat[k].tx_replay_pkts) - replayed0[k]));

    // A gap on fab_in_ inside a packet when the timer expires, then when a nack arrives. The
    // replay must wait for the packet's tail.
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 1)
        for (int k = 0; k < 8; k++)
          reg_write(k, REG_REPLAY_TIMEOUT, 16'd32);
      for (int k = 0; k < 8; k++) begin
        starts0[k] = stat[k].tx_replay_starts;
        new0[k] = stat[k].tx_new_pkts;
        ctrl[k].tx_hold_acks = 1;
        fab_packets(k, 4, 1);
      end
      waited = 0;
      pending = 8;
      while (pending > 0 && waited < 200) begin
        step(1);
        waited++;
        pending = 0;
        for (int k = 0; k < 8; k++)
          if (stat[k].tx_new_pkts == new0[k])
            pending++;
      end
      for (int k = 0; k < 8; k++) begin
        ctrl[k].fab_stall_mid = 1;
        fab_packets(k, 6, 1);
      end
      step(30);
      if (variant == 1) begin
        for (int k = 0; k < 8; k++)
          ctrl[k].nack_req = ctrl[k].nack_req + 8'd1;
        step(2);
        for (int k = 0; k < 8; k++)
          ctrl[k].tx_hold_acks = 0;
      end
      step(80);
      for (int k = 0; k < 8; k++) begin
        if (stat[k].tx_replay_starts != starts0[k])
          fail($sformatf("port %0d replayed inside a packet whose tail the fabric had not sent", k));
        ctrl[k].fab_stall_mid = 0;
      end
      waited = 0;
      pending = 8;
      while (pending > 0 && waited < 200) begin
        step(1);
        waited++;
        pending = 0;
        for (int k = 0; k < 8; k++)
          if (stat[k].tx_replay_starts == starts0[k])
            pending++;
      end
      for (int k = 0; k < 8; k++)
        ctrl[k].tx_hold_acks = 0;
      wait_tx_idle(400, "gap inside a packet");
      for (int k = 0; k < 8; k++)
        if (stat[k].tx_replay_starts == starts0[k])
          fail($sformatf("port %0d did not replay after a %s during a gap inside a packet", k, variant ? "nack" : "timeout"));
    end

    // The replayed copy of a bad packet is corrupted again. The nack for it arrives during the
    // replay and is ignored, so only the timer recovers.
    reg_read(0, REG_TIMEOUTS, timeouts0_reg);
    for (int k = 0; k < 8; k++) begin
      starts0[k] = stat[k].tx_replay_starts;
      ctrl[k].fab_len_min = 5'd1;
      ctrl[k].fab_len_max = 5'd16;
      ctrl[k].tx_hold_acks = 1;
    end
    traffic(0, 1);
    step(40);
    traffic(0, 0);
    // The nack goes first, so that the corruption hits the replayed copy and no packet in flight.
    for (int k = 0; k < 8; k++)
      ctrl[k].nack_req = ctrl[k].nack_req + 8'd1;
    step(1);
    for (int k = 0; k < 8; k++)
      ctrl[k].bad_req = ctrl[k].bad_req + 8'd1;
    step(1);
    for (int k = 0; k < 8; k++)
      ctrl[k].tx_hold_acks = 0;
    wait_tx_idle(900, "corrupted replayed copy");
    for (int k = 0; k < 8; k++)
      if (int'(stat[k].tx_replay_starts) - starts0[k] != 2)
        fail($sformatf("port %0d made %0d replays for a corrupted replayed copy, expected the nack's and the timer's", k,
                       int'(stat[k].tx_replay_starts) - starts0[k]));
    reg_expect(0, REG_TIMEOUTS, timeouts0_reg + 16'd1, "TIMEOUTS after a corrupted replayed copy");
    for (int k = 0; k < 8; k++)
      reg_write(k, REG_REPLAY_TIMEOUT, 16'd4);

    // A nack is lost
    for (int k = 0; k < 8; k++) begin
      ctrl[k].fab_len_max = 5'd16;
      starts0[k] = stat[k].tx_replay_starts;
      ctrl[k].drop_nack = 1;
      ctrl[k].bad_req = ctrl[k].bad_req + 8'd1;
    end
    traffic(0, 1);
    step(150);
    traffic(0, 0);
    wait_tx_idle(600, "lost nack");
    for (int k = 0; k < 8; k++) begin
      ctrl[k].drop_nack = 0;
      if (stat[k].tx_replay_starts == starts0[k])
        fail($sformatf("port %0d did not replay after a lost nack", k));
    end

    // Every ack is lost until 128 packets are outstanding, so the timer replays them all and the
    // link partner acks the copies again.
    for (int k = 0; k < 8; k++) begin
      reg_write(k, REG_REPLAY_TIMEOUT, 16'd16);
      starts0[k] = stat[k].tx_replay_starts;
      ctrl[k].fab_len_min = 5'd1;
      ctrl[k].fab_len_max = 5'd1;
      ctrl[k].tx_drop_acks = 1;
    end
    traffic(0, 1);
    waited = 0;
    pending = 8;
    while (pending > 0 && waited < 400) begin
      step(1);
      waited++;
      pending = 0;
      for (int k = 0; k < 8; k++)
        if (stat[k].tx_outstanding_pkts < 128)
          pending++;
    end
    traffic(0, 0);
    for (int k = 0; k < 8; k++) begin
      if (stat[k].tx_outstanding_pkts != 128)
        fail($sformatf("port %0d has %0d packets outstanding with every ack lost, expected 128", k, stat[k].tx_outstanding_pkts));
      ctrl[k].tx_drop_acks = 0;
    end
    wait_tx_idle(900, "lost acks");
    for (int k = 0; k < 8; k++) begin
      if (int'(stat[k].tx_replay_starts) - starts0[k] != 1)
        fail($sformatf("port %0d made %0d replays of 128 packets whose acks were lost, expected 1", k, int'(stat[k].tx_replay_starts) - starts0[k]));
      reg_write(k, REG_REPLAY_TIMEOUT, 16'd4);
    end

    // The port's acks are lost until the link partner has 128 packets outstanding. Its own timer
    // then sends them all again, and the port must ack the copies, none of which it may take
    // for a packet ahead.
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_ignore_acks = 1;
      ctrl[k].rx_timeout_ok = 1;
      ctrl[k].rx_timeout = 16'd250;
      ctrl[k].rx_len_max = 5'd1;
    end
    for (int k = 0; k < 8; k++)
      timeouts0[k] = stat[k].rx_timeouts;
    traffic(1, 0);
    waited = 0;
    pending = 8;
    while (pending > 0 && waited < 240) begin
      step(1);
      waited++;
      pending = 0;
      for (int k = 0; k < 8; k++)
        if (stat[k].rx_list_pkts < 128)
          pending++;
    end
    traffic(0, 0);
    for (int k = 0; k < 8; k++)
      if (stat[k].rx_list_pkts != 128 || stat[k].rx_timeouts != timeouts0[k])
        fail($sformatf("port %0d: the link partner has %0d packets outstanding before its timer, expected 128", k, stat[k].rx_list_pkts));
    waited = 0;
    while (waited < 600) begin
      pending = 0;
      for (int k = 0; k < 8; k++)
        if (stat[k].rx_timeouts == timeouts0[k])
          pending++;
      if (pending == 0)
        break;
      step(1);
      waited++;
    end
    for (int k = 0; k < 8; k++)
      ctrl[k].rx_ignore_acks = 0;
    drain(1500);
    for (int k = 0; k < 8; k++) begin
      if (stat[k].rx_timeouts == 0)
        fail($sformatf("port %0d: the link partner never timed out, so no duplicate reached the port", k));
      ctrl[k].rx_timeout_ok = 0;
    end

    // Every replay here was started by the timer but those of two nacks. A third nack came
    // during a replay and started none.
    for (int k = 0; k < 8; k += 3) begin
      reg_read(k, REG_REPLAYS, replays);
      reg_read(k, REG_TIMEOUTS, timeouts);
      if (replays != 16'(stat[k].tx_replay_starts) || int'(timeouts) != int'(replays) - 2 || stat[k].tx_nacks != 3 || replays < 16'd8)
        fail($sformatf("port %0d REPLAYS %0d TIMEOUTS %0d, with %0d replays seen and %0d nacks sent, of which two started a replay", k,
                       replays, timeouts, stat[k].tx_replay_starts, stat[k].tx_nacks));
    end

    // The adapter stops giving transmit credits of one VC at a time while fabric packets of
    // that VC wait. The port must spend exactly the credits that it holds, which also holds the
    // replays above to the VCs of the packets that they sent.
    for (int k = 0; k < 8; k++)
      reg_write(k, REG_REPLAY_TIMEOUT, 16'd0);
    for (int v = 0; v < 8; v++) begin
      step(40);
      for (int k = 0; k < 8; k++) begin
        ctrl[k].tx_stop_vcs = 8'(1 << v);
        ctrl[k].fab_vcs = 8'(1 << v);
        fab_packets(k, 4, 8);
      end
      wait_fab_made(200);
      step(20);
      for (int k = 0; k < 8; k++)
        ctrl[k].tx_stop_vcs = 8'h00;
      wait_tx_idle(300, "transmit credits of one VC spent");
    end

    // Transmit credits run out inside a replay of one VC. After 21 new flits from an even flit
    // number three credits are left, so the second replayed pair finds one. Its first flit, the
    // tail of the first packet, goes on it, and the replay then waits.
    for (int k = 0; k < 8; k++)
      if (stat[k].fnum_next[0])
        fab_packets(k, 1, 1);
    wait_tx_idle(300, "even flit count before the credit stall");
    step(120);
    for (int k = 0; k < 8; k++) begin
      replayed0[k] = stat[k].tx_replay_pkts;
      ctrl[k].fab_vcs = 8'(1 << ((3 * k + 1) % 8));
      ctrl[k].tx_stop_vcs = 8'hFF;
      ctrl[k].tx_hold_acks = 1;
      fab_packets(k, 3, 7);
    end
    wait_fab_made(200);
    step(60);
    for (int k = 0; k < 8; k++) begin
      flits0[k] = stat[k].tx_flits;
      ctrl[k].nack_req = ctrl[k].nack_req + 8'd1;
    end
    step(100);
    for (int k = 0; k < 8; k++) begin
      if (int'(stat[k].tx_flits) - flits0[k] != 3 || int'(stat[k].tx_replay_pkts) - replayed0[k] != 1)
        fail($sformatf("port %0d replayed %0d flits in %0d packets with three transmit credits left, expected the first packet of three flits", k,
                       int'(stat[k].tx_flits) - flits0[k], int'(stat[k].tx_replay_pkts) - replayed0[k]));
      ctrl[k].tx_stop_vcs = 8'h00;
      ctrl[k].tx_hold_acks = 0;
    end
    wait_tx_idle(600, "replay after the credit stall");
    for (int k = 0; k < 8; k++)
      if (int'(stat[k].tx_replay_pkts) - replayed0[k] != 7)
        fail($sformatf("port %0d replayed %0d packets after the credit stall, expected 7", k, int'(stat[k].tx_replay_pkts) - replayed0[k]));
  endtask

  // One burst on every port from an empty sequence table. The link partner acks the oldest packet
  // after[k] cycles after the burst's first head left, or holds every ack for after[k] of 0 until
  // the timer replays. at[k] is the cycle of the first replayed head after the burst's first
  // head, or -1 without a replay, from[k] its sequence number and acked[k] the packet acked.
  task automatic expiry_round(input int len_min, input int len_max, input int rate, input int after [8],
                              output int at [8], output int from [8], output int acked [8]);
    int starts0 [8];
    int begin_cycle;
    int waited;
    bit done;
    bit acked_now;
    wait_tx_idle(400, "before an ack at the timer's expiry");
    begin_cycle = cycle;
    for (int k = 0; k < 8; k++) begin
      starts0[k] = stat[k].tx_replay_starts;
      at[k] = -1;
      from[k] = -1;
      acked[k] = -1;
      ctrl[k].burst_req = ctrl[k].burst_req + 8'd1;
      ctrl[k].fab_len_min = 5'(len_min);
      ctrl[k].fab_len_max = 5'(len_max);
      ctrl[k].fab_rate_pct = 8'(rate);
      if (after[k] == 0) begin
        ctrl[k].tx_hold_acks = 1;
      end else begin
        ctrl[k].ack_oldest_after = 8'(after[k]);
        ctrl[k].ack_oldest_req = ctrl[k].ack_oldest_req + 8'd1;
      end
    end
    step(2);
    traffic(0, 1);

    // Acks held until the replay, or 40 cycles past the ack of the oldest packet
    waited = 0;
    done = 0;
    while (!done && waited < 300) begin
      step(1);
      waited++;
      done = 1;
      for (int k = 0; k < 8; k++) begin
        if (at[k] < 0 && stat[k].tx_replay_starts != starts0[k]) begin
          at[k] = int'(stat[k].replay_cycle) - int'(stat[k].burst_cycle);
          from[k] = stat[k].replay_first_seq;
          ctrl[k].tx_hold_acks = 0;
        end
        acked_now = int'(stat[k].burst_cycle) > begin_cycle && int'(stat[k].ack_oldest_cycle) > int'(stat[k].burst_cycle);
        if (after[k] == 0 ? at[k] < 0 : !acked_now || int'(cycle) < int'(stat[k].ack_oldest_cycle) + 40)
          done = 0;
      end
    end
    traffic(0, 0);
    for (int k = 0; k < 8; k++) begin
      ctrl[k].tx_hold_acks = 0;
      if (after[k] != 0) begin
        if (int'(stat[k].burst_cycle) <= begin_cycle || int'(stat[k].ack_oldest_cycle) <= int'(stat[k].burst_cycle))
          fail($sformatf("testbench: port %0d sent no ack of the oldest packet %0d cycles into its burst", k, after[k]));
        else
          acked[k] = stat[k].ack_oldest_seq;
      end
      if (int'(stat[k].tx_replay_starts) - starts0[k] > 1)
        fail($sformatf("port %0d made %0d replays in one burst, expected at most the timer's one", k, int'(stat[k].tx_replay_starts) - starts0[k]));
    end
    wait_tx_idle(600, "after an ack at the timer's expiry");
  endtask

  // Bursts with acks at several distances from the first head, after[k] = first + k. An ack
  // that releases a packet no later than the cycle in which the timer runs out restarts the
  // timer, so no replay may follow. One that comes later finds the replay waiting, which still
  // starts from the acked packet. The outcome therefore changes once, from no replay to a
  // replay, as the distance grows.
  task automatic expiry_sweep(input string what, input int len_min, input int len_max, input int rate, input int first,
                              input int rounds, inout int none_last, inout int replay_first);
    int after [8];
    int at [8];
    int from [8];
    int acked [8];
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < 8; k++)
        after[k] = first + 8 * round + k;
      expiry_round(len_min, len_max, rate, after, at, from, acked);
      $display("%s: ack after %0d: %0d %0d %0d %0d %0d %0d %0d %0d", what, first + 8 * round, at[0], at[1], at[2], at[3], at[4], at[5], at[6], at[7]);
      for (int k = 0; k < 8; k++) begin
        if (at[k] < 0) begin
          if (after[k] > none_last)
            none_last = after[k];
        end else begin
          if (after[k] < replay_first)
            replay_first = after[k];
          if (from[k] != acked[k])
            fail($sformatf("%s: port %0d replayed from seq %0d after the ack of seq %0d, %0d cycles after the first head; an ack restarts the timer, and a replay that it finds waiting still starts from the acked packet",
                           what, k, from[k], acked[k], after[k]));
        end
      end
    end
    if (none_last < 0 || replay_first == 1000)
      fail($sformatf("testbench: %s: acks %0d to %0d cycles after the first head gave %s, so the timer's expiry was not found", what,
                     first, first + 8 * rounds - 1, (none_last < 0) ? "a replay every time" : "no replay at all"));
    else if (none_last > replay_first)
      fail($sformatf("%s: an ack %0d cycles after the first head was followed by a timer replay, one %0d cycles after it was not", what,
                     replay_first, none_last));
  endtask

  task automatic test_replay_ack_expiry();
    int none [8];
    int at [8];
    int from [8];
    int acked [8];
    int span;
    int none_last;
    int replay_first;
    int threshold;
    logic [15:0] replays;
    logic [15:0] timeouts;
    for (int k = 0; k < 8; k++)
      reg_write(k, REG_REPLAY_TIMEOUT, 16'd1);

    // With every ack held, the timer of 16 cycles replays the burst from its first packet
    for (int k = 0; k < 8; k++)
      none[k] = 0;
    expiry_round(1, 1, 100, none, at, from, acked);
    span = 1000;
    for (int k = 0; k < 8; k++) begin
      if (at[k] < 0)
        fail($sformatf("port %0d did not replay with every ack held and the timer at 16 cycles", k));
      else if (at[k] < span)
        span = at[k];
    end
    $display("replay %0d %0d %0d %0d %0d %0d %0d %0d cycles after the first head", at[0], at[1], at[2], at[3], at[4], at[5], at[6], at[7]);
    if (span < 24)
      fail($sformatf("testbench: the replay came %0d cycles after the first head, too soon to sweep 24 ack distances before it", span));

    // One-flit packets at full rate, acks at 24 distances up to the replay's first head
    none_last = -1;
    replay_first = 1000;
    expiry_sweep("one-flit packets", 1, 1, 100, span - 23, 3, none_last, replay_first);
    threshold = replay_first;

    // Longer packets, packets of random length, and gaps between packets, with acks around the
    // distance at which the timer runs out
    none_last = -1;
    replay_first = 1000;
    expiry_sweep("three-flit packets", 3, 3, 100, threshold - 4, 1, none_last, replay_first);
    none_last = -1;
    replay_first = 1000;
    expiry_sweep("packets of 1 to 16 flits", 1, 16, 100, threshold - 4, 1, none_last, replay_first);
    none_last = -1;
    replay_first = 1000;
    expiry_sweep("one-flit packets with gaps", 1, 1, 50, threshold - 4, 1, none_last, replay_first);

    // Every replay seen on the link was the timer's
    for (int k = 0; k < 8; k++) begin
      reg_read(k, REG_REPLAYS, replays);
      reg_read(k, REG_TIMEOUTS, timeouts);
      if (replays != 16'(stat[k].tx_replay_starts) || timeouts != replays)
        fail($sformatf("port %0d REPLAYS %0d TIMEOUTS %0d, with %0d replays seen on phy_tx_ and no nack", k, replays, timeouts,
                       stat[k].tx_replay_starts));
    end
    drain(1500);
  endtask

  task automatic test_registers();
    logic [15:0] value;
    logic [7:0]  addr;
    int depth;
    int starts;

    // Reset values of the writable registers, then a write to every address of port 0
    reg_expect(0, REG_REPLAY_TIMEOUT, 16'd64, "REPLAY_TIMEOUT");
    reg_expect(0, REG_SCRATCH, 16'd0, "SCRATCH");
    for (int a = 0; a <= 12; a++) begin
      addr = (a == 12) ? 8'hFF : 8'(a);
      if (addr == REG_REPLAY_TIMEOUT)
        reg_write(0, addr, 16'd300);
      else if (addr == REG_SCRATCH)
        reg_write(0, addr, 16'h5AA5);
      else
        reg_write(0, addr, 16'hFFFF);
    end

    // Read-only and unmapped addresses kept their values
    reg_expect(0, REG_ID, 16'h1A51, "ID");
    reg_expect(0, REG_REPLAY_TIMEOUT, 16'd300, "REPLAY_TIMEOUT after a write");
    reg_expect(0, REG_STATUS, 16'd0, "STATUS");
    reg_expect(0, REG_RX_PACKETS, 16'd0, "RX_PACKETS");
    reg_expect(0, REG_RX_CRC_ERRORS, 16'd0, "RX_CRC_ERRORS");
    reg_expect(0, REG_RX_POISONED, 16'd0, "RX_POISONED");
    reg_expect(0, REG_TX_PACKETS, 16'd0, "TX_PACKETS");
    reg_expect(0, REG_REPLAYS, 16'd0, "REPLAYS");
    reg_expect(0, REG_TIMEOUTS, 16'd0, "TIMEOUTS");
    reg_expect(0, REG_SCRATCH, 16'h5AA5, "SCRATCH after a write");
    reg_read(0, REG_BUFFER_FLITS, value);
    if ($value$plusargs("buffer_flits=%d", depth)) begin
      if (value != 16'(depth))
        fail($sformatf("BUFFER_FLITS reads %0d, built with %0d", value, depth));
    end else if (value < 16'd8 || value > 16'd15) begin
      fail($sformatf("BUFFER_FLITS reads %0d, outside 8 to 15", value));
    end
    reg_expect(0, 8'h0B, 16'd0, "unmapped address");
    reg_expect(0, 8'hFF, 16'd0, "unmapped address");
    reg_write(0, REG_REPLAY_TIMEOUT, 16'd64);

    // Every port answers at its own place on the chain
    for (int k = 0; k < 8; k++)
      reg_write(k, REG_SCRATCH, 16'hA000 + 16'(k * 16'h0111));
    for (int k = 7; k >= 0; k--)
      reg_expect(k, REG_SCRATCH, 16'hA000 + 16'(k * 16'h0111), "SCRATCH");
    reg_expect(7, REG_ID, 16'h1A51, "ID");

    // Counters against traffic, with one nack on every port
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_bad_pct = 8'd8;
      ctrl[k].rx_poison_pct = 8'd8;
      ctrl[k].fab_poison_pct = 8'd10;
    end
    traffic(1, 1);
    step(400);
    for (int k = 0; k < 8; k++)
      ctrl[k].tx_hold_acks = 1;
    step(40);
    for (int k = 0; k < 8; k++)
      ctrl[k].stray_req = ctrl[k].stray_req + 8'd1;
    step(6);
    for (int k = 0; k < 8; k++)
      ctrl[k].nack_req = ctrl[k].nack_req + 8'd1;
    step(2);
    for (int k = 0; k < 8; k++)
      ctrl[k].tx_hold_acks = 0;
    step(300);

    // A lost packet makes the port discard until the link partner's replay. The partner ignores
    // the nack, so the discard lasts until its own timer and STATUS can show it.
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_ignore_acks = 1;
      ctrl[k].rx_timeout_ok = 1;
      ctrl[k].rx_timeout = 16'd600;
      ctrl[k].rx_drop_req = ctrl[k].rx_drop_req + 8'd1;
    end
    step(40);
    reg_read(0, REG_STATUS, value);
    if (!value[3])
      fail($sformatf("port 0 STATUS %04h does not show the ingress discarding after a lost packet", value));
    drain(1500);
    for (int k = 0; k < 8; k++) begin
      ctrl[k].rx_timeout_ok = 0;
      ctrl[k].rx_timeout = 16'd1500;
    end
    for (int k = 0; k < 8; k += 6) begin
      reg_expect(k, REG_RX_PACKETS, 16'(stat[k].rx_acked), "RX_PACKETS");
      reg_expect(k, REG_RX_CRC_ERRORS, 16'(stat[k].rx_crc_errors), "RX_CRC_ERRORS");
      reg_expect(k, REG_RX_POISONED, 16'(stat[k].rx_poisoned), "RX_POISONED");
      reg_expect(k, REG_TX_PACKETS, 16'(stat[k].tx_new_pkts), "TX_PACKETS");
      starts = stat[k].tx_replay_starts;
      reg_expect(k, REG_REPLAYS, 16'(starts), "REPLAYS");
      reg_expect(k, REG_TIMEOUTS, 16'(starts - int'(stat[k].tx_nacks)), "TIMEOUTS");
      reg_expect(k, REG_STATUS, 16'd0, "STATUS when idle");
    end

    // Test mode holds every ready output low, also while scan_en shifts. A core and a ring reset
    // then restart the relay.
    test_mode = 1'b1;
    step(4);
    scan_en = 1'b1;
    step(6);
    scan_en = 1'b0;
    step(2);
    test_mode = 1'b0;
    rst_core_n = 1'b0;
    fork
      pulse_ring(3);
      step(8);
    join
    @(negedge clk_core);
    rst_core_n = 1'b1;
    step(20);
    reg_read_after_reset(3, REG_SCRATCH, value);
    if (value != 16'd0)
      fail($sformatf("port 3 SCRATCH reads %04h after test mode and a core reset", value));
    reg_expect(3, REG_ID, 16'h1A51, "ID after test mode");
    traffic(1, 1);
    step(200);
    drain(1500);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload(0);
      "workload_one_vc": test_workload(1);
      "workload_random_vc": test_workload_random_vc();
      "rate_after_reset": test_rate_after_reset();
      "crc_late": test_crc_late();
      "replay_window": test_replay_window();
      "replay_release_all": test_replay_release_all();
      "poison": test_poison();
      "credits": test_credits();
      "credits_ceiling": test_credits_ceiling();
      "replay_one_credit": test_replay_one_credit();
      "reset_core": test_reset_core();
      "reset_half": test_reset_half();
      "reset_quarter": test_reset_quarter();
      "ring_reset": test_ring_reset();
      "replay_timer": test_replay_timer();
      "replay_ack_expiry": test_replay_ack_expiry();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void split_names(input string text, ref string names[$]);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > from)
          names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // Main sequence
  initial begin
    logic [127:0] check;
    string        tests[$];
    errors = 0;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 30000;

    check = '0;
    check[71:0] = 72'h393837363534333231;
    if (~crc32c_data(32'hFFFFFFFF, check, 9) != 32'hE3069283)
      fail($sformatf("CRC-32C of \"123456789\" is %08h, expected E3069283", ~crc32c_data(32'hFFFFFFFF, check, 9)));

    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_quarter_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'd0;
    for (int k = 0; k < 8; k++)
      ctrl[k] = ctrl_default();
    step(12);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_half_n = 1'b1;
    rst_quarter_n = 1'b1;
    rst_core_n = 1'b1;
    step(20);

    // A run may name several tests, separated by commas, with a core reset between them
    split_names(run_name, tests);
    if (tests.size() == 0)
      fail("no test named");
    foreach (tests[i]) begin
      if (i > 0) begin
        for (int k = 0; k < 8; k++)
          ctrl[k] = ctrl_fresh(ctrl[k]);
        pulse_core(4);
        step(20);
        $display("%s: cycle %0d", tests[i], cycle);
      end
      run_test(tests[i]);
    end

    step(10);
    for (int k = 0; k < 8; k++)
      errors += stat[k].errors;
    $display("%s: %0d cycles", run_name, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", run_name, errors);
    $finish;
  end

endmodule
