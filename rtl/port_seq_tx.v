// Transmit sequence table, ack and nack processing and the replay timer.
// Every head that leaves for the first time takes the next link sequence number, and its egress
// flit number and VC are kept in a 128-entry table until an ack or nack releases it. A nack, or the timer
// running out, asks the transmit unit for a replay from the oldest outstanding packet; the table
// also serves the replay's head lookups.
module port_seq_tx (
  input         clk,
  input         rst_n,
  input         scan_en,

  // link partner acks
  input         ack_valid,
  input         ack_nack,
  input  [11:0] ack_seq,

  // heads numbered this cycle
  input  [1:0]  head_launch,
  input  [10:0] head_flit,
  input  [5:0]  head_vc,

  input         replay_busy,
  input         walk_active,
  input  [15:0] replay_timeout,

  // table reads for the replay, entries read_index and read_index + 1, as {VC, flit}
  input  [6:0]  read_index,
  output [13:0] read_entry0,
  output [13:0] read_entry1,

  output [11:0] seq_next,
  output [2:0]  table_free,
  output [10:0] oldest_flit,
  output        replay_go,
  output [11:0] replay_seq,

  output [15:0] cnt_tx_packets,
  output [15:0] cnt_replays,
  output [15:0] cnt_timeouts,
  output        table_full
);

  reg [11:0] next_seq;
  reg [11:0] oldest_seq;

  assign seq_next = next_seq;

  // numbering, the launch selecting among sums made ahead
  wire [11:0] seq_plus1 = next_seq + 12'd1;
  wire [11:0] seq_plus2 = next_seq + 12'd2;

  always @(posedge clk) begin
    if (!rst_n)
      next_seq <= 12'd0;
    else if (head_launch == 2'b11)
      next_seq <= seq_plus2;
    else if (head_launch != 2'b00)
      next_seq <= seq_plus1;
  end

  // Table writes are registered first: a launch is known late in the cycle and would otherwise
  // reach every entry's clock gate. Port 0 forwards the pending writes. The lane 1 head, when
  // there is one, is always the flit after lane 0's and takes the number after lane 0's head.
  reg [1:0] write_valid;
  reg write_both;
  reg [6:0] write_seq;
  reg [10:0] write_flit;
  reg [5:0] write_vc;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 2'b00;
      write_both <= 1'b0;
      write_seq <= 7'd0;
      write_flit <= 11'd0;
      write_vc <= 6'd0;
    end else begin
      write_valid <= head_launch;
      write_both <= head_launch[0];
      write_seq <= next_seq[6:0];
      write_flit <= head_flit;
      write_vc <= head_vc;
    end
  end

  wire [6:0] write_index0 = write_seq;
  wire [6:0] write_index1 = write_seq + {6'd0, write_both};
  wire [13:0] write_entry0 = {write_vc[2:0], write_flit};
  wire [13:0] write_entry1 = {write_vc[5:3], write_flit + 11'd1};

  // Table entries in two banks by the parity of the sequence number. The two heads of one cycle
  // and the two entries a replay reads at once always fall into different banks.
  wire [1:0] lane_even = write_valid & ~{write_index1[0], write_index0[0]};
  wire [1:0] lane_odd = write_valid & {write_index1[0], write_index0[0]};
  wire even_write = lane_even != 2'b00;
  wire odd_write = lane_odd != 2'b00;
  wire [5:0] even_write_index = lane_even[0] ? write_index0[6:1] : write_index1[6:1];
  wire [5:0] odd_write_index = lane_odd[0] ? write_index0[6:1] : write_index1[6:1];
  wire [13:0] even_write_entry = lane_even[0] ? write_entry0 : write_entry1;
  wire [13:0] odd_write_entry = lane_odd[0] ? write_entry0 : write_entry1;
  wire [13:0] even_stored [0:63];
  wire [13:0] odd_stored [0:63];

  genvar e;

  generate
    for (e = 0; e < 64; e = e + 1) begin : entry
      wire even_clk;
      wire odd_clk;
      reg [13:0] even_entry;
      reg [13:0] odd_entry;

      lanai_clock_gate even_gate (
        .clk(clk),
        .enable(even_write && even_write_index == e),
        .test_enable(scan_en),
        .gclk(even_clk)
      );

      lanai_clock_gate odd_gate (
        .clk(clk),
        .enable(odd_write && odd_write_index == e),
        .test_enable(scan_en),
        .gclk(odd_clk)
      );

      always @(posedge even_clk) begin
        even_entry <= even_write_entry;
      end

      always @(posedge odd_clk) begin
        odd_entry <= odd_write_entry;
      end

      assign even_stored[e] = even_entry;
      assign odd_stored[e] = odd_entry;
    end
  endgenerate

  // One read per bank, as one-hot AND-OR selects. The replay walker reads two neighbouring
  // entries while a replay sends; otherwise the oldest head is read. No new flit leaves during a
  // replay, so the window base may lag until it ends.
  wire [6:0] first_index = walk_active ? read_index : oldest_seq[6:0];
  wire [5:0] even_index = first_index[6:1] + {5'd0, first_index[0]};
  wire [5:0] odd_index = first_index[6:1];
  wire [63:0] even_select = 64'd1 << even_index;
  wire [63:0] odd_select = 64'd1 << odd_index;
  reg [13:0] even_read;
  reg [13:0] odd_read;
  integer r;

  always @* begin
    even_read = 14'd0;
    odd_read = 14'd0;
    for (r = 0; r < 64; r = r + 1) begin
      even_read = even_read | ({14{even_select[r]}} & even_stored[r]);
      odd_read = odd_read | ({14{odd_select[r]}} & odd_stored[r]);
    end
  end

  wire [13:0] first_read = first_index[0] ? odd_read : even_read;
  wire forward0 = write_valid[0] && write_index0 == first_index;
  wire forward1 = write_valid[1] && write_index1 == first_index;

  assign read_entry0 = forward1 ? write_entry1 : forward0 ? write_entry0 : first_read;
  assign read_entry1 = first_index[0] ? even_read : odd_read;

  // ack input register
  reg ack_in_valid;
  reg ack_in_nack;
  reg [11:0] ack_in_seq;

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_in_valid <= 1'b0;
      ack_in_nack <= 1'b0;
      ack_in_seq <= 12'd0;
    end else begin
      ack_in_valid <= ack_valid;
      ack_in_nack <= ack_nack;
      ack_in_seq <= ack_seq;
    end
  end

  // outstanding check
  wire [11:0] outstanding = next_seq - oldest_seq;
  wire [11:0] ack_distance = ack_in_seq - oldest_seq;
  wire ack_outstanding = ack_in_valid && ack_distance < outstanding;
  wire any_outstanding = outstanding != 12'd0;

  reg replay_request;
  reg timer_request;
  reg replay_start;
  reg [11:0] replay_from;
  wire busy = replay_busy | replay_request | replay_start;

  // timer in core cycles
  reg [15:0] timeout;
  reg [19:0] timer;
  wire [19:0] timer_limit = {timeout, 4'd0};
  wire timer_on = timeout != 16'd0;
  wire timer_expired = timer_on && any_outstanding && !busy && timer >= timer_limit;

  // An ack that releases a packet restarts the timer, also in the cycle in which it expires.
  // Otherwise the replay would start from the released packet while the window base has moved on.
  wire release_ack = ack_outstanding && !ack_in_nack;
  wire release_nack = ack_outstanding && ack_in_nack && !busy;
  wire release_timer = timer_expired && !release_nack && !release_ack;

  always @(posedge clk) begin
    if (!rst_n)
      timeout <= 16'd0;
    else
      timeout <= replay_timeout;
  end

  always @(posedge clk) begin
    if (!rst_n)
      timer <= 20'd0;
    else if (!timer_on || !any_outstanding || busy || release_ack || release_nack || release_timer)
      timer <= 20'd0;
    else
      timer <= timer + 20'd1;
  end

  // release and replay start
  always @(posedge clk) begin
    if (!rst_n)
      oldest_seq <= 12'd0;
    else if (release_ack)
      oldest_seq <= ack_in_seq + 12'd1;
    else if (release_nack)
      oldest_seq <= ack_in_seq;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      replay_request <= 1'b0;
      timer_request <= 1'b0;
      replay_start <= 1'b0;
      replay_from <= 12'd0;
    end else begin
      replay_request <= release_nack | release_timer;
      timer_request <= release_timer;
      replay_start <= replay_request;
      if (release_nack)
        replay_from <= ack_in_seq;
      else if (release_timer)
        replay_from <= oldest_seq;
    end
  end

  assign replay_go = replay_start;
  assign replay_seq = replay_from;

  // Read the oldest head one cycle after the pointer moves. The lag only makes the window
  // smaller. With nothing outstanding the base follows the next flit, so that an ack that
  // empties the table, or a replay whose packets were all released, opens the window at once.
  reg [10:0] oldest;

  always @(posedge clk) begin
    if (!rst_n)
      oldest <= 11'd0;
    else if (any_outstanding) begin
      if (!walk_active)
        oldest <= read_entry0[10:0];
    end else if (head_launch == 2'b10)
      oldest <= head_flit + 11'd1;
    else
      oldest <= head_flit;
  end

  assign oldest_flit = oldest;

  // free entries, saturated at four
  reg [2:0] free;
  reg full;
  wire [7:0] free_entries = 8'd128 - outstanding[7:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      free <= 3'd4;
      full <= 1'b0;
    end else begin
      free <= (free_entries > 8'd4) ? 3'd4 : free_entries[2:0];
      full <= outstanding[7];
    end
  end

  assign table_free = free;
  assign table_full = full;

  // counters, from the registered table writes and replay request
  reg [15:0] tx_packets;
  reg [15:0] replays;
  reg [15:0] timeouts;

  always @(posedge clk) begin
    if (!rst_n) begin
      tx_packets <= 16'd0;
      replays <= 16'd0;
      timeouts <= 16'd0;
    end else begin
      tx_packets <= tx_packets + {15'd0, write_valid[0]} + {15'd0, write_valid[1]};
      if (replay_request)
        replays <= replays + 16'd1;
      if (timer_request)
        timeouts <= timeouts + 16'd1;
    end
  end

  assign cnt_tx_packets = tx_packets;
  assign cnt_replays = replays;
  assign cnt_timeouts = timeouts;

endmodule
