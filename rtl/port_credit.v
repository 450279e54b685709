// Receive credits, cut-through buffer and fabric credit balance of one port.
// Every VC keeps a fabric balance granted by the arbiter and the receive credits that the adapter
// holds, split into forwarded ones (each holding one fabric credit) and buffered ones (each holding
// a slot). A flit whose VC has a fabric credit and no older flit in the buffer cuts through (C3 to
// the bypass register, C4 to fab_out_); otherwise it waits in the buffer until credits arrive.
// Forwarded credits are handed out only while the VC's queue is empty, so a forwarded flit never
// needs a slot. Requests to the arbiter bring what a VC holds and has asked for up to a target
// that covers the credit loop at two flits per cycle. Every VC keeps that target, idle or not,
// because the link may start a full-rate burst on any VC without notice.
module port_credit #(
  parameter BUFFER_FLITS = 8
) (
  input          clk,
  input          clk_quarter,
  input          rst_n,
  input          rst_quarter_n,
  input          quarter_rst_n,
  input  [1:0]   phase,
  input          test_mode,
  input          scan_en,

  input  [1:0]   next_valid,
  input  [5:0]   next_vc,
  input  [1:0]   in_valid,
  input  [1:0]   in_keep,
  input  [5:0]   in_vc,
  input  [1:0]   in_head,
  input  [1:0]   in_tail,
  input  [1:0]   in_poison,
  input  [255:0] in_data,

  output         phy_rx_ready,
  output [1:0]   phy_rx_credit_valid,
  output [5:0]   phy_rx_credit_vc,

  output [1:0]   fab_out_valid,
  output [255:0] fab_out_data,
  output [1:0]   fab_out_head,
  output [1:0]   fab_out_tail,
  output [1:0]   fab_out_poison,
  output [5:0]   fab_out_vc,

  output         arb_req_valid,
  output [2:0]   arb_req_vc,
  output [3:0]   arb_req_count,
  output         arb_ready,
  input          arb_grant_valid,
  input  [2:0]   arb_grant_vc,
  input  [3:0]   arb_grant_count
);

  // The state is random until reset has acted, so the checks below wait for it.
  reg checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  localparam SHARED = BUFFER_FLITS - 8;
  localparam WIDTH = 131;
  // The target covers about 20 credits asked for and not yet granted, 12 between a pick and C3,
  // a quarter's grant and the adapter's spare credits.
  localparam [7:0] TARGET = 8'd56;

  genvar vc;
  genvar lane;
  integer index;

  // readiness and the quarter interface
  // Phase 3 ends at a quarter edge; the flags are registered a cycle ahead for their fanout.
  reg quarter_edge;
  reg clear;
  reg stop;
  reg ready;
  reg arb_ready_q;
  reg grant_valid;
  reg [2:0] grant_vc;
  reg [3:0] grant_count;
  reg request_valid;
  reg [2:0] request_vc;
  reg [3:0] request_count;
  reg arb_req_valid_q;
  reg [2:0] arb_req_vc_q;
  reg [3:0] arb_req_count_q;

  // The balance is cleared at every quarter edge at which the arbiter samples arb_ready low.
  wire spend_ok = ~clear;

  // Buffered flits stop two cycles before the balance is cleared, so none is on fab_out_ at that edge.
  wire pop_ok = arb_ready_q | ~phase[1];
  wire ready_next = rst_quarter_n & ~stop & arb_ready_q & ~test_mode;

  // Picks count from registers alone, so the reset and test pins reach only the credit outputs.
  // A pick in the cycle in which rst_quarter_n falls is never shown and is counted until the
  // balance is cleared at the quarter edge that takes arb_ready low.
  wire credit_ok = ready & ready_next;
  wire pick_ok = ready & ~stop & arb_ready_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      quarter_edge <= 1'b0;
      clear <= 1'b0;
    end else begin
      quarter_edge <= phase == 2'd2;
      clear <= phase == 2'd2 & ~arb_ready_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stop <= 1'b1;
      ready <= 1'b0;
    end else begin
      stop <= ~rst_quarter_n | (stop & ~(quarter_edge & quarter_rst_n));
      ready <= ready_next;
    end
  end

  always @(posedge clk_quarter) begin
    if (!quarter_rst_n) begin
      arb_ready_q <= 1'b0;
      grant_valid <= 1'b0;
      grant_vc <= 3'd0;
      grant_count <= 4'd0;
      arb_req_valid_q <= 1'b0;
      arb_req_vc_q <= 3'd0;
      arb_req_count_q <= 4'd0;
    end else begin
      arb_ready_q <= ~stop & ~test_mode;
      grant_valid <= arb_grant_valid & arb_ready_q;
      grant_vc <= arb_grant_vc;
      grant_count <= arb_grant_count;
      arb_req_valid_q <= request_valid & ~stop & ~test_mode;
      arb_req_vc_q <= request_vc;
      arb_req_count_q <= request_count;
    end
  end

  // The ready flops sit on the scan chains and take shift data, so test_mode gates them after the flop.
  assign arb_ready = arb_ready_q & ~test_mode;
  assign arb_req_valid = arb_req_valid_q;
  assign arb_req_vc = arb_req_vc_q;
  assign arb_req_count = arb_req_count_q;
  assign phy_rx_ready = ready & ~test_mode;

  // A grant is copied into core flops in the first core cycle after the quarter edge that sampled
  // it, and counts from the end of the second.
  reg [7:0] grant_hot;
  reg [3:0] grant_amount;
  integer bit_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_hot <= 8'd0;
      grant_amount <= 4'd0;
    end else begin
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        grant_hot[bit_index] <= grant_valid & phase == 2'd0 & grant_vc == bit_index[2:0];
      grant_amount <= grant_count;
    end
  end

  // buffer
  wire [1:0] head_valid;
  wire [2*WIDTH-1:0] head_data;
  wire [8*5-1:0] vc_count;
  wire [4:0] free_count;
  wire [1:0] push;
  reg [1:0] write_valid;
  reg [5:0] write_vc;
  wire [2*WIDTH-1:0] write_data;
  wire [1:0] pop;
  reg [2:0] pop_vc;

  port_flit_buffer #(
    .SLOTS(BUFFER_FLITS),
    .WIDTH(WIDTH)
  ) buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(write_valid),
    .push_data(write_data),
    .push_vc(write_vc),
    .pop_vc(pop_vc),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .vc_count(vc_count),
    .free_count(free_count),
    .pop_vc_next(3'd0),
    .view_vc_next(3'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .view_valid(),
    .view_data(),
    /* verilator lint_on PINCONNECTEMPTY */
    .view_pop(1'b0)
  );

  // per-VC state and decisions
  reg [8*6-1:0] balance;
  reg [8*6-1:0] forwarded;
  reg [8*5-1:0] buffered;
  reg [8*4-1:0] arrivals;
  reg [8*6-1:0] demand;
  wire [8*6-1:0] asked;
  reg [7:0] forward_above;
  reg [7:0] buffer_above;
  reg [31:0] excess_q;
  reg [3:0] shared_used;
  reg [1:0] shared_issued;

  wire [7:0] bypass_lane0;
  wire [7:0] bypass_lane1;
  wire [7:0] push_lane0;
  wire [7:0] push_lane1;
  wire [7:0] forward_one;
  wire [7:0] forward_two;
  wire [7:0] own_slot;
  wire [7:0] buffer_candidate;
  wire [7:0] own_last;
  wire [7:0] shared_wanted;
  wire [7:0] pop_ready;
  wire [31:0] room_for_pop;
  wire [8*4-1:0] slot_excess;

  reg [7:0] forward_pick;
  reg [7:0] buffer_pick;
  reg forward_double;
  reg buffer_issue;
  wire [1:0] pop_count = {1'b0, pop[0]} + {1'b0, pop[1]};

  // The shared count is two cycles old, so the shared credits of the last two picks are added.
  // At a depth of 8 every slot is some VC's own, and the shared count has no reader.
  wire shared_ok;

  generate
    if (SHARED > 0) begin : shared_slots
      wire [4:0] shared_total = {1'b0, shared_used} + {4'd0, shared_issued[0]} + {4'd0, shared_issued[1]};

      assign shared_ok = shared_total < SHARED;
    end else begin : no_shared_slots
      /* verilator lint_off UNUSEDSIGNAL */
      wire unused = |shared_used | |shared_issued;
      /* verilator lint_on UNUSEDSIGNAL */

      assign shared_ok = 1'b0;
    end
  endgenerate

  generate
    for (vc = 0; vc < 8; vc = vc + 1) begin : queue
      wire [5:0] held = balance[6*vc +: 6];
      wire [5:0] out_forwarded = forwarded[6*vc +: 6];
      wire [4:0] out_buffered = buffered[5*vc +: 5];
      wire [1:0] writing = {1'b0, write_valid[0] & write_vc[2:0] == vc} + {1'b0, write_valid[1] & write_vc[5:3] == vc};
      wire [4:0] waiting = vc_count[5*vc +: 5];
      wire stored = waiting != 5'd0;
      reg pending;
      wire empty = ~stored & ~pending;

      reg [3:0] room_q;
      reg [1:0] issued_q;
      reg own_q;
      reg shared_q;
      reg buffer_picked_q;
      wire [1:0] issued_last = issued_q;

      // C3 credit use of each lane
      wire lane0 = in_valid[0] & in_vc[2:0] == vc;
      wire lane1 = in_valid[1] & in_vc[5:3] == vc;
      wire keep0 = lane0 & in_keep[0];
      wire keep1 = lane1 & in_keep[1];
      // Credits picked in the previous cycle count as forwarded already.
      wire has_forward = out_forwarded != 6'd0 | issued_last != 2'd0;
      wire has_two_forward = out_forwarded[5:1] != 5'd0 | issued_last[1] | (out_forwarded != 6'd0 & issued_last != 2'd0);
      // The pick of the previous cycle reaches the balance one cycle late, so it is taken off here.
      wire [5:0] spare = held - {4'd0, issued_last};
      wire held_one = spare != 6'd0;
      wire held_two = spare[5:1] != 5'd0;
      wire forward0 = lane0 & has_forward;
      wire forward1 = lane1 & (lane0 ? has_two_forward : has_forward);
      wire bypass0 = keep0 & empty & (forward0 | (held_one & spend_ok));
      wire take0 = bypass0 & ~forward0;
      wire push0 = keep0 & ~bypass0;
      wire bypass1 = keep1 & empty & ~push0 & (forward1 | ((take0 ? held_two : held_one) & spend_ok));
      wire take1 = bypass1 & ~forward1;
      wire push1 = keep1 & ~bypass1;
      wire [1:0] used_forward = {1'b0, forward0} + {1'b0, forward1};
      wire [1:0] used_buffered = {1'b0, lane0 & ~forward0} + {1'b0, lane1 & ~forward1};
      wire [1:0] taken = {1'b0, take0} + {1'b0, take1};
      wire [1:0] returned = {1'b0, forward0 & ~bypass0} + {1'b0, forward1 & ~bypass1};

      assign bypass_lane0[vc] = bypass0;
      assign bypass_lane1[vc] = bypass1;
      assign push_lane0[vc] = push0;
      assign push_lane1[vc] = push1;

      // the VC has flits on their way into the buffer
      always @(posedge clk) begin
        if (!rst_n)
          pending <= 1'b0;
        else
          pending <= push0 | push1;
      end

      // issue, grants and pops
      wire [1:0] issued_forward = forward_pick[vc] ? (forward_double ? 2'd2 : 2'd1) : 2'd0;
      wire issued_buffered = buffer_pick[vc] & buffer_issue;
      wire [1:0] popped = (pop_vc == vc) ? pop_count : 2'd0;
      wire [3:0] granted = grant_hot[vc] ? grant_amount : 4'd0;

      always @(posedge clk) begin
        if (!rst_n) begin
          balance[6*vc +: 6] <= 6'd0;
          forwarded[6*vc +: 6] <= 6'd0;
          buffered[5*vc +: 5] <= 5'd0;
        end else if (clear) begin
          balance[6*vc +: 6] <= 6'd0;
          forwarded[6*vc +: 6] <= 6'd0;
          buffered[5*vc +: 5] <= 5'd0;
        end else begin
          balance[6*vc +: 6] <= held + {2'd0, granted} + {4'd0, returned}
                                - {4'd0, issued_last} - {4'd0, taken} - {4'd0, popped};
          forwarded[6*vc +: 6] <= out_forwarded + {4'd0, issued_last} - {4'd0, used_forward};
          buffered[5*vc +: 5] <= out_buffered + {4'd0, buffer_picked_q} - {3'd0, used_buffered};
        end
      end

      // the balance and the forwarded count never leave 0 to 63
      wire [7:0] balance_after = {2'd0, held} + {4'd0, granted} + {6'd0, returned}
                               - {6'd0, issued_last} - {6'd0, taken} - {6'd0, popped};
      wire [7:0] forwarded_after = {2'd0, out_forwarded} + {6'd0, issued_last} - {6'd0, used_forward};

      always @(posedge clk) begin
        if (rst_n && checks_on && !clear) begin
          assert (balance_after < 8'd64);
          assert (forwarded_after < 8'd64);
        end
        if (rst_n && checks_on)
          assert (!(push0 & forward0) && !(push1 & forward1));
      end

      // Room for forwarded credits in the next cycle: the balance less what buffered-credit flits
      // at C3 now and at C3 next may take. The pick made in this cycle is taken off next cycle.
      wire [1:0] lanes_now = {1'b0, lane0} + {1'b0, lane1};
      wire [1:0] lanes_next = {1'b0, next_valid[0] & next_vc[2:0] == vc} + {1'b0, next_valid[1] & next_vc[5:3] == vc};
      wire [5:0] forward_left = (out_forwarded > {4'd0, lanes_now}) ? out_forwarded - {4'd0, lanes_now} : 6'd0;
      wire [1:0] starved_next = ({4'd0, lanes_next} > forward_left) ? lanes_next - forward_left[1:0] : 2'd0;
      wire [6:0] reserve = {5'd0, used_buffered} + {5'd0, starved_next};
      wire [6:0] room = {1'b0, spare} + {3'd0, granted} - reserve;
      wire [3:0] room_at_least;

      assign room_at_least[0] = ~room[6] & room[5:0] >= 6'd1;
      assign room_at_least[1] = ~room[6] & room[5:0] >= 6'd2;
      assign room_at_least[2] = ~room[6] & room[5:0] >= 6'd3;
      assign room_at_least[3] = ~room[6] & room[5:0] >= 6'd4;

      // the VC carried flits in this quarter or the three before, or has some waiting
      reg [1:0] idle_quarters;
      wire recent = idle_quarters != 2'd3;
      wire active = recent | arrivals[4*vc +: 4] != 4'd0 | ~empty;

      // buffered credits: the VC's own slot, or a shared one while it has traffic and no room
      wire [5:0] slots = {1'b0, waiting} + {4'd0, writing} + {1'b0, out_buffered} + {5'd0, buffer_picked_q};
      assign own_slot[vc] = slots == 6'd0;
      assign shared_wanted[vc] = ~own_slot[vc] & active & ~room_at_least[0];
      assign slot_excess[4*vc +: 4] = (slots > 6'd1) ? slots[3:0] - 4'd1 : 4'd0;


      always @(posedge clk) begin
        if (!rst_n) begin
          room_q <= 4'd0;
          issued_q <= 2'd0;
          own_q <= 1'b0;
          shared_q <= 1'b0;
          buffer_picked_q <= 1'b0;
        end else begin
          room_q <= (empty & ~push0 & ~push1 & ~clear) ? room_at_least : 4'd0;
          issued_q <= issued_forward & {2{pick_ok}};
          own_q <= own_slot[vc];
          shared_q <= shared_wanted[vc];
          buffer_picked_q <= issued_buffered & pick_ok;
        end
      end

      assign forward_one[vc] = (issued_q == 2'd0) ? room_q[0] : (issued_q == 2'd1) ? room_q[1] : room_q[2];
      assign forward_two[vc] = (issued_q == 2'd0) ? room_q[1] : (issued_q == 2'd1) ? room_q[2] : room_q[3];
      assign buffer_candidate[vc] = ~buffer_picked_q & (own_q | (shared_q & shared_ok));
      assign own_last[vc] = own_q;

      // next pop VC
      assign pop_ready[vc] = stored & held_one;
      assign room_for_pop[4*vc +: 4] = {waiting > 5'd3, waiting > 5'd2, waiting > 5'd1, stored}
                                     & {spare > 6'd3, spare > 6'd2, spare > 6'd1, spare != 6'd0};

      // demand: the target less what the VC holds and has asked for, plus its waiting flits
      wire [6:0] holding = {1'b0, held} + {1'b0, out_forwarded};
      // Waiting flits may raise the want past what the 6-bit counts hold, so it stops at 63.
      wire [7:0] want = TARGET + {3'd0, waiting} + {6'd0, writing};
      wire [7:0] ceiling = (want > 8'd63) ? 8'd63 : want;
      wire [8:0] need = {1'b0, ceiling} - {2'd0, holding} - {3'd0, asked[6*vc +: 6]};
      wire [1:0] arrived = {1'b0, keep0} + {1'b0, keep1};

      always @(posedge clk) begin
        if (!rst_n) begin
          arrivals[4*vc +: 4] <= 4'd0;
          demand[6*vc +: 6] <= 6'd0;
          idle_quarters <= 2'd3;
        end else begin
          if (quarter_edge) begin
            if (arrivals[4*vc +: 4] != 4'd0 || arrived != 2'd0)
              idle_quarters <= 2'd0;
            else if (idle_quarters != 2'd3)
              idle_quarters <= idle_quarters + 2'd1;
            arrivals[4*vc +: 4] <= 4'd0;
          end else begin
            arrivals[4*vc +: 4] <= arrivals[4*vc +: 4] + {2'd0, arrived};
          end
          demand[6*vc +: 6] <= need[8] ? 6'd0 : (need[7:6] != 2'd0) ? 6'd63 : need[5:0];
        end
      end
    end
  endgenerate

  // C3 lanes
  wire bypass0 = |bypass_lane0;
  wire bypass1 = |bypass_lane1;
  assign push = {|push_lane1, |push_lane0};

  // Flits that wait are written into the buffer from a register one cycle after C3.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 2'b00;
      write_vc <= 6'd0;
    end else begin
      write_valid <= push;
      write_vc <= in_vc;
    end
  end

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : write_lane
      wire gclk;
      reg [WIDTH-1:0] data;

      lanai_clock_gate gate (
        .clk(clk),
        .enable(push[lane]),
        .test_enable(scan_en),
        .gclk(gclk)
      );

      always @(posedge gclk)
        data <= {in_poison[lane], in_tail[lane], in_head[lane], in_data[128*lane +: 128]};

      assign write_data[WIDTH*lane +: WIDTH] = data;
    end
  endgenerate

  // Round robin pickers: the lowest candidate above the last pick, else the lowest one.
  function [7:0] lowest(input [7:0] candidates);
    begin
      lowest = candidates & (~candidates + 8'd1);
    end
  endfunction

  function [7:0] first_above(input [7:0] candidates, input [7:0] above);
    begin
      first_above = (|(candidates & above)) ? lowest(candidates & above) : lowest(candidates);
    end
  endfunction

  function [7:0] above_of(input [7:0] one_hot);
    integer position;
    begin
      above_of[0] = 1'b0;
      for (position = 1; position < 8; position = position + 1)
        above_of[position] = above_of[position - 1] | one_hot[position - 1];
    end
  endfunction

  function [2:0] encode(input [7:0] one_hot);
    integer position;
    begin
      encode = 3'd0;
      for (position = 0; position < 8; position = position + 1)
        encode = encode | ({3{one_hot[position]}} & position[2:0]);
    end
  endfunction

  always @* begin
    forward_pick = first_above(forward_one, forward_above);
    forward_double = |(forward_pick & forward_two);
    buffer_pick = first_above(buffer_candidate, buffer_above);
    buffer_issue = |buffer_pick & ~forward_double;
  end

  wire [2:0] forward_index = encode(forward_pick);
  wire [2:0] buffer_index = encode(buffer_pick);
  wire forward_issue = |forward_pick;

  reg [1:0] credit_valid;
  reg [5:0] credit_vc;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 2'b00;
      credit_vc <= 6'd0;
      forward_above <= 8'hFF;
      buffer_above <= 8'hFF;
      excess_q <= 32'd0;
      shared_used <= 4'd0;
      shared_issued <= 2'b00;
    end else begin
      credit_valid <= {forward_double | (forward_issue & buffer_issue), forward_issue | buffer_issue} & {2{credit_ok}};
      credit_vc[2:0] <= forward_issue ? forward_index : buffer_index;
      credit_vc[5:3] <= forward_double ? forward_index : buffer_index;
      if (forward_issue & pick_ok)
        forward_above <= above_of(forward_pick);
      if (buffer_issue & pick_ok)
        buffer_above <= above_of(buffer_pick);
      excess_q <= slot_excess;
      shared_used <= excess_q[3:0] + excess_q[7:4] + excess_q[11:8] + excess_q[15:12]
                   + excess_q[19:16] + excess_q[23:20] + excess_q[27:24] + excess_q[31:28];
      shared_issued <= {shared_issued[0], buffer_issue & ~|(buffer_pick & own_last) & pick_ok};
    end
  end

  assign phy_rx_credit_valid = credit_valid;
  assign phy_rx_credit_vc = credit_vc;

  // arbiter request: the VC with the largest demand, lowest VC on a tie, for up to 8 credits
  reg [7:0] winner;

  always @* begin
    for (index = 0; index < 8; index = index + 1)
      winner[index] = demand[6*index +: 6] != 6'd0;
    for (index = 0; index < 8; index = index + 1) begin : compare
      integer other;
      for (other = 0; other < 8; other = other + 1) begin
        if (other < index && demand[6*other +: 6] >= demand[6*index +: 6])
          winner[index] = 1'b0;
        if (other > index && demand[6*other +: 6] > demand[6*index +: 6])
          winner[index] = 1'b0;
      end
    end
  end

  reg [3:0] winner_count;

  always @* begin
    winner_count = 4'd0;
    for (index = 0; index < 8; index = index + 1)
      winner_count = winner_count
                   | ({4{winner[index]}} & ((demand[6*index +: 6] > 6'd8) ? 4'd8 : demand[6*index +: 4]));
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_vc <= 3'd0;
      request_count <= 4'd0;
    end else begin
      request_valid <= |winner;
      request_vc <= encode(winner);
      request_count <= winner_count;
    end
  end

  // Requests not yet answered: the last two sent to the arbiter, and the one before them until its
  // grant reaches the balance, two core cycles after the quarter edge that sampled the grant.
  reg [2:0] sent_valid;
  reg [8:0] sent_vc;
  reg [11:0] sent_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 3'b000;
      sent_vc <= 9'd0;
      sent_count <= 12'd0;
    end else if (clear) begin
      sent_valid <= 3'b000;
    end else if (quarter_edge) begin
      sent_valid <= {sent_valid[1:0], request_valid & ~stop};
      sent_vc <= {sent_vc[5:0], request_vc};
      sent_count <= {sent_count[7:0], request_count};
    end else if (phase == 2'd1) begin
      sent_valid[2] <= 1'b0;
    end
  end

  generate
    for (vc = 0; vc < 8; vc = vc + 1) begin : asked_vc
      wire [3:0] count0 = (sent_valid[0] && sent_vc[2:0] == vc) ? sent_count[3:0] : 4'd0;
      wire [3:0] count1 = (sent_valid[1] && sent_vc[5:3] == vc) ? sent_count[7:4] : 4'd0;
      wire [3:0] count2 = (sent_valid[2] && sent_vc[8:6] == vc) ? sent_count[11:8] : 4'd0;
      reg [5:0] total;

      // The sum lags the slots by a cycle. A request is made from the demand of the second cycle
      // after a quarter edge, when the sum holds that edge's request and still counts the oldest,
      // whose grant is not yet in the balance.
      always @(posedge clk) begin
        if (!rst_n)
          total <= 6'd0;
        else
          total <= {2'd0, count0} + {2'd0, count1} + {2'd0, count2};
      end

      assign asked[6*vc +: 6] = total;
    end
  endgenerate

  // C3 bypass register, packed towards lane 0
  reg [1:0] bypass_valid;
  reg [5:0] bypass_vc;
  reg [1:0] bypass_head;
  reg [1:0] bypass_tail;
  reg [1:0] bypass_poison;
  wire [255:0] bypass_data;

  // A separate copy of the bypass valids for the pop control, away from the wide output mux.
  reg [1:0] lanes_free;

  always @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 2'b00;
      lanes_free <= 2'b11;
      bypass_vc <= 6'd0;
      bypass_head <= 2'b00;
      bypass_tail <= 2'b00;
      bypass_poison <= 2'b00;
    end else begin
      bypass_valid <= {bypass0 & bypass1, bypass0 | bypass1};
      lanes_free <= {~(bypass0 | bypass1), ~(bypass0 & bypass1)};
      bypass_vc <= {in_vc[5:3], bypass0 ? in_vc[2:0] : in_vc[5:3]};
      bypass_head <= {in_head[1], bypass0 ? in_head[0] : in_head[1]};
      bypass_tail <= {in_tail[1], bypass0 ? in_tail[0] : in_tail[1]};
      bypass_poison <= {in_poison[1], bypass0 ? in_poison[0] : in_poison[1]};
    end
  end

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : bypass_lane
      wire gclk;
      reg [127:0] data;
      wire enable = (lane == 0) ? (bypass0 | bypass1) : bypass1;
      wire [127:0] source = (lane == 0 && bypass0) ? in_data[127:0] : in_data[255:128];

      lanai_clock_gate gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gclk(gclk)
      );

      always @(posedge gclk)
        data <= source;

      assign bypass_data[128*lane +: 128] = data;
    end
  endgenerate

  // C4 buffer pops fill the lanes that the bypass leaves free. Whether the pop VC holds flits and
  // balance for one or two pops is decided a cycle ahead.
  reg pop_credit_one;
  reg pop_credit_two;

  assign pop[0] = lanes_free[0] & pop_credit_one & pop_ok;
  assign pop[1] = pop[0] & lanes_free[1] & pop_credit_two;

  wire [WIDTH-1:0] head0 = head_data[WIDTH-1:0];
  wire [WIDTH-1:0] head1 = head_data[2*WIDTH-1:WIDTH];
  wire [1:0] out_valid = {bypass_valid[1] | (bypass_valid[0] & pop[0]) | pop[1], bypass_valid[0] | pop[0]};
  wire [WIDTH-1:0] out_lane0 = bypass_valid[0]
                             ? {bypass_poison[0], bypass_tail[0], bypass_head[0], bypass_data[127:0]}
                             : head0;
  wire [WIDTH-1:0] out_lane1 = bypass_valid[1]
                             ? {bypass_poison[1], bypass_tail[1], bypass_head[1], bypass_data[255:128]}
                             : bypass_valid[0] ? head0 : head1;
  wire [5:0] out_vc = {bypass_valid[1] ? bypass_vc[5:3] : pop_vc, bypass_valid[0] ? bypass_vc[2:0] : pop_vc};

  // next pop VC, round robin after the current one from candidates a cycle old
  reg [7:0] pop_candidates;
  reg [7:0] pop_current;
  reg [7:0] pop_above;
  wire [7:0] pop_pick = first_above(pop_candidates, pop_above);
  wire [7:0] pop_next = (|pop_pick) ? pop_pick : pop_current;
  wire [1:0] popping = (|(pop_next & pop_current)) ? pop_count : 2'd0;
  reg [3:0] pop_room;

  always @* begin
    pop_room = 4'd0;
    for (index = 0; index < 8; index = index + 1)
      pop_room = pop_room | ({4{pop_next[index]}} & room_for_pop[4*index +: 4]);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pop_vc <= 3'd0;
      pop_current <= 8'd1;
      pop_above <= 8'hFE;
      pop_candidates <= 8'd0;
      pop_credit_one <= 1'b0;
      pop_credit_two <= 1'b0;
    end else begin
      pop_vc <= encode(pop_next);
      pop_current <= pop_next;
      pop_above <= above_of(pop_next);
      pop_candidates <= pop_ready;
      pop_credit_one <= ~clear & pop_room[popping];
      pop_credit_two <= ~clear & pop_room[popping + 2'd1];
    end
  end

  // C4 fabric output registers
  reg [1:0] fab_valid;
  reg [1:0] fab_head;
  reg [1:0] fab_tail;
  reg [1:0] fab_poison;
  reg [5:0] fab_vc;

  always @(posedge clk) begin
    if (!rst_n) begin
      fab_valid <= 2'b00;
      fab_head <= 2'b00;
      fab_tail <= 2'b00;
      fab_poison <= 2'b00;
      fab_vc <= 6'd0;
    end else begin
      fab_valid <= out_valid;
      fab_head <= {out_lane1[128], out_lane0[128]} & out_valid;
      fab_tail <= {out_lane1[129], out_lane0[129]} & out_valid;
      fab_poison <= {out_lane1[130], out_lane0[130]} & out_valid;
      fab_vc <= out_vc;
    end
  end

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : output_lane
      wire gclk;
      reg [127:0] data;
      wire [127:0] source = (lane == 0) ? out_lane0[127:0] : out_lane1[127:0];

      lanai_clock_gate gate (
        .clk(clk),
        .enable(out_valid[lane]),
        .test_enable(scan_en),
        .gclk(gclk)
      );

      always @(posedge gclk)
        data <= source;

      assign fab_out_data[128*lane +: 128] = data;
    end
  endgenerate

  assign fab_out_valid = fab_valid;
  assign fab_out_head = fab_head;
  assign fab_out_tail = fab_tail;
  assign fab_out_poison = fab_poison;
  assign fab_out_vc = fab_vc;

  // caller, balance and pop pick errors
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert ({3'd0, write_valid[0]} + {3'd0, write_valid[1]} <= free_count);
      assert (!pop[0] || head_valid[0]);
      assert (!pop[1] || head_valid[1]);
      assert (pop_above == above_of(pop_current));
    end
  end

endmodule
