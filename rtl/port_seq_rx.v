// Receive sequence check, rollback after a bad CRC, and the ack and nack register.
// At C1 every head is compared with the expected link sequence number: a match is accepted, a
// duplicate is acked again and a gap is nacked once before the port discards until the expected
// packet arrives. Ack and nack events travel with the flits and are made at C2 next to the CRC
// verdict, so nothing is acked before every earlier tail has been checked, and a duplicate is
// acked with the last packet that passed. A bad CRC sets the
// expected number back to that packet one cycle later and kills everything taken after its tail.
module port_seq_rx (
  input         clk,
  input         rst_n,

  input  [1:0]  frame_valid,
  input  [1:0]  frame_head,
  input  [1:0]  frame_tail,
  input  [23:0] frame_seq,
  output [1:0]  frame_accept,
  input  [1:0]  check_good,
  input  [1:0]  check_poisoned,
  output        kill,

  output        phy_rx_ack_valid,
  output        phy_rx_ack_nack,
  output [11:0] phy_rx_ack_seq,

  output [15:0] cnt_rx_packets,
  output [15:0] cnt_rx_crc_errors,
  output [15:0] cnt_rx_poisoned,
  output        status_discarding
);

  // C1 state
  reg [11:0] expected;
  reg [11:0] expected_next;
  reg discarding;
  reg packet_accept;
  reg [11:0] packet_seq;
  reg rollback;
  reg [11:0] rollback_seq;

  wire [11:0] seq0 = frame_seq[11:0];
  wire [11:0] seq1 = frame_seq[23:12];
  wire [11:0] expected_plus2 = expected + 12'd2;
  wire [11:0] expected_plus3 = expected + 12'd3;

  // A head is behind the expected number when it trails it by 1 to 2047.
  wire [11:0] ahead0 = seq0 - expected;
  wire [11:0] ahead1_same = seq1 - expected;
  wire [11:0] ahead1_next = seq1 - expected_next;
  wire behind0 = ahead0 > 12'd2048;
  wire behind1_same = ahead1_same > 12'd2048;
  wire behind1_next = ahead1_next > 12'd2048;

  // lane 0
  wire head0 = frame_valid[0] & frame_head[0];
  wire match0 = seq0 == expected;
  wire accept0 = head0 ? match0 : packet_accept;
  wire advance0 = head0 & match0;
  wire duplicate0 = head0 & ~match0 & behind0;
  wire gap0 = head0 & ~match0 & ~behind0 & ~discarding;
  wire discarding0 = head0 ? ~match0 & (discarding | ~behind0) : discarding;
  wire [11:0] packet_seq0 = head0 ? seq0 : packet_seq;

  // lane 1
  wire head1 = frame_valid[1] & frame_head[1];
  wire match1 = advance0 ? seq1 == expected_next : seq1 == expected;
  wire behind1 = advance0 ? behind1_next : behind1_same;
  wire accept1 = head1 ? match1 : accept0;
  wire advance1 = head1 & match1;
  wire duplicate1 = head1 & ~match1 & behind1;
  wire gap1 = head1 & ~match1 & ~behind1 & ~discarding0;
  wire discarding1 = head1 ? ~match1 & (discarding0 | ~behind1) : discarding0;
  wire [11:0] packet_seq1 = head1 ? seq1 : packet_seq0;

  assign frame_accept = {accept1, accept0};

  always @(posedge clk) begin
    if (!rst_n) begin
      expected <= 12'd0;
      expected_next <= 12'd1;
      discarding <= 1'b0;
      packet_accept <= 1'b0;
      packet_seq <= 12'd0;
    end else if (rollback) begin
      expected <= rollback_seq;
      expected_next <= rollback_seq + 12'd1;
      discarding <= 1'b1;
      packet_accept <= 1'b0;
    end else begin
      if (advance0 & advance1) begin
        expected <= expected_plus2;
        expected_next <= expected_plus3;
      end else if (advance0 | advance1) begin
        expected <= expected_next;
        expected_next <= expected_plus2;
      end
      discarding <= discarding1;
      if (frame_valid[1])
        packet_accept <= accept1;
      else if (frame_valid[0])
        packet_accept <= accept0;
      packet_seq <= packet_seq1;
    end
  end

  // C1 events towards C2
  reg [1:0] c1_tail;
  reg [1:0] c1_keep;
  reg [1:0] c1_duplicate;
  reg [1:0] c1_gap;
  reg [23:0] c1_seq;

  always @(posedge clk) begin
    if (!rst_n) begin
      c1_tail <= 2'b00;
      c1_keep <= 2'b00;
      c1_duplicate <= 2'b00;
      c1_gap <= 2'b00;
      c1_seq <= 24'd0;
    end else begin
      c1_tail <= frame_valid & frame_tail;
      c1_keep <= frame_valid & frame_accept & {2{~rollback}};
      c1_duplicate <= {duplicate1, duplicate0} & {2{~rollback}};
      c1_gap <= {gap1, gap0} & {2{~rollback}};
      // tails carry their packet number and gaps the expected one; duplicates get theirs at C2
      c1_seq[11:0] <= gap0 ? expected : packet_seq0;
      c1_seq[23:12] <= gap1 ? (advance0 ? expected_next : expected) : packet_seq1;
    end
  end

  // C2 verdicts
  wire [1:0] checked = c1_tail & c1_keep;
  wire [1:0] bad = checked & ~check_good & ~check_poisoned;
  wire [1:0] live = {~bad[0], 1'b1} & {2{~rollback}};
  wire [1:0] passed = checked & ~bad & live;

  // A duplicate is acked again with the last packet that passed its check, lane 0's included.
  // The expected number less one is not safe, because that packet may still wait for its CRC.
  // Lane 1 counts lane 0's tail without its verdict: a bad one drops lane 1's events anyway.
  // The last passed number is kept from the event registers, off the CRC compare's path.
  reg any_passed;
  reg [11:0] last_passed;
  reg [1:0] event_good;
  reg [1:0] event_poisoned;
  reg [23:0] event_seq;
  wire [1:0] event_passed = event_good | event_poisoned;
  wire [11:0] passed_seq = event_passed[1] ? event_seq[23:12] : event_seq[11:0];
  wire passed_before = any_passed | |event_passed;
  wire [11:0] passed_latest = |event_passed ? passed_seq : last_passed;
  wire [1:0] duplicate_known = c1_duplicate & {passed_before | checked[0], passed_before};
  wire [23:0] duplicate_seq = {checked[0] ? c1_seq[11:0] : passed_latest, passed_latest};

  always @(posedge clk) begin
    if (!rst_n) begin
      any_passed <= 1'b0;
      last_passed <= 12'd0;
    end else if (|event_passed) begin
      any_passed <= 1'b1;
      last_passed <= passed_seq;
    end
  end

  wire [1:0] ack_lane = passed | (duplicate_known & live);
  wire [1:0] nack_lane = (bad | c1_gap) & live;

  always @(posedge clk) begin
    if (!rst_n) begin
      rollback <= 1'b0;
      rollback_seq <= 12'd0;
    end else begin
      rollback <= |(bad & live);
      rollback_seq <= (bad[0] & live[0]) ? c1_seq[11:0] : c1_seq[23:12];
    end
  end

  assign kill = rollback;

  // C2 event registers
  reg [1:0] event_ack;
  reg [1:0] event_nack;
  reg [1:0] event_bad;

  always @(posedge clk) begin
    if (!rst_n) begin
      event_ack <= 2'b00;
      event_nack <= 2'b00;
      event_good <= 2'b00;
      event_poisoned <= 2'b00;
      event_bad <= 2'b00;
      event_seq <= 24'd0;
    end else begin
      event_ack <= ack_lane;
      event_nack <= nack_lane;
      event_good <= checked & check_good & live;
      event_poisoned <= checked & check_poisoned & live;
      event_bad <= bad & live;
      event_seq[11:0] <= c1_duplicate[0] ? duplicate_seq[11:0] : c1_seq[11:0];
      event_seq[23:12] <= c1_duplicate[1] ? duplicate_seq[23:12] : c1_seq[23:12];
    end
  end

  // C3 merge: the later lane's outcome wins, but a nack is never replaced
  wire new_nack = |event_nack;
  wire [11:0] new_nack_seq = event_nack[1] ? event_seq[23:12] : event_seq[11:0];
  wire new_ack = event_ack[1] | (event_ack[0] & ~event_nack[1]);
  wire [11:0] new_ack_seq = event_ack[1] ? event_seq[23:12] : event_seq[11:0];

  reg pending_nack;
  reg [11:0] pending_nack_seq;
  reg pending_ack;
  reg [11:0] pending_ack_seq;
  reg ack_valid;
  reg ack_nack;
  reg [11:0] ack_seq;

  // An ack that came before a nack is covered by it and is dropped; one after it is kept.
  wire ack_after_nack = event_ack[1] & event_nack[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_nack <= 1'b0;
      pending_nack_seq <= 12'd0;
      pending_ack <= 1'b0;
      pending_ack_seq <= 12'd0;
      ack_valid <= 1'b0;
      ack_nack <= 1'b0;
      ack_seq <= 12'd0;
    end else if (pending_nack) begin
      ack_valid <= 1'b1;
      ack_nack <= 1'b1;
      ack_seq <= pending_nack_seq;
      pending_nack <= new_nack;
      pending_nack_seq <= new_nack_seq;
      if (new_ack) begin
        pending_ack <= 1'b1;
        pending_ack_seq <= new_ack_seq;
      end else if (new_nack) begin
        pending_ack <= 1'b0;
      end
    end else if (new_nack) begin
      ack_valid <= 1'b1;
      ack_nack <= 1'b1;
      ack_seq <= new_nack_seq;
      pending_ack <= ack_after_nack;
      pending_ack_seq <= new_ack_seq;
    end else if (new_ack) begin
      ack_valid <= 1'b1;
      ack_nack <= 1'b0;
      ack_seq <= new_ack_seq;
      pending_ack <= 1'b0;
    end else begin
      ack_valid <= pending_ack;
      ack_nack <= 1'b0;
      ack_seq <= pending_ack_seq;
      pending_ack <= 1'b0;
    end
  end

  assign phy_rx_ack_valid = ack_valid;
  assign phy_rx_ack_nack = ack_nack;
  assign phy_rx_ack_seq = ack_seq;

  // counters
  reg [15:0] packets;
  reg [15:0] crc_errors;
  reg [15:0] poisoned;

  always @(posedge clk) begin
    if (!rst_n) begin
      packets <= 16'd0;
      crc_errors <= 16'd0;
      poisoned <= 16'd0;
    end else begin
      packets <= packets + {15'd0, event_good[0] | event_poisoned[0]} + {15'd0, event_good[1] | event_poisoned[1]};
      crc_errors <= crc_errors + {15'd0, |event_bad};
      poisoned <= poisoned + {15'd0, event_poisoned[0]} + {15'd0, event_poisoned[1]};
    end
  end

  assign cnt_rx_packets = packets;
  assign cnt_rx_crc_errors = crc_errors;
  assign cnt_rx_poisoned = poisoned;
  assign status_discarding = discarding;

endmodule
