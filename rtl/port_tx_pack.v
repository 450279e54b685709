// Replay buffer port: pair packer, replay reads and the half-clock rp_ registers.
// Sent flits are paired by egress number and each complete pair is written at the next half
// edge, while an even flit waits for its partner and is written alone only in a replay's drain.
// Replay reads take up to one granted pair per bank per half cycle, and each pair is handed on in
// one of the two core cycles after its data is registered. The core prepares every operation in
// the cycle before a half edge, in which phase is odd.
module port_tx_pack (
  input          clk_core,
  input          clk_half,
  input          rst_core_n,
  input          rst_half_n,
  input          half_rst_n,
  input          half_edge,
  input          scan_en,

  // new flits as sent on the PHY lanes
  input  [1:0]   sent_valid,
  input  [9:0]   sent_flit,
  input  [255:0] sent_data,

  // replay drain and reads
  input          drain,
  output         drained,
  output         rewrite_pending,
  input          read_grant,
  input  [8:0]   read_pair,
  input  [11:0]  read_tag,
  output         pair_valid,
  output [255:0] pair_data,
  output [11:0]  pair_tag,

  // replay SRAM
  output [7:0]   rp_addr0,
  output [7:0]   rp_addr1,
  output [1:0]   rp_ce,
  output [1:0]   rp_we,
  output [511:0] rp_wdata,
  input  [511:0] rp_rdata
);

  // The state is random until reset has acted, so the checks below wait for it.
  reg checks_on = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      checks_on <= 1'b1;
  end

  // A half-domain reset, seen on either side of its retiming flop, stops new reads and drops
  // those in flight, and the last write of each bank is made again afterwards. Staged pairs are
  // still written while the retimed reset is high, because the flits that were on the PHY lanes
  // when the pin fell complete pairs that would otherwise overwrite them.
  wire half_quiet = !rst_half_n || !half_rst_n;
  wire accept = half_edge && half_rst_n;
  wire issue = accept && rst_half_n;

  reg [127:0] low_data;
  reg [8:0] low_pair;
  reg low_valid;
  reg low_written;
  reg stage_valid;
  reg [255:0] stage_data;
  reg [8:0] stage_pair;
  reg [1:0] rewrite;
  reg [1:0] last_write;
  reg held_valid;
  reg [8:0] held_pair;
  reg [11:0] held_tag;
  reg [26:0] tag_issued;
  reg [26:0] tag_read;
  reg [26:0] tag_data;

  // pairing
  wire [127:0] lane0 = sent_data[127:0];
  wire [127:0] lane1 = sent_data[255:128];
  wire [8:0] lane0_pair = sent_flit[9:1];
  wire [8:0] lane1_pair = lane0_pair + 9'd1;
  wire pair_done = sent_valid[0] && (sent_flit[0] || sent_valid[1]);
  wire [8:0] done_pair = lane0_pair;
  wire [255:0] done_data = sent_flit[0] ? {lane0, low_data} : {lane1, lane0};
  wire keep_low0 = sent_valid[0] && !sent_flit[0] && !sent_valid[1];
  wire keep_low1 = sent_valid[1] && sent_flit[0];

  // drain: complete pairs first, then the waiting flit alone
  wire stage_empty = !stage_valid;
  wire no_rewrite = rewrite == 2'b00;
  wire low_stage = drain && stage_empty && low_valid && !low_written;

  assign drained = drain && stage_empty && no_rewrite && (!low_valid || low_written);
  assign rewrite_pending = !no_rewrite;

  // Replay reads: a pair granted in the even cycle waits for the half edge, and one granted in the
  // odd cycle goes with it. The two are consecutive and so read different banks.
  wire direct_read = read_grant && half_edge;
  wire [1:0] held_bank = {held_valid && held_pair[0], held_valid && !held_pair[0]};
  wire [1:0] direct_bank = {direct_read && read_pair[0], direct_read && !read_pair[0]};
  wire [1:0] read_bank = {2{issue && no_rewrite}} & (held_bank | direct_bank);
  wire [15:0] read_addr = {held_bank[1] ? held_pair[8:1] : read_pair[8:1], held_bank[0] ? held_pair[8:1] : read_pair[8:1]};

  always @(posedge clk_core) begin
    if (!rst_core_n || half_quiet || half_edge)
      held_valid <= 1'b0;
    else if (read_grant)
      held_valid <= 1'b1;
  end

  always @(posedge clk_core) begin
    if (read_grant && !half_edge) begin
      held_pair <= read_pair;
      held_tag <= read_tag;
    end
  end

  // operation per bank, in order of priority
  // A pair completed in the cycle before a half edge goes straight to the half registers, and
  // one completed a cycle earlier waits in the stage. Two pairs of one half cycle are consecutive,
  // so they never share a bank.
  wire [1:0] pair_bank = {done_pair[0], !done_pair[0]};
  wire [1:0] stage_bank = {stage_pair[0], !stage_pair[0]};
  wire [1:0] write_open = {2{accept}} & (~rewrite | {2{half_quiet}});
  wire [1:0] rewrite_go = {2{issue}} & rewrite;
  wire [1:0] stage_go = write_open & stage_bank & {2{stage_valid}};
  wire [1:0] direct_go = write_open & pair_bank & {2{pair_done}};
  wire [1:0] write_go = rewrite_go | stage_go | direct_go;
  wire [1:0] op_go = write_go | read_bank;
  wire stage_load = (pair_done && direct_go == 2'b00) || low_stage;
  wire stage_clk;

  lanai_clock_gate stage_gate (
    .clk(clk_core),
    .enable(stage_load),
    .test_enable(scan_en),
    .gclk(stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_data <= low_stage ? {128'd0, low_data} : done_data;
    stage_pair <= low_stage ? low_pair : done_pair;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      stage_valid <= 1'b0;
    else if (stage_load)
      stage_valid <= 1'b1;
    else if (stage_go != 2'b00)
      stage_valid <= 1'b0;
  end

  // waiting flit
  wire low_clk;

  lanai_clock_gate low_gate (
    .clk(clk_core),
    .enable(keep_low0 | keep_low1),
    .test_enable(scan_en),
    .gclk(low_clk)
  );

  always @(posedge low_clk) begin
    low_data <= keep_low1 ? lane1 : lane0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      low_pair <= 9'd0;
      low_valid <= 1'b0;
      low_written <= 1'b0;
    end else if (keep_low0 | keep_low1) begin
      low_pair <= keep_low1 ? lane1_pair : lane0_pair;
      low_valid <= 1'b1;
      low_written <= 1'b0;
    end else begin
      if (pair_done)
        low_valid <= 1'b0;
      if (low_stage)
        low_written <= 1'b1;
    end
  end

  // banks
  wire [7:0] bank_addr [0:1];

  genvar b;

  generate
    for (b = 0; b < 2; b = b + 1) begin : bank
      always @(posedge clk_core) begin
        if (!rst_core_n) begin
          rewrite[b] <= 1'b0;
          last_write[b] <= 1'b0;
        end else begin
          if (half_quiet)
            rewrite[b] <= last_write[b] | write_go[b];
          else if (rewrite_go[b])
            rewrite[b] <= 1'b0;

          if (write_go[b])
            last_write[b] <= 1'b1;
          else if (read_bank[b])
            last_write[b] <= 1'b0;
        end
      end

      // half-domain SRAM registers; address and data hold through a half reset for the rewrite
      wire new_write = stage_go[b] | direct_go[b];
      wire [255:0] write_data = stage_go[b] ? stage_data : done_data;
      wire [7:0] write_addr = stage_go[b] ? stage_pair[8:1] : done_pair[8:1];
      wire wdata_clk;
      reg [255:0] wdata;
      reg [7:0] addr;
      reg ce;
      reg we;

      lanai_clock_gate wdata_gate (
        .clk(clk_half),
        .enable(new_write),
        .test_enable(scan_en),
        .gclk(wdata_clk)
      );

      always @(posedge wdata_clk) begin
        wdata <= write_data;
      end

      always @(posedge clk_half) begin
        if (new_write)
          addr <= write_addr;
        else if (read_bank[b])
          addr <= read_addr[8*b +: 8];
      end

      always @(posedge clk_half) begin
        if (!half_rst_n) begin
          ce <= 1'b0;
          we <= 1'b0;
        end else begin
          ce <= op_go[b];
          we <= write_go[b];
        end
      end

      assign rp_wdata[256*b +: 256] = wdata;
      assign rp_ce[b] = ce;
      assign rp_we[b] = we;
      assign bank_addr[b] = addr;
    end
  endgenerate

  assign rp_addr0 = bank_addr[0];
  assign rp_addr1 = bank_addr[1];

  // Read tags follow each read to the half edge after the SRAM returned it:
  // {bank 1 valid, bank 1 tag, bank 0 valid, bank 0 tag, bank of the first pair}.
  wire [11:0] bank1_tag = held_bank[1] ? held_tag : read_tag;
  wire [11:0] bank0_tag = held_bank[0] ? held_tag : read_tag;
  wire first_bank = held_valid ? held_pair[0] : read_pair[0];
  wire [26:0] new_tag = {read_bank[1], bank1_tag, read_bank[0], bank0_tag, first_bank};

  always @(posedge clk_core) begin
    if (!rst_core_n || half_quiet) begin
      tag_issued <= 27'd0;
      tag_read <= 27'd0;
      tag_data <= 27'd0;
    end else if (half_edge) begin
      tag_issued <= new_tag;
      tag_read <= tag_issued;
      tag_data <= tag_read;
    end
  end

  // read data register
  wire [255:0] read_data [0:1];

  generate
    for (b = 0; b < 2; b = b + 1) begin : returned
      wire data_clk;
      wire load = tag_read[13*b + 13];
      reg [255:0] data;

      lanai_clock_gate data_gate (
        .clk(clk_half),
        .enable(load),
        .test_enable(scan_en),
        .gclk(data_clk)
      );

      always @(posedge data_clk) begin
        data <= rp_rdata[256*b +: 256];
      end

      assign read_data[b] = data;
    end
  endgenerate

  // first pair in the even cycle after the half edge, second pair in the odd one
  wire take_bank = tag_data[0] ^ half_edge;
  wire [1:0] data_valid = {tag_data[26], tag_data[13]};
  wire both = data_valid == 2'b11;

  assign pair_valid = !half_quiet && (half_edge ? both : data_valid != 2'b00);
  assign pair_data = take_bank ? read_data[1] : read_data[0];
  assign pair_tag = take_bank ? tag_data[25:14] : tag_data[12:1];

  // a staged pair is never overwritten before it is written
  always @(posedge clk_core) begin
    if (rst_core_n && checks_on)
      assert (!(stage_load && stage_valid && stage_go == 2'b00));
  end

endmodule
