// Replay unpacker: rebuilds head, tail and VC of replayed flits and queues them for the PHY.
// Pairs arrive in order, at most one per core cycle, and we compare their egress numbers with the
// next three heads of the sequence table, which a small lookahead queue keeps filled. A head takes
// its VC from its own bits [14:12], and the other flits of its packet inherit it.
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
  output [6:0]   table_index,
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
  wire [11:0] look [0:2];
  reg [1:0] look_count;
  reg [11:0] fill_seq;
  reg [11:0] heads_left;

  assign table_index = fill_seq[6:0];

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

      reg [11:0] entry;

      always @(posedge clk) begin
        if (!rst_n || replay_begin)
          entry <= 12'd0;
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
  // Flit data sits in two banks by position parity, so each bank takes one flit per cycle and
  // needs no shifting. Head, tail and VC shift through a narrow queue, which keeps the two oldest
  // flags in registers for the credit check.
  localparam HALF = FIFO_FLITS / 2;

  reg [3:0] count;
  reg [2:0] write_pos;
  reg [2:0] read_pos;
  wire [1:0] pushes = walk ? (two ? 2'd2 : 2'd1) : 2'd0;
  wire [1:0] pops = {1'b0, pop[0]} + {1'b0, pop[1]};
  wire [3:0] remain = count - {2'd0, pops};

  wire [127:0] even_in = write_pos[0] ? data1 : data0;
  wire [127:0] odd_in = write_pos[0] ? data0 : data1;
  wire [1:0] even_index = write_pos[0] ? write_pos[2:1] + 2'd1 : write_pos[2:1];
  wire [1:0] odd_index = write_pos[2:1];
  wire even_write = write_pos[0] ? pushes == 2'd2 : pushes != 2'd0;
  wire odd_write = write_pos[0] ? pushes != 2'd0 : pushes == 2'd2;
  wire [127:0] even_data [0:HALF-1];
  wire [127:0] odd_data [0:HALF-1];

  generate
    for (i = 0; i < HALF; i = i + 1) begin : bank
      wire even_clk;
      wire odd_clk;
      reg [127:0] even_entry;
      reg [127:0] odd_entry;

      lanai_clock_gate even_gate (
        .clk(clk),
        .enable(even_write && even_index == i),
        .test_enable(scan_en),
        .gclk(even_clk)
      );

      lanai_clock_gate odd_gate (
        .clk(clk),
        .enable(odd_write && odd_index == i),
        .test_enable(scan_en),
        .gclk(odd_clk)
      );

      always @(posedge even_clk) begin
        even_entry <= even_in;
      end

      always @(posedge odd_clk) begin
        odd_entry <= odd_in;
      end

      assign even_data[i] = even_entry;
      assign odd_data[i] = odd_entry;
    end
  endgenerate

  wire [1:0] even_read = read_pos[0] ? read_pos[2:1] + 2'd1 : read_pos[2:1];
  wire [127:0] even_out = even_data[even_read];
  wire [127:0] odd_out = odd_data[read_pos[2:1]];

  assign out_data = read_pos[0] ? {even_out, odd_out} : {odd_out, even_out};

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      write_pos <= 3'd0;
      read_pos <= 3'd0;
    end else if (replay_begin) begin
      count <= 4'd0;
      write_pos <= 3'd0;
      read_pos <= 3'd0;
    end else begin
      count <= remain + {2'd0, pushes};
      write_pos <= write_pos + {1'b0, pushes};
      read_pos <= read_pos + {1'b0, pops};
    end
  end

  // flags queue
  localparam FLAGS = 5;

  wire [FLAGS-1:0] flags [0:FIFO_FLITS+1];
  wire [FLAGS-1:0] push_flags0 = {vc0, tail0, head0};
  wire [FLAGS-1:0] push_flags1 = {vc1, tail1, head1};

  assign flags[FIFO_FLITS] = {FLAGS{1'b0}};
  assign flags[FIFO_FLITS+1] = {FLAGS{1'b0}};

  generate
    for (i = 0; i < FIFO_FLITS; i = i + 1) begin : queue
      wire take0 = pushes != 2'd0 && remain == i;
      wire take1 = pushes == 2'd2 && remain + 4'd1 == i;
      reg [FLAGS-1:0] value;

      always @(posedge clk) begin
        if (!rst_n)
          value <= {FLAGS{1'b0}};
        else if (take0)
          value <= push_flags0;
        else if (take1)
          value <= push_flags1;
        else if (pop == 2'b11)
          value <= flags[i + 2];
        else if (pop == 2'b01)
          value <= flags[i + 1];
      end

      assign flags[i] = value;
    end
  endgenerate

  assign fifo_count = count;
  assign out_head = {flags[1][0], flags[0][0]};
  assign out_tail = {flags[1][1], flags[0][1]};
  assign out_vc = {flags[1][4:2], flags[0][4:2]};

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
