// Shared flit buffer with one queue per virtual channel.
// Every slot holds a flit, its VC and its rank in that VC's queue (0 is the oldest), so the two
// oldest flits of a VC are its slots of rank 0 and 1. Popping n flits of a VC lowers the rank of
// its other slots by n. A push takes a slot that was free at the start of the cycle (lane 0 the
// lowest, lane 1 the highest) at the rank its VC has after this cycle's pops. A second view shows
// the oldest flit of view_vc, a VC other than pop_vc that the caller names a cycle ahead, and pops
// it alongside pop_vc. With SELECT_COPIES set, every slice of the read muxes takes its VC selects
// from its own registered copy, loaded from the caller's next pop_vc.
module port_flit_buffer #(
  parameter SLOTS = 14,
  parameter WIDTH = 132,
  parameter SELECT_COPIES = 0
) (
  input clk,
  input rst_n,
  input scan_en,
  input [1:0] push_valid,
  input [2*WIDTH-1:0] push_data,
  input [5:0] push_vc,
  input [2:0] pop_vc,
  output [1:0] head_valid,
  output [2*WIDTH-1:0] head_data,
  input [1:0] pop,
  output [8*5-1:0] vc_count,
  output [4:0] free_count,
  // read only by the select copies
  /* verilator lint_off UNUSEDSIGNAL */
  input [2:0] pop_vc_next,
  /* verilator lint_on UNUSEDSIGNAL */
  input [2:0] view_vc_next,
  output view_valid,
  output [WIDTH-1:0] view_data,
  input view_pop
);

  // The state is random until reset has acted, so the checks below wait for it.
  reg checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  localparam RANK_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam COPIES = (SELECT_COPIES > 0) ? SELECT_COPIES : 1;
  localparam SLICE = (WIDTH + COPIES - 1) / COPIES;

  reg [SLOTS-1:0] slot_valid;
  reg [3*SLOTS-1:0] slot_vc;
  reg [RANK_BITS*SLOTS-1:0] slot_rank;
  reg [8*5-1:0] count;
  reg [4:0] free;
  reg [2:0] view_vc;

  assign vc_count = count;
  assign free_count = free;

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n)
      view_vc <= 3'd0;
    else
      view_vc <= view_vc_next;
  end

  // pop amount
  wire pop_two = pop[0] & pop[1];
  wire pop_one = pop[0] & ~pop[1];
  wire [1:0] pop_amount = {pop_two, pop_one};
  wire [RANK_BITS-1:0] pop_rank_step = {{(RANK_BITS-1){1'b0}}, pop_one} + {{(RANK_BITS-2){1'b0}}, pop_two, 1'b0};
  wire [RANK_BITS-1:0] view_rank_step = {{(RANK_BITS-1){1'b0}}, view_pop};

  // queue heads of pop_vc and of the view
  wire [4:0] pop_vc_count = count[5*pop_vc +: 5];
  wire [4:0] view_vc_count = count[5*view_vc +: 5];
  assign head_valid[0] = pop_vc_count != 5'd0;
  assign head_valid[1] = pop_vc_count[4:1] != 4'd0;
  assign view_valid = view_vc_count != 5'd0 && view_vc != pop_vc;

  wire [SLOTS-1:0] slot_first;
  wire [SLOTS-1:0] slot_second;
  wire [SLOTS-1:0] slot_view;
  wire [WIDTH-1:0] slot_data [0:SLOTS-1];
  integer s;
  genvar g;

  generate
    for (g = 0; g < SLOTS; g = g + 1) begin : select
      wire [RANK_BITS-1:0] rank = slot_rank[RANK_BITS*g +: RANK_BITS];

      assign slot_first[g] = slot_valid[g] && slot_vc[3*g +: 3] == pop_vc && rank == 0;
      assign slot_second[g] = slot_valid[g] && slot_vc[3*g +: 3] == pop_vc && rank == 1;
      assign slot_view[g] = slot_valid[g] && slot_vc[3*g +: 3] == view_vc && rank == 0;
    end
  endgenerate

  // Read muxes, one slice per copy of the VC selects. The copies carry keep so that synthesis
  // does not merge them, because one select register would drive every bit of the mux.
  wire [WIDTH-1:0] first_data;
  wire [WIDTH-1:0] second_data;
  wire [WIDTH-1:0] third_data;

  generate
    for (g = 0; g < COPIES; g = g + 1) begin : slice
      localparam LOW = g * SLICE;
      localparam BITS = (LOW + SLICE > WIDTH) ? WIDTH - LOW : SLICE;
      wire [2:0] first_vc;
      wire [2:0] other_vc;
      reg [BITS-1:0] first_part;
      reg [BITS-1:0] second_part;
      reg [BITS-1:0] view_part;
      reg [SLOTS-1:0] first_hit;
      reg [SLOTS-1:0] second_hit;
      reg [SLOTS-1:0] view_hit;
      integer slot;

      if (SELECT_COPIES > 0) begin : copy
        reg [2:0] pop_copy;
        reg [2:0] view_copy;

        (* keep *)
        always @(posedge clk) begin
          if (!rst_n)
            pop_copy <= 3'd0;
          else
            pop_copy <= pop_vc_next;
        end

        (* keep *)
        always @(posedge clk) begin
          if (!rst_n)
            view_copy <= 3'd0;
          else
            view_copy <= view_vc_next;
        end

        assign first_vc = pop_copy;
        assign other_vc = view_copy;

        always @(posedge clk) begin
          if (rst_n && checks_on)
            assert (pop_copy == pop_vc && view_copy == view_vc);
        end
      end else begin : direct
        assign first_vc = pop_vc;
        assign other_vc = view_vc;
      end

      always @* begin
        first_part = {BITS{1'b0}};
        second_part = {BITS{1'b0}};
        view_part = {BITS{1'b0}};
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
          first_hit[slot] = slot_valid[slot] && slot_vc[3*slot +: 3] == first_vc && slot_rank[RANK_BITS*slot +: RANK_BITS] == 0;
          second_hit[slot] = slot_valid[slot] && slot_vc[3*slot +: 3] == first_vc && slot_rank[RANK_BITS*slot +: RANK_BITS] == 1;
          view_hit[slot] = slot_valid[slot] && slot_vc[3*slot +: 3] == other_vc && slot_rank[RANK_BITS*slot +: RANK_BITS] == 0;
          first_part = first_part | ({BITS{first_hit[slot]}} & slot_data[slot][LOW +: BITS]);
          second_part = second_part | ({BITS{second_hit[slot]}} & slot_data[slot][LOW +: BITS]);
          view_part = view_part | ({BITS{view_hit[slot]}} & slot_data[slot][LOW +: BITS]);
        end
      end

      assign first_data[LOW +: BITS] = first_part;
      assign second_data[LOW +: BITS] = second_part;
      assign third_data[LOW +: BITS] = view_part;
    end
  endgenerate

  assign head_data = {second_data, first_data};
  assign view_data = third_data;

  // free slot choice
  wire [SLOTS-1:0] slot_free = ~slot_valid;
  reg [SLOTS-1:0] lowest_free;
  reg [SLOTS-1:0] highest_free;

  always @* begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      lowest_free[s] = slot_free[s] && (slot_free & ((1 << s) - 1)) == 0;
      highest_free[s] = slot_free[s] && (slot_free >> s) == 1;
    end
  end

  wire [SLOTS-1:0] write_lane0 = {SLOTS{push_valid[0]}} & lowest_free;
  wire [SLOTS-1:0] write_lane1 = {SLOTS{push_valid[1]}} & highest_free & ~write_lane0;

  // ranks of pushed flits
  wire [2:0] push_vc0 = push_vc[2:0];
  wire [2:0] push_vc1 = push_vc[5:3];
  wire [RANK_BITS-1:0] count_vc0 = count[5*push_vc0 +: RANK_BITS];
  wire [RANK_BITS-1:0] count_vc1 = count[5*push_vc1 +: RANK_BITS];
  wire [RANK_BITS-1:0] popped0 = (pop_vc == push_vc0) ? pop_rank_step : (view_vc == push_vc0) ? view_rank_step : {RANK_BITS{1'b0}};
  wire [RANK_BITS-1:0] popped1 = (pop_vc == push_vc1) ? pop_rank_step : (view_vc == push_vc1) ? view_rank_step : {RANK_BITS{1'b0}};
  wire [RANK_BITS-1:0] push_count0 = count_vc0 - popped0;
  wire [RANK_BITS-1:0] push_count1 = count_vc1 - popped1;
  wire same_vc = push_valid[0] && push_vc0 == push_vc1;
  wire [RANK_BITS-1:0] push_rank0 = push_count0;
  wire [RANK_BITS-1:0] push_rank1 = push_count1 + {{(RANK_BITS-1){1'b0}}, same_vc};

  // slot state
  wire [SLOTS-1:0] slot_leave = (slot_first & {SLOTS{pop[0]}}) | (slot_second & {SLOTS{pop_two}}) | (slot_view & {SLOTS{view_pop}});

  always @(posedge clk) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
        slot_vc[3*s +: 3] <= 3'd0;
        slot_rank[RANK_BITS*s +: RANK_BITS] <= {RANK_BITS{1'b0}};
      end else if (write_lane0[s]) begin
        slot_valid[s] <= 1'b1;
        slot_vc[3*s +: 3] <= push_vc0;
        slot_rank[RANK_BITS*s +: RANK_BITS] <= push_rank0;
      end else if (write_lane1[s]) begin
        slot_valid[s] <= 1'b1;
        slot_vc[3*s +: 3] <= push_vc1;
        slot_rank[RANK_BITS*s +: RANK_BITS] <= push_rank1;
      end else if (slot_leave[s]) begin
        slot_valid[s] <= 1'b0;
      end else if (slot_valid[s] && slot_vc[3*s +: 3] == pop_vc) begin
        slot_rank[RANK_BITS*s +: RANK_BITS] <= slot_rank[RANK_BITS*s +: RANK_BITS] - pop_rank_step;
      end else if (slot_valid[s] && slot_vc[3*s +: 3] == view_vc) begin
        slot_rank[RANK_BITS*s +: RANK_BITS] <= slot_rank[RANK_BITS*s +: RANK_BITS] - view_rank_step;
      end
    end
  end

  // counts
  wire [1:0] push_total = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
  wire [1:0] pop_total = pop_amount + {1'b0, view_pop};

  generate
    for (g = 0; g < 8; g = g + 1) begin : queue
      wire push0 = push_valid[0] && push_vc0 == g;
      wire push1 = push_valid[1] && push_vc1 == g;
      wire [1:0] popped = (pop_vc == g) ? pop_amount : (view_vc == g) ? {1'b0, view_pop} : 2'd0;

      always @(posedge clk) begin
        if (!rst_n)
          count[5*g +: 5] <= 5'd0;
        else
          count[5*g +: 5] <= count[5*g +: 5] + {4'd0, push0} + {4'd0, push1} - {3'd0, popped};
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      free <= SLOTS[4:0];
    else
      free <= free - {3'd0, push_total} + {3'd0, pop_total};
  end

  // slot data on gated clocks
  generate
    for (g = 0; g < SLOTS; g = g + 1) begin : slot
      wire slot_clk;
      reg [WIDTH-1:0] data;

      lanai_clock_gate gate (
        .clk(clk),
        .enable(write_lane0[g] | write_lane1[g]),
        .test_enable(scan_en),
        .gclk(slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= write_lane0[g] ? push_data[WIDTH-1:0] : push_data[2*WIDTH-1:WIDTH];
      end

      assign slot_data[g] = data;
    end
  endgenerate

  // caller errors
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert ({3'd0, push_total} <= free);
      assert (!pop[1] || pop[0]);
      assert ({3'd0, pop_amount} <= pop_vc_count);
      assert (!view_pop || view_valid);
    end
  end

endmodule
