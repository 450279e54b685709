// Transmit unit: egress buffer, scheduler, numbering, CRC regeneration and the PHY lanes.
// The scheduler sends one packet at a time from the head of a VC queue, up to two flits per
// cycle, while transmit credits, the replay window and the sequence table allow. A head register
// beside the buffer and the buffer's second view each offer one packet's head of another VC, so
// that lane 1 can start that packet after a tail on lane 0. E1 stamps the heads and forms CRC
// terms, E2 seals the tails, and E3 is the PHY output register. A replay waits for the packet in
// progress, drains E1 to E3 into the replay buffer and sends the outstanding flits again.
module port_tx (
  input          clk_core,
  input          clk_half,
  input          rst_core_n,
  input          rst_half_n,
  input          half_rst_n,
  // only the half edge matters here; the quarter bit is part of the shared phase bus
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1:0]   phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input          test_mode,
  input          scan_en,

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

  input  [1:0]   fab_in_valid,
  input  [255:0] fab_in_data,
  input  [1:0]   fab_in_head,
  input  [1:0]   fab_in_tail,
  input  [1:0]   fab_in_poison,
  input  [5:0]   fab_in_vc,
  output         fab_in_ready,
  output [1:0]   fab_in_credit_valid,
  output [5:0]   fab_in_credit_vc,

  output [7:0]   rp_addr0,
  output [7:0]   rp_addr1,
  output [1:0]   rp_ce,
  output [1:0]   rp_we,
  output [511:0] rp_wdata,
  input  [511:0] rp_rdata,

  input  [15:0]  replay_timeout,
  output [15:0]  cnt_tx_packets,
  output [15:0]  cnt_replays,
  output [15:0]  cnt_timeouts,
  output         status_replay,
  output         status_window_full,
  output         status_table_full
);

  // The state is random until reset has acted, so the checks below wait for it.
  reg checks_on = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      checks_on <= 1'b1;
  end

  localparam EGRESS_FLITS = 16;
  localparam WIDTH = 130;
  localparam SELECT_COPIES = 8;

  localparam IDLE = 2'd0;
  localparam DRAIN = 2'd1;
  localparam SEND = 2'd2;

  // readies
  reg in_ready;
  reg tx_ready;
  reg [1:0] in_valid;
  wire [4:0] free_count;
  reg head_held;
  wire buffer_idle = free_count == EGRESS_FLITS && in_valid == 2'b00 && !head_held;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      in_ready <= 1'b0;
      tx_ready <= 1'b0;
    end else begin
      in_ready <= !test_mode && (in_ready || buffer_idle);
      tx_ready <= !test_mode;
    end
  end

  // Gated after the flops, which take shift data while scan_en is high in test mode
  assign fab_in_ready = in_ready & ~test_mode;
  assign phy_tx_ready = tx_ready & ~test_mode;

  // E0 fabric input register
  reg [255:0] in_data;
  reg [1:0] in_head;
  reg [1:0] in_tail;
  reg [1:0] in_poison;
  reg [5:0] in_vc;
  wire in_clk;

  // The gate opens on in_ready alone. With fab_in_valid[0] in its enable the input pin reached
  // the gate, whose clock pin lies above the registers' tree, 74.1 ps too late at global route
  // (run 28). in_data, in_head, in_tail, in_poison and in_vc are read only where in_valid,
  // registered from fab_in_valid, marks the flit, so the flits they load while no flit is
  // offered are never used.
  lanai_clock_gate in_gate (
    .clk(clk_core),
    .enable(in_ready),
    .test_enable(scan_en),
    .gclk(in_clk)
  );

  always @(posedge in_clk) begin
    in_data <= fab_in_data;
    in_head <= fab_in_head;
    in_tail <= fab_in_tail;
    in_poison <= fab_in_poison;
    in_vc <= fab_in_vc;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      in_valid <= 2'b00;
    else
      in_valid <= fab_in_valid & {2{in_ready}};
  end

  // egress buffer
  reg [2:0] pop_vc;
  wire [1:0] pop;
  wire [1:0] head_valid;
  wire [2*WIDTH-1:0] head_data;
  wire [8*5-1:0] vc_count;
  wire [1:0] push_valid;
  wire [2*WIDTH-1:0] push_data;
  wire [5:0] push_vc;
  wire [2:0] vc_next;
  wire [2:0] view_next;
  reg [2:0] view_stay;
  reg [2:0] view_move;
  reg [2:0] view_vc;
  wire view_valid;
  wire [WIDTH-1:0] view_data;
  wire go1_view;
  wire refill;

  port_flit_buffer #(
    .SLOTS(EGRESS_FLITS),
    .WIDTH(WIDTH),
    .SELECT_COPIES(SELECT_COPIES)
  ) buffer (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_vc(push_vc),
    .pop_vc(pop_vc),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .vc_count(vc_count),
    .free_count(free_count),
    .pop_vc_next(vc_next),
    .view_vc_next(view_next),
    .view_valid(view_valid),
    .view_data(view_data),
    .view_pop(refill | go1_view)
  );

  // A tail's poison mark travels in bit 96, which the CRC overwrites.
  wire poison_bit0 = in_tail[0] ? in_poison[0] : in_data[96];
  wire poison_bit1 = in_tail[1] ? in_poison[1] : in_data[224];
  wire [WIDTH-1:0] in_flit0 = {in_tail[0], in_head[0], in_data[127:97], poison_bit0, in_data[95:0]};
  wire [WIDTH-1:0] in_flit1 = {in_tail[1], in_head[1], in_data[255:225], poison_bit1, in_data[223:128]};
  wire [WIDTH-1:0] buffer_flit0 = head_data[WIDTH-1:0];
  wire [WIDTH-1:0] buffer_flit1 = head_data[2*WIDTH-1:WIDTH];

  // Head register. A head whose VC has nothing in the buffer goes here instead, so that it is
  // the front of its VC's queue and can follow a tail of another VC on lane 1. While it is empty,
  // or as its head leaves, it takes the front flit of the buffer's second view, which is always a
  // head.
  reg [WIDTH-1:0] held_flit;
  reg [2:0] held_vc;
  wire [2:0] in_vc0 = in_vc[2:0];
  wire [2:0] in_vc1 = in_vc[5:3];
  wire in_empty0 = vc_count[5*in_vc0 +: 5] == 5'd0;
  wire in_empty1 = vc_count[5*in_vc1 +: 5] == 5'd0 && !(in_valid[0] && in_vc0 == in_vc1);
  wire capture0 = !head_held && in_valid[0] && in_head[0] && in_empty0;
  wire capture1 = !head_held && !capture0 && in_valid[1] && in_head[1] && in_empty1;
  wire held_taken;
  wire view_ok = view_valid && !(head_held && held_vc == view_vc);
  assign refill = (!head_held || held_taken) && !capture0 && !capture1 && view_ok && !go1_view;
  wire held_clk;

  assign push_valid = capture0 ? {1'b0, in_valid[1]} : capture1 ? 2'b01 : in_valid;
  assign push_data = {in_flit1, capture0 ? in_flit1 : in_flit0};
  assign push_vc = {in_vc1, capture0 ? in_vc1 : in_vc0};

  lanai_clock_gate held_gate (
    .clk(clk_core),
    .enable(capture0 | capture1 | refill),
    .test_enable(scan_en),
    .gclk(held_clk)
  );

  always @(posedge held_clk) begin
    held_flit <= capture0 ? in_flit0 : capture1 ? in_flit1 : view_data;
    held_vc <= capture0 ? in_vc0 : capture1 ? in_vc1 : view_vc;
  end

  wire held_tail = held_flit[129];

  // Transmit credits per VC. A count lags by the previous cycle's spend, so the flags for the
  // next cycle only select among precomputed compares once this cycle's spend is known.
  reg [1:0] credit_in_valid;
  reg [5:0] credit_in_vc;
  reg [7:0] credit_ge1;
  reg [7:0] credit_ge2;
  wire [1:0] spend [0:7];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      credit_in_valid <= 2'b00;
      credit_in_vc <= 6'd0;
    end else begin
      credit_in_valid <= phy_tx_credit_valid & {2{tx_ready}};
      credit_in_vc <= phy_tx_credit_vc;
    end
  end

  genvar v;

  generate
    for (v = 0; v < 8; v = v + 1) begin : credit
      wire arrive0 = credit_in_valid[0] && credit_in_vc[2:0] == v;
      wire arrive1 = credit_in_valid[1] && credit_in_vc[5:3] == v;
      reg [7:0] count;
      reg [1:0] spent;
      wire [7:0] base = count + {7'd0, arrive0} + {7'd0, arrive1} - {6'd0, spent};
      wire at_least1 = base != 8'd0;
      wire at_least2 = base > 8'd1;
      wire at_least3 = base > 8'd2;
      wire at_least4 = base > 8'd3;

      always @(posedge clk_core) begin
        if (!rst_core_n || !tx_ready) begin
          count <= 8'd0;
          spent <= 2'd0;
          credit_ge1[v] <= 1'b0;
          credit_ge2[v] <= 1'b0;
        end else begin
          count <= base;
          spent <= spend[v];
          credit_ge1[v] <= spend[v] == 2'd0 ? at_least1 : spend[v] == 2'd1 ? at_least2 : at_least3;
          credit_ge2[v] <= spend[v] == 2'd0 ? at_least2 : spend[v] == 2'd1 ? at_least3 : at_least4;
        end
      end
    end
  endgenerate

  // sequence table and acks
  reg [1:0] state;
  reg [10:0] next_flit;
  wire [11:0] seq_next;
  wire [2:0] table_free;
  wire [10:0] oldest_flit;
  wire replay_go;
  wire [11:0] replay_seq;
  wire [6:0] table_index;
  wire [13:0] table_entry0;
  wire [13:0] table_entry1;
  wire [1:0] head_launch;
  wire [2:0] lane1_vc;
  wire table_full;

  port_seq_tx seq (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .ack_valid(phy_tx_ack_valid),
    .ack_nack(phy_tx_ack_nack),
    .ack_seq(phy_tx_ack_seq),
    .head_launch(head_launch),
    .head_flit(next_flit),
    .head_vc({lane1_vc, pop_vc}),
    .replay_busy(state != IDLE),
    .walk_active(state == SEND),
    .replay_timeout(replay_timeout),
    .read_index(table_index),
    .read_entry0(table_entry0),
    .read_entry1(table_entry1),
    .seq_next(seq_next),
    .table_free(table_free),
    .oldest_flit(oldest_flit),
    .replay_go(replay_go),
    .replay_seq(replay_seq),
    .cnt_tx_packets(cnt_tx_packets),
    .cnt_replays(cnt_replays),
    .cnt_timeouts(cnt_timeouts),
    .table_full(table_full)
  );

  // Window room for a head. The compares are made a cycle early from the flit count then, for
  // each number of flits that the current cycle may find sent since, so a head on lane 0 needs
  // 16 flits of room and one on lane 1 needs 17.
  wire [9:0] pairs_ahead = next_flit[10:1] - oldest_flit[10:1];
  wire [9:0] pairs_left = 10'd512 - pairs_ahead;
  wire [4:0] flits_left = {pairs_left[3:0], 1'b0} - {4'd0, next_flit[0]};
  wire [4:0] room = pairs_ahead[9] ? 5'd0 : pairs_left > 10'd15 ? 5'd31 : flits_left;
  reg [3:0] room_from16;
  reg [1:0] sent_last;
  reg [1:0] heads_last;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      room_from16 <= 4'b1111;
    else
      room_from16 <= {room > 5'd18, room > 5'd17, room > 5'd16, room > 5'd15};
  end

  wire room_head0 = room_from16[sent_last];
  wire room_head1 = room_from16[sent_last + 2'd1];
  wire table1 = table_free > {1'b0, heads_last};
  wire table2 = table_free > {1'b0, heads_last} + 3'd1;

  // Half-domain reset. The pin is registered before it stops the pipeline and the replay buffer
  // port, so that it reaches only the E3 valid bits directly. E1 to E3 still move in the cycle in
  // which the pin is first low, and E3 then parks its flits instead of sending them. Nothing moves
  // until the half domain is out of reset and the writes it cut off are made again, and the
  // parked flits leave first. The SRAM wrapper drops the operations of that cycle, because the
  // half domain is in reset by the half edge at which they would reach the SRAM.
  wire replay_rewrite;
  reg rst_half_d;
  reg [1:0] e3_parked;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      rst_half_d <= 1'b1;
    else
      rst_half_d <= rst_half_n;
  end

  wire half_run = rst_half_d && half_rst_n && !replay_rewrite;
  wire advance = half_run && e3_parked == 2'b00;

  // New flits. A requested replay first lets the packet in progress finish on lane 0, so that no
  // head appears on the lanes inside a packet. Lane 0 starts a packet when none is open, from the
  // head register when it holds the front of pop_vc. Lane 1 carries the next flit of pop_vc, or
  // after a tail on lane 0 with nothing more of pop_vc, the held head.
  reg open;
  reg held_first;
  wire new_ok = advance && (state == IDLE || (state == DRAIN && open));
  wire start_held = held_first && !open;
  wire [WIDTH-1:0] lane0_flit = start_held ? held_flit : buffer_flit0;
  wire lane0_head = lane0_flit[128];
  wire lane0_tail = lane0_flit[129];
  wire lane0_ready = start_held || head_valid[0];
  wire go0 = new_ok && lane0_ready && credit_ge1[pop_vc] && (open || (room_head0 && table1));

  // Lane 1 from the buffer is treated as a possible head, which keeps the buffer's flags out of
  // its pop. A packet's later flits then go one per cycle while the window or the table is
  // nearly full. After a tail on lane 0 with nothing more of pop_vc, lane 1 starts the held head,
  // or the head in the buffer's second view when the head register has none to give. The data
  // select leaves out the launch terms, because it drives every bit of the lane.
  wire lane1_room = room_head1 && (open ? table1 : table2);
  wire lane1_ok = go0 && state == IDLE && lane1_room;
  wire lane1_held = !start_held && !head_valid[1] && head_held;
  wire lane1_view = start_held ? !head_valid[0] : !head_valid[1] && !head_held;
  wire go1_held = lane1_ok && lane1_held && lane0_tail && credit_ge1[held_vc];
  assign go1_view = lane1_ok && lane1_view && lane0_tail && view_ok && credit_ge1[view_vc];
  wire go1_buffer = lane1_ok && (start_held ? head_valid[0] : head_valid[1]) && credit_ge2[pop_vc];
  wire go1 = go1_held || go1_view || go1_buffer;
  wire [WIDTH-1:0] lane1_flit = lane1_held ? held_flit : lane1_view ? view_data : start_held ? buffer_flit0 : buffer_flit1;
  wire lane1_head = lane1_flit[128];
  wire lane1_tail = lane1_flit[129];
  assign held_taken = (go0 && start_held) || go1_held;

  assign pop = start_held ? {1'b0, go1_buffer} : {go1_buffer, go0};
  assign lane1_vc = lane1_held ? held_vc : lane1_view ? view_vc : pop_vc;
  assign head_launch = {go1 && lane1_head, go0 && lane0_head};

  wire [1:0] new_count = {1'b0, go0} + {1'b0, go1};
  wire last_tail = go1 ? lane1_tail : lane0_tail;
  wire open_next = go0 ? !last_tail : open;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      head_held <= 1'b0;
    else if (capture0 | capture1 | refill)
      head_held <= 1'b1;
    else if (held_taken)
      head_held <= 1'b0;
  end

  // Next VC, round robin with the current one last. Two picks are made from registers, one
  // counting the held head and one for a cycle in which lane 1 takes it, and the late launch
  // signals only choose between them.
  wire [7:0] waiting_buffer;
  wire [7:0] waiting_any;
  reg [2:0] other_buffer;
  reg [2:0] other_any;
  reg found_buffer;
  reg found_any;
  reg found_view;
  reg found_view_move;
  reg [2:0] other_past_view;
  reg found_past_view;
  reg [2:0] candidate;
  integer k;

  wire [7:0] waiting_view;
  wire [7:0] waiting_past_view;
  wire [7:0] waiting_view_move;

  generate
    for (v = 0; v < 8; v = v + 1) begin : queue
      assign waiting_buffer[v] = vc_count[5*v +: 5] != 5'd0;
      assign waiting_any[v] = waiting_buffer[v] || (head_held && held_vc == v);
      assign waiting_past_view[v] = waiting_any[v] && !(view_vc == v && vc_count[5*v +: 5] == 5'd1);
      assign waiting_view[v] = (waiting_buffer[v] || (in_valid[0] && in_vc0 == v) || (in_valid[1] && in_vc1 == v)) && !(head_held && held_vc == v);
      assign waiting_view_move[v] = waiting_view[v] && view_vc != v;
    end
  endgenerate

  // The picks rotate from their own copy of pop_vc, which has a large fanout.
  reg [2:0] pick_base;

  (* keep *)
  always @(posedge clk_core) begin
    if (!rst_core_n)
      pick_base <= 3'd0;
    else
      pick_base <= vc_next;
  end

  always @* begin
    other_buffer = pick_base;
    other_any = pick_base;
    view_stay = pick_base;
    view_move = pick_base;
    other_past_view = pick_base;
    found_buffer = 1'b0;
    found_any = 1'b0;
    found_view = 1'b0;
    found_view_move = 1'b0;
    found_past_view = 1'b0;
    for (k = 1; k < 8; k = k + 1) begin
      candidate = pick_base + k[2:0];
      if (!found_buffer && waiting_buffer[candidate]) begin
        other_buffer = candidate;
        found_buffer = 1'b1;
      end
      if (!found_any && waiting_any[candidate]) begin
        other_any = candidate;
        found_any = 1'b1;
      end
      if (!found_view && waiting_view[candidate]) begin
        view_stay = candidate;
        found_view = 1'b1;
      end
      if (!found_view_move && waiting_view_move[candidate]) begin
        view_move = candidate;
        found_view_move = 1'b1;
      end
      if (!found_past_view && waiting_past_view[candidate]) begin
        other_past_view = candidate;
        found_past_view = 1'b1;
      end
    end
  end

  // Second view of the buffer. It looks at the next VC after pop_vc whose buffered front is a
  // head, that is one that is neither pop_vc nor behind the held head, counting the flits that
  // enter the buffer in this cycle. When the view's own head leaves this cycle, the pick passes
  // over its VC. The buffer shows the view only while it differs from the pop_vc of its cycle,
  // and we use it only while it differs from a head that entered the head register since the
  // pick.
  assign view_next = (go1_view || refill) ? view_move : view_stay;

  (* keep *)
  always @(posedge clk_core) begin
    if (!rst_core_n)
      view_vc <= 3'd0;
    else
      view_vc <= view_next;
  end

  // A one-flit packet started on lane 1 leaves nothing to continue, so the pick goes on, past its
  // VC if that packet was all it held.
  wire follow_held = go1_held && !held_tail;
  wire follow_view = go1_view && !lane1_tail;
  wire follow = follow_held || follow_view;
  wire pick_buffer = !open_next && go1_held && held_tail && found_buffer;
  wire pick_past_view = !open_next && go1_view && lane1_tail && found_past_view;
  wire pick_any = !open_next && !go1_held && !go1_view && found_any;
  assign vc_next = follow_held ? held_vc : follow_view ? view_vc : pick_buffer ? other_buffer : pick_past_view ? other_past_view :
                   pick_any ? other_any : pop_vc;

  // held head at the front of the next pop_vc, compared per choice
  wire held_stays = head_held && !held_taken;
  wire [2:0] front_vc = held_stays ? held_vc : capture0 ? in_vc0 : capture1 ? in_vc1 : view_vc;
  wire front_valid = held_stays || capture0 || capture1 || refill;
  wire front_on_buffer = front_vc == other_buffer;
  wire front_on_any = front_vc == other_any;
  wire front_on_past_view = front_vc == other_past_view;
  wire front_on_pop = front_vc == pop_vc;
  wire front_first = front_valid && !follow && (pick_buffer ? front_on_buffer : pick_past_view ? front_on_past_view : pick_any ? front_on_any : front_on_pop);

  // The buffer keeps its own copies of pop_vc and view_vc for its read muxes, so these registers
  // carry keep as well, because synthesis would otherwise merge them with one of the copies.
  // The same holds for pick_base.
  (* keep *)
  always @(posedge clk_core) begin
    if (!rst_core_n)
      pop_vc <= 3'd0;
    else
      pop_vc <= vc_next;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      open <= 1'b0;
      held_first <= 1'b0;
      next_flit <= 11'd0;
      sent_last <= 2'd0;
      heads_last <= 2'd0;
    end else begin
      open <= open_next;
      held_first <= front_first;
      next_flit <= next_flit + {9'd0, new_count};
      sent_last <= new_count;
      heads_last <= {1'b0, head_launch[0]} + {1'b0, head_launch[1]};
    end
  end

  // fabric credits, one for each flit sent, of its VC
  reg [1:0] credit_out_valid;
  reg [5:0] credit_out_vc;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      credit_out_valid <= 2'b00;
      credit_out_vc <= 6'd0;
    end else begin
      credit_out_valid <= {go1, go0} & {2{in_ready}};
      credit_out_vc <= {lane1_vc, pop_vc};
    end
  end

  assign fab_in_credit_valid = credit_out_valid;
  assign fab_in_credit_vc = credit_out_vc;

  // Replayed pairs. The walker offers the next pair with its flags and VCs, and a grant spends
  // its transmit credits before the read, unless a half-domain reset made it read again. A pair
  // whose second flit has no credit sends its first flit alone, because a VC may hold only one.
  // The second flit then reads the same bank again, so it waits for the next half cycle.
  wire walk_ready;
  wire [1:0] walk_paid;
  wire [8:0] walk_pair;
  wire [11:0] walk_tag;
  wire walk_two = walk_tag[0];
  wire [2:0] walk_vc0 = walk_tag[6:4];
  wire [2:0] walk_vc1 = walk_tag[11:9];
  wire walk_credit0 = walk_paid[0] || credit_ge1[walk_vc0];
  wire walk_credit1 = walk_paid[1] || (walk_vc1 == walk_vc0 && !walk_paid[0] ? credit_ge2[walk_vc0] : credit_ge1[walk_vc1]);
  reg walk_split_last;
  wire walk_grant = state == SEND && advance && walk_ready && walk_credit0 && !(walk_split_last && phase[0]);
  wire walk_split = walk_grant && walk_two && !walk_credit1;
  wire walk_spend0 = walk_grant && !walk_paid[0];
  wire walk_spend1 = walk_grant && walk_two && walk_credit1 && !walk_paid[1];
  wire [11:0] grant_tag = walk_split ? {walk_vc0, 2'b00, walk_tag[6:2], 2'b00} : walk_tag;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      walk_split_last <= 1'b0;
    else
      walk_split_last <= walk_split;
  end

  generate
    for (v = 0; v < 8; v = v + 1) begin : spending
      wire [1:0] new_spend = {1'b0, go0 && pop_vc == v} + {1'b0, go1 && lane1_vc == v};
      wire [1:0] replay_spend = {1'b0, walk_spend0 && walk_vc0 == v} + {1'b0, walk_spend1 && walk_vc1 == v};

      assign spend[v] = new_spend | replay_spend;
    end
  endgenerate

  // pairs back from the replay buffer, straight to E1
  wire pair_valid;
  wire [255:0] pair_data;
  wire [11:0] pair_tag;
  wire replay_send = pair_valid;
  wire [1:0] replay_valid = {pair_tag[0], 1'b1};
  wire [255:0] replay_data = {pair_data[255:128], pair_tag[1] ? pair_data[255:128] : pair_data[127:0]};
  wire [1:0] replay_head = {pair_tag[7], pair_tag[2]};
  wire [1:0] replay_tail = {pair_tag[8], pair_tag[3]};
  wire [5:0] replay_vc = {pair_tag[11:9], pair_tag[6:4]};
  wire [1:0] replay_count = pair_tag[0] ? 2'd2 : 2'd1;

  // replay control
  reg [1:0] e1_valid;
  reg [1:0] e2_valid;
  reg [1:0] e3_valid;
  reg [10:0] replay_first;
  reg [11:0] replay_first_seq;
  reg [10:0] replay_left;
  wire drained;
  wire pipeline_empty = e1_valid == 2'b00 && e2_valid == 2'b00 && e3_valid == 2'b00 && e3_parked == 2'b00;

  wire drain = state == DRAIN && !open && pipeline_empty;
  wire replay_begin = drained;
  wire [10:0] replay_last = next_flit - 11'd1;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      state <= IDLE;
      replay_first <= 11'd0;
      replay_first_seq <= 12'd0;
      replay_left <= 11'd0;
    end else begin
      case (state)
        IDLE: begin
          if (replay_go) begin
            state <= DRAIN;
            replay_first <= oldest_flit;
            replay_first_seq <= replay_seq;
          end
        end
        DRAIN: begin
          if (replay_begin) begin
            state <= SEND;
            replay_left <= next_flit - replay_first;
          end
        end
        default: begin
          if (replay_send) begin
            replay_left <= replay_left - {9'd0, replay_count};
            if (replay_left == {9'd0, replay_count})
              state <= IDLE;
          end
        end
      endcase
    end
  end

  reg replay_status;
  reg window_status;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      replay_status <= 1'b0;
      window_status <= 1'b0;
    end else begin
      replay_status <= state != IDLE;
      window_status <= !room_head0;
    end
  end

  assign status_replay = replay_status;
  assign status_window_full = window_status;
  assign status_table_full = table_full;

  // replay buffer port
  reg e3_replay;
  reg [9:0] e3_flit;
  wire [1:0] e3_new;
  reg [255:0] e3_data;

  port_tx_pack pack (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_d),
    .half_rst_n(half_rst_n),
    .half_edge(phase[0]),
    .scan_en(scan_en),
    .sent_valid(e3_new),
    .sent_flit(e3_flit),
    .sent_data(e3_data),
    .drain(drain),
    .drained(drained),
    .rewrite_pending(replay_rewrite),
    .read_grant(walk_grant),
    .read_pair(walk_pair),
    .read_tag(grant_tag),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .pair_tag(pair_tag),
    .rp_addr0(rp_addr0),
    .rp_addr1(rp_addr1),
    .rp_ce(rp_ce),
    .rp_we(rp_we),
    .rp_wdata(rp_wdata),
    .rp_rdata(rp_rdata)
  );

  port_tx_unpack unpack (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .replay_begin(replay_begin),
    .first_flit(replay_first),
    .last_flit(replay_last),
    .first_seq(replay_first_seq),
    .end_seq(seq_next),
    .table_index(table_index),
    .table_entry0(table_entry0),
    .table_entry1(table_entry1),
    .walk_ready(walk_ready),
    .walk_paid(walk_paid),
    .walk_pair(walk_pair),
    .walk_tag(walk_tag),
    .walk_grant(walk_grant),
    .walk_split(walk_split),
    .delivered(pair_valid),
    .delivered_two(pair_tag[0]),
    .delivered_heads({pair_tag[7], pair_tag[2]}),
    .delivered_vc(pair_tag[0] ? pair_tag[11:9] : pair_tag[6:4]),
    .rewind(!rst_half_d || !half_rst_n)
  );

  // E1 sequence number and VC into heads
  reg e1_replay;
  reg [255:0] e1_data;
  reg [1:0] e1_head;
  reg [1:0] e1_tail;
  reg [5:0] e1_vc;
  reg [11:0] e1_seq0;
  reg [11:0] e1_seq1;
  wire e1_clk;

  lanai_clock_gate e1_gate (
    .clk(clk_core),
    .enable(advance & (go0 | replay_send)),
    .test_enable(scan_en),
    .gclk(e1_clk)
  );

  always @(posedge e1_clk) begin
    e1_replay <= replay_send;
    e1_data <= replay_send ? replay_data : {lane1_flit[127:0], lane0_flit[127:0]};
    e1_head <= replay_send ? replay_head : {lane1_head, lane0_head};
    e1_tail <= replay_send ? replay_tail : {lane1_tail, lane0_tail};
    e1_vc <= replay_send ? replay_vc : {lane1_vc, pop_vc};
    e1_seq0 <= seq_next;
    e1_seq1 <= seq_next + {11'd0, lane0_head};
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      e1_valid <= 2'b00;
    else if (advance)
      e1_valid <= replay_send ? replay_valid : {go1, go0};
  end

  wire [1:0] e1_new = e1_valid & {2{!e1_replay}};
  wire [1:0] e1_stamp = e1_new & e1_head;
  wire [127:0] stamped0 = e1_stamp[0] ? {e1_data[127:16], 1'b0, e1_vc[2:0], e1_seq0} : e1_data[127:0];
  wire [127:0] stamped1 = e1_stamp[1] ? {e1_data[255:144], 1'b0, e1_vc[5:3], e1_seq1} : e1_data[255:128];
  wire [31:0] crc_lane0;
  wire [31:0] crc_lane1;

  port_tx_crc crc (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .advance(advance),
    .e1_valid(e1_new),
    .e1_head(e1_head),
    .e1_tail(e1_tail),
    .e1_data({stamped1, stamped0}),
    .crc_lane0(crc_lane0),
    .crc_lane1(crc_lane1)
  );

  // E2 CRC into tails
  reg e2_replay;
  reg [255:0] e2_data;
  reg [1:0] e2_head;
  reg [1:0] e2_tail;
  wire e2_clk;

  lanai_clock_gate e2_gate (
    .clk(clk_core),
    .enable(advance & e1_valid[0]),
    .test_enable(scan_en),
    .gclk(e2_clk)
  );

  always @(posedge e2_clk) begin
    e2_replay <= e1_replay;
    e2_data <= {stamped1, stamped0};
    e2_head <= e1_head;
    e2_tail <= e1_tail;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      e2_valid <= 2'b00;
    else if (advance)
      e2_valid <= e1_valid;
  end

  wire [1:0] e2_seal = e2_valid & e2_tail & {2{!e2_replay}};
  wire [31:0] seal0 = e2_data[96] ? ~crc_lane0 : crc_lane0;
  wire [31:0] seal1 = e2_data[224] ? ~crc_lane1 : crc_lane1;
  wire [127:0] sealed0 = e2_seal[0] ? {seal0, e2_data[95:0]} : e2_data[127:0];
  wire [127:0] sealed1 = e2_seal[1] ? {seal1, e2_data[223:128]} : e2_data[255:128];

  // E3 PHY output register
  reg [1:0] e3_head;
  reg [1:0] e3_tail;
  wire e3_clk;

  lanai_clock_gate e3_gate (
    .clk(clk_core),
    .enable(advance & e2_valid[0]),
    .test_enable(scan_en),
    .gclk(e3_clk)
  );

  always @(posedge e3_clk) begin
    e3_replay <= e2_replay;
    e3_data <= {sealed1, sealed0};
    e3_head <= e2_head;
    e3_tail <= e2_tail;
  end

  wire send_ok = rst_half_n && half_run;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      e3_valid <= 2'b00;
      e3_parked <= 2'b00;
    end else if (e3_parked != 2'b00) begin
      e3_valid <= send_ok ? e3_parked : 2'b00;
      if (send_ok)
        e3_parked <= 2'b00;
    end else begin
      e3_valid <= send_ok ? e2_valid : 2'b00;
      e3_parked <= (half_run && !rst_half_n) ? e2_valid : 2'b00;
    end
  end

  // New flits leave E3 in egress order, so one count gives their numbers.
  assign e3_new = e3_valid & {2{!e3_replay}};

  always @(posedge clk_core) begin
    if (!rst_core_n)
      e3_flit <= 10'd0;
    else
      e3_flit <= e3_flit + {9'd0, e3_new[0]} + {9'd0, e3_new[1]};
  end

  // replayed pairs arrive only while the pipeline moves
  always @(posedge clk_core) begin
    if (rst_core_n && checks_on)
      assert (!pair_valid || advance);
  end

  assign phy_tx_valid = e3_valid;
  assign phy_tx_data = e3_data;
  assign phy_tx_head = e3_head;
  assign phy_tx_tail = e3_tail;

endmodule
