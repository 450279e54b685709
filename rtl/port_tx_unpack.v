// Replay walker: rebuilds head, tail and VC of each replayed pair and paces its read by credits.
// We walk the egress numbers one pair per core cycle and compare them with the next three heads
// of the sequence table, which a small lookahead queue keeps filled. A pair is granted once the
// transmit credits of its flits are spent, so its data can go to the PHY lanes as it returns.
// When only the first flit has a credit, it is granted alone and the second is offered next.
// A half-domain reset rewinds the walk to the last delivered flit, and the flits already paid for
// are granted again without paying twice.
module port_tx_unpack (
  input          clk,
  input          rst_n,

  // replay range
  input          replay_begin,
  input  [10:0]  first_flit,
  input  [10:0]  last_flit,
  input  [11:0]  first_seq,
  input  [11:0]  end_seq,

  // sequence table, {VC, flit} of entries table_index and table_index + 1
  output [6:0]   table_index,
  input  [13:0]  table_entry0,
  input  [13:0]  table_entry1,

  // pair under the walk
  // Tag bits: 0 two flits, 1 upper flit only, 2 head0, 3 tail0, 6:4 vc0, 7 head1, 8 tail1, 11:9 vc1.
  output         walk_ready,
  output [1:0]   walk_paid,
  output [8:0]   walk_pair,
  output [11:0]  walk_tag,
  input          walk_grant,
  input          walk_split,

  // pairs handed to the PHY lanes
  input          delivered,
  input          delivered_two,
  input  [1:0]   delivered_heads,
  input  [2:0]   delivered_vc,
  input          rewind
);

  // The state is random until reset has acted, so the checks below wait for it.
  reg checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // head lookahead queue, entries {valid, VC, flit}
  wire [14:0] look [0:2];
  reg [1:0] look_count;
  reg [11:0] fill_seq;
  reg [11:0] heads_left;
  reg [11:0] last_seq;

  assign table_index = fill_seq[6:0];

  // walk position
  reg [10:0] walk_flit;
  reg [10:0] walk_left;
  reg [2:0] current_vc;

  wire [10:0] flit_plus1 = walk_flit + 11'd1;
  wire [10:0] flit_plus2 = walk_flit + 11'd2;
  wire upper_only = walk_flit[0];
  wire two = !upper_only && walk_left != 11'd1;

  // head matches
  wire [10:0] look_flit0 = look[0][10:0];
  wire [10:0] look_flit1 = look[1][10:0];
  wire [10:0] look_flit2 = look[2][10:0];
  wire a_at0 = look[0][14] && look_flit0 == walk_flit;
  wire a_at1 = look[0][14] && look_flit0 == flit_plus1;
  wire a_at2 = look[0][14] && look_flit0 == flit_plus2;
  wire b_at1 = look[1][14] && look_flit1 == flit_plus1;
  wire b_at2 = look[1][14] && look_flit1 == flit_plus2;
  wire c_at2 = look[2][14] && look_flit2 == flit_plus2;

  wire head0 = a_at0;
  wire next_at1 = head0 ? b_at1 : a_at1;
  wire head1 = two && next_at1;
  wire next_at2 = head0 ? (head1 ? c_at2 : b_at2) : (head1 ? b_at2 : a_at2);
  wire tail0 = next_at1 || walk_left == 11'd1;
  wire tail1 = next_at2 || walk_left == 11'd2;
  wire [2:0] vc0 = head0 ? look[0][13:11] : current_vc;
  wire [2:0] vc1 = head1 ? (head0 ? look[1][13:11] : look[0][13:11]) : vc0;

  // Entries past the last outstanding head are loaded as invalid, so the walk needs a full queue
  // only while heads remain.
  wire look_ready = look_count == 2'd3 || heads_left == 12'd0;

  // The offered pair sits in a register, one step ahead of the walk, so that the head compares
  // stay out of the grant and credit path.
  reg offer_valid;
  reg [8:0] offer_pair;
  reg [11:0] offer_tag;
  wire taken = walk_grant && !walk_split;
  wire step = (taken || !offer_valid) && look_ready && walk_left != 11'd0 && !rewind;

  always @(posedge clk) begin
    if (!rst_n || replay_begin || rewind)
      offer_valid <= 1'b0;
    else if (step)
      offer_valid <= 1'b1;
    else if (taken)
      offer_valid <= 1'b0;
  end

  // after a split grant, the second flit alone
  wire [11:0] upper_tag = {offer_tag[11:9], 2'b00, offer_tag[11:7], 2'b10};

  always @(posedge clk) begin
    if (step) begin
      offer_pair <= walk_flit[9:1];
      offer_tag <= {vc1, tail1, head1, vc0, tail0, head0, upper_only, two};
    end else if (walk_split) begin
      offer_tag <= upper_tag;
    end
  end

  assign walk_ready = offer_valid;
  assign walk_pair = offer_pair;
  assign walk_tag = offer_tag;

  wire [1:0] used = step ? ({1'b0, head0} + {1'b0, head1}) : 2'd0;

  // delivered position, where a rewind resumes
  reg [10:0] mark_flit;
  reg [10:0] mark_left;
  reg [11:0] mark_seq;
  reg [2:0] mark_vc;
  reg [4:0] in_flight;
  reg [4:0] paid;

  wire [10:0] delivered_flits = delivered_two ? 11'd2 : 11'd1;
  wire [11:0] delivered_head_count = {11'd0, delivered_heads[0]} + {11'd0, delivered_heads[1]};
  wire [4:0] granted_flits = !walk_grant ? 5'd0 : (offer_tag[0] && !walk_split) ? 5'd2 : 5'd1;
  wire [4:0] prepaid_flits = (paid < granted_flits) ? paid : granted_flits;

  assign walk_paid = {paid > 5'd1, paid != 5'd0};

  always @(posedge clk) begin
    if (!rst_n) begin
      walk_flit <= 11'd0;
      walk_left <= 11'd0;
      current_vc <= 3'd0;
      last_seq <= 12'd0;
    end else if (replay_begin) begin
      walk_flit <= first_flit;
      walk_left <= last_flit - first_flit + 11'd1;
      last_seq <= end_seq;
    end else if (rewind) begin
      walk_flit <= mark_flit;
      walk_left <= mark_left;
      current_vc <= mark_vc;
    end else if (step) begin
      walk_flit <= two ? flit_plus2 : flit_plus1;
      walk_left <= walk_left - (two ? 11'd2 : 11'd1);
      current_vc <= vc1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mark_flit <= 11'd0;
      mark_left <= 11'd0;
      mark_seq <= 12'd0;
      mark_vc <= 3'd0;
    end else if (replay_begin) begin
      mark_flit <= first_flit;
      mark_left <= last_flit - first_flit + 11'd1;
      mark_seq <= first_seq;
    end else if (delivered) begin
      mark_flit <= mark_flit + delivered_flits;
      mark_left <= mark_left - delivered_flits;
      mark_seq <= mark_seq + delivered_head_count;
      mark_vc <= delivered_vc;
    end
  end

  // flits granted and not delivered; after a rewind they are paid for
  always @(posedge clk) begin
    if (!rst_n || replay_begin) begin
      in_flight <= 5'd0;
      paid <= 5'd0;
    end else if (rewind) begin
      in_flight <= 5'd0;
      paid <= paid + in_flight;
    end else begin
      in_flight <= in_flight + granted_flits - (delivered ? delivered_flits[4:0] : 5'd0);
      paid <= paid - prepaid_flits;
    end
  end

  // lookahead refill, up to two entries per cycle
  wire [1:0] kept = look_count - used;
  wire load0 = heads_left != 12'd0;
  wire load1 = heads_left > 12'd1;
  wire [1:0] space = 2'd3 - kept;
  wire [1:0] loads = (space == 2'd0) ? 2'd0 : (space == 2'd1) ? {1'b0, load0} : (load1 ? 2'd2 : {1'b0, load0});
  wire [14:0] shifted [0:2];
  wire [14:0] filled [0:2];

  assign shifted[0] = (used == 2'd0) ? look[0] : (used == 2'd1) ? look[1] : look[2];
  assign shifted[1] = (used == 2'd0) ? look[1] : look[2];
  assign shifted[2] = look[2];

  genvar i;

  generate
    for (i = 0; i < 3; i = i + 1) begin : lookahead
      wire from0 = loads != 2'd0 && kept == i;
      wire from1 = loads == 2'd2 && kept + 2'd1 == i;
      reg [14:0] entry;

      assign filled[i] = from0 ? {1'b1, table_entry0} : from1 ? {1'b1, table_entry1} : (kept > i) ? shifted[i] : 15'd0;

      always @(posedge clk) begin
        if (!rst_n || replay_begin || rewind)
          entry <= 15'd0;
        else
          entry <= filled[i];
      end

      assign look[i] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      look_count <= 2'd0;
      fill_seq <= 12'd0;
      heads_left <= 12'd0;
    end else if (replay_begin) begin
      look_count <= 2'd0;
      fill_seq <= first_seq;
      heads_left <= end_seq - first_seq;
    end else if (rewind) begin
      look_count <= 2'd0;
      fill_seq <= mark_seq;
      heads_left <= last_seq - mark_seq;
    end else begin
      look_count <= kept + loads;
      fill_seq <= fill_seq + {10'd0, loads};
      heads_left <= heads_left - {10'd0, loads};
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!walk_grant || walk_ready);
      assert (!walk_split || (walk_grant && offer_tag[0]));
      assert (!delivered || in_flight != 5'd0 || walk_grant);
    end
  end

endmodule
