// Replay unpacker: rebuilds head, tail and VC of replayed flits and queues them for the PHY.
// Pairs arrive in order, one per core cycle at most. We walk the egress numbers from the first
// replayed flit and compare them with the next three heads of the sequence table, which a small
// lookahead queue keeps filled from two table read ports. A head takes its VC from its own
// bits [14:12], and the other flits of the packet inherit it. The read-ahead FIFO shifts, so the
// two oldest flits always sit in entries 0 and 1.
module port_tx_unpack #(
  parameter FIFO_FLITS = 8
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  // replay range
  input          replay_begin,
  input  [10:0]  first_flit,
  input  [10:0]  last_flit,
  input          last_closed,
  input  [11:0]  first_seq,
  input  [11:0]  end_seq,

  // sequence table
  output [6:0]   table_index0,
  output [6:0]   table_index1,
  input  [10:0]  table_flit0,
  input  [10:0]  table_flit1,

  // pairs read back
  input          pair_valid,
  input  [255:0] pair_data,

  // FIFO head
  input  [1:0]   pop,
  output [3:0]   fifo_count,
  output [255:0] out_data,
  output [1:0]   out_head,
  output [1:0]   out_tail,
  output [5:0]   out_vc
);

  // head lookahead queue: entry flit number and valid
  reg [11:0] look [0:2];
  reg [1:0] look_count;
  reg [11:0] fill_seq;
  reg [11:0] heads_left;

  assign table_index0 = fill_seq[6:0];
  assign table_index1 = fill_seq[6:0] + 7'd1;

  // walker position
  reg [10:0] walk_flit;
  reg [10:0] walk_left;
  reg closed;
  reg [2:0] current_vc;

  wire [10:0] flit_plus1 = walk_flit + 11'd1;
  wire [10:0] flit_plus2 = walk_flit + 11'd2;
  wire lower = !walk_flit[0];
  wire two = lower && walk_left != 11'd1;
  wire [127:0] data0 = lower ? pair_data[127:0] : pair_data[255:128];
  wire [127:0] data1 = pair_data[255:128];

  // head matches
  wire [10:0] look_flit0 = look[0][10:0];
  wire [10:0] look_flit1 = look[1][10:0];
  wire [10:0] look_flit2 = look[2][10:0];
  wire a_at0 = look[0][11] && look_flit0 == walk_flit;
  wire a_at1 = look[0][11] && look_flit0 == flit_plus1;
  wire a_at2 = look[0][11] && look_flit0 == flit_plus2;
  wire b_at1 = look[1][11] && look_flit1 == flit_plus1;
  wire b_at2 = look[1][11] && look_flit1 == flit_plus2;
  wire c_at2 = look[2][11] && look_flit2 == flit_plus2;

  wire head0 = a_at0;
  wire next_at1 = head0 ? b_at1 : a_at1;
  wire head1 = two && next_at1;
  wire next_at2 = head0 ? (head1 ? c_at2 : b_at2) : (head1 ? b_at2 : a_at2);
  wire tail0 = next_at1 || (walk_left == 11'd1 && closed);
  wire tail1 = next_at2 || (walk_left == 11'd2 && closed);
  wire [2:0] vc0 = head0 ? data0[14:12] : current_vc;
  wire [2:0] vc1 = head1 ? data1[14:12] : vc0;

  wire walk = pair_valid;
  wire [1:0] used = walk ? ({1'b0, head0} + {1'b0, head1}) : 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      walk_flit <= 11'd0;
      walk_left <= 11'd0;
      closed <= 1'b0;
      current_vc <= 3'd0;
    end else if (replay_begin) begin
      walk_flit <= first_flit;
      walk_left <= last_flit - first_flit + 11'd1;
      closed <= last_closed;
    end else if (walk) begin
      walk_flit <= two ? flit_plus2 : flit_plus1;
      walk_left <= walk_left - (two ? 11'd2 : 11'd1);
      current_vc <= two ? vc1 : vc0;
    end
  end

  // lookahead refill, up to two entries per cycle
  wire [1:0] kept = look_count - used;
  wire load0 = heads_left != 12'd0;
  wire load1 = heads_left > 12'd1;
  wire [1:0] space = 2'd3 - kept;
  wire [1:0] loads = (space == 2'd0) ? 2'd0 : (space == 2'd1) ? {1'b0, load0} : (load1 ? 2'd2 : {1'b0, load0});
  wire [11:0] shifted [0:2];
  wire [11:0] filled [0:2];

  assign shifted[0] = (used == 2'd0) ? look[0] : (used == 2'd1) ? look[1] : look[2];
  assign shifted[1] = (used == 2'd0) ? look[1] : look[2];
  assign shifted[2] = look[2];

  genvar i;

  generate
    for (i = 0; i < 3; i = i + 1) begin : lookahead
      wire from0 = loads != 2'd0 && kept == i;
      wire from1 = loads == 2'd2 && kept + 2'd1 == i;

      assign filled[i] = from0 ? {1'b1, table_flit0} : from1 ? {1'b1, table_flit1} : (kept > i) ? shifted[i] : 12'd0;

      always @(posedge clk) begin
        if (!rst_n || replay_begin)
          look[i] <= 12'd0;
        else
          look[i] <= filled[i];
      end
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
    end else begin
      look_count <= kept + loads;
      fill_seq <= fill_seq + {10'd0, loads};
      heads_left <= heads_left - {10'd0, loads};
    end
  end

  // Entries past the last outstanding head are loaded as invalid, so the walker needs a full
  // queue only while heads remain.
  wire look_ready = look_count == 2'd3 || heads_left == 12'd0;

  // read-ahead FIFO
  localparam ENTRY = 133;

  reg [3:0] count;
  wire [ENTRY-1:0] entry [0:FIFO_FLITS+1];
  wire [ENTRY-1:0] push0 = {vc0, tail0, head0, data0};
  wire [ENTRY-1:0] push1 = {vc1, tail1, head1, data1};
  wire [1:0] pushes = walk ? (two ? 2'd2 : 2'd1) : 2'd0;
  wire [1:0] pops = {1'b0, pop[0]} + {1'b0, pop[1]};
  wire [3:0] remain = count - {2'd0, pops};

  assign entry[FIFO_FLITS] = {ENTRY{1'b0}};
  assign entry[FIFO_FLITS+1] = {ENTRY{1'b0}};

  generate
    for (i = 0; i < FIFO_FLITS; i = i + 1) begin : slot
      wire shift_one = pop == 2'b01;
      wire shift_two = pop == 2'b11;
      wire take0 = pushes != 2'd0 && remain == i;
      wire take1 = pushes == 2'd2 && remain + 4'd1 == i;
      wire slot_clk;
      reg [ENTRY-1:0] value;
      wire [ENTRY-1:0] moved = shift_two ? entry[i + 2] : entry[i + 1];

      lanai_clock_gate gate (
        .clk(clk),
        .enable(take0 | take1 | ((shift_one | shift_two) && remain > i)),
        .test_enable(scan_en),
        .gclk(slot_clk)
      );

      always @(posedge slot_clk) begin
        value <= take0 ? push0 : take1 ? push1 : moved;
      end

      assign entry[i] = value;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      count <= 4'd0;
    else
      count <= remain + {2'd0, pushes};
  end

  assign fifo_count = count;
  assign out_data = {entry[1][127:0], entry[0][127:0]};
  assign out_head = {entry[1][128], entry[0][128]};
  assign out_tail = {entry[1][129], entry[0][129]};
  assign out_vc = {entry[1][132:130], entry[0][132:130]};

  // The read accounting reserves FIFO room for every pair in flight, and the lookahead fills in
  // two cycles while the first read is still on its way.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!walk || look_ready);
      assert ({2'd0, pushes} + remain <= FIFO_FLITS);
      assert ({2'd0, pops} <= count);
    end
  end

endmodule
