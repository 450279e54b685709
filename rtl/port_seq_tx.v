// Transmit sequence table, ack and nack processing and the replay timer.
// Every head that leaves for the first time takes the next link sequence number, and its egress
// flit number is kept in a 128-entry table until an ack or nack releases it. A nack, or the timer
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
  input  [10:0] head_flit0,
  input  [10:0] head_flit1,

  input         replay_busy,
  input         walk_active,
  input  [15:0] replay_timeout,

  // table reads for the replay
  input  [6:0]  read_index0,
  input  [6:0]  read_index1,
  output [10:0] read_flit0,
  output [10:0] read_flit1,

  output [11:0] seq_next,
  output [11:0] seq_next_plus1,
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
  reg [11:0] next_seq_plus1;
  reg [11:0] oldest_seq;

  assign seq_next = next_seq;
  assign seq_next_plus1 = next_seq_plus1;

  // numbering
  wire [1:0] heads = {1'b0, head_launch[0]} + {1'b0, head_launch[1]};

  always @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= 12'd0;
      next_seq_plus1 <= 12'd1;
    end else begin
      next_seq <= next_seq + {10'd0, heads};
      next_seq_plus1 <= next_seq_plus1 + {10'd0, heads};
    end
  end

  // table entries
  wire [6:0] write_index1 = head_launch[0] ? next_seq_plus1[6:0] : next_seq[6:0];
  wire [10:0] entry_flit [0:127];

  genvar e;

  generate
    for (e = 0; e < 128; e = e + 1) begin : entry
      wire write0 = head_launch[0] && next_seq[6:0] == e;
      wire write1 = head_launch[1] && write_index1 == e;
      wire entry_clk;
      reg [10:0] flit;

      lanai_clock_gate gate (
        .clk(clk),
        .enable(write0 | write1),
        .test_enable(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        flit <= write1 ? head_flit1 : head_flit0;
      end

      assign entry_flit[e] = flit;
    end
  endgenerate

  // Two read ports, as one-hot AND-OR selects. Port 0 serves the replay walker while a replay
  // sends and the oldest head otherwise; no new flit leaves during a replay, so the window base
  // may lag until it ends.
  wire [6:0] port0_index = walk_active ? read_index0 : oldest_seq[6:0];
  wire [127:0] port0_select = 128'd1 << port0_index;
  wire [127:0] port1_select = 128'd1 << read_index1;
  reg [10:0] port0_flit;
  reg [10:0] port1_flit;
  integer r;

  always @* begin
    port0_flit = 11'd0;
    port1_flit = 11'd0;
    for (r = 0; r < 128; r = r + 1) begin
      port0_flit = port0_flit | ({11{port0_select[r]}} & entry_flit[r]);
      port1_flit = port1_flit | ({11{port1_select[r]}} & entry_flit[r]);
    end
  end

  assign read_flit0 = port0_flit;
  assign read_flit1 = port1_flit;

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
  reg replay_start;
  reg [11:0] replay_from;
  wire busy = replay_busy | replay_request | replay_start;

  // timer in core cycles
  reg [15:0] timeout;
  reg [19:0] timer;
  wire [19:0] timer_limit = {timeout, 4'd0};
  wire timer_on = timeout != 16'd0;
  wire timer_expired = timer_on && any_outstanding && !busy && timer >= timer_limit;

  wire release_ack = ack_outstanding && !ack_in_nack;
  wire release_nack = ack_outstanding && ack_in_nack && !busy;
  wire release_timer = timer_expired && !release_nack;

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
      replay_start <= 1'b0;
      replay_from <= 12'd0;
    end else begin
      replay_request <= release_nack | release_timer;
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
  // smaller, except for an empty table, where the next head becomes the oldest directly.
  reg [10:0] oldest;

  always @(posedge clk) begin
    if (!rst_n)
      oldest <= 11'd0;
    else if (any_outstanding) begin
      if (!walk_active)
        oldest <= port0_flit;
    end else if (head_launch[0])
      oldest <= head_flit0;
    else if (head_launch[1])
      oldest <= head_flit1;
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

  // counters
  reg [15:0] tx_packets;
  reg [15:0] replays;
  reg [15:0] timeouts;

  always @(posedge clk) begin
    if (!rst_n) begin
      tx_packets <= 16'd0;
      replays <= 16'd0;
      timeouts <= 16'd0;
    end else begin
      tx_packets <= tx_packets + {14'd0, heads};
      if (release_nack | release_timer)
        replays <= replays + 16'd1;
      if (release_timer)
        timeouts <= timeouts + 16'd1;
    end
  end

  assign cnt_tx_packets = tx_packets;
  assign cnt_replays = replays;
  assign cnt_timeouts = timeouts;

endmodule
