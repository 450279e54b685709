// Packet CRC regeneration for two transmit lanes.
// In E1 we reduce each new flit to its CRC data terms, including the start value for a head and
// the lane 0 term already advanced over lane 1, and register them. In E2 the running CRC is
// advanced over one or two flits by fixed XOR matrices and merged with those terms, so the loop
// through the CRC register is a single matrix level. Replayed lanes leave the running CRC alone.
module port_tx_crc (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          advance,
  input  [1:0]   e1_valid,
  input  [1:0]   e1_head,
  input  [1:0]   e1_tail,
  input  [255:0] e1_data,
  output [31:0]  crc_lane0,
  output [31:0]  crc_lane1
);

  // CRC-32C, reflected, shifted in from data bit 0
  localparam [31:0] POLY = 32'h82F63B78;

  // Row i holds what bit i of the CRC register depends on after data_bits of data and then
  // zero_bits of zeros: bits [127:0] are data bits, bits [159:128] the register before.
  function automatic [32*160-1:0] crc_map(input integer data_bits, input integer zero_bits);
    reg [32*160-1:0] rows;
    reg [159:0] feedback;
    integer step;
    integer i;
    begin
      rows = {32*160{1'b0}};
      for (i = 0; i < 32; i = i + 1)
        rows[i*160 + 128 + i] = 1'b1;
      for (step = 0; step < data_bits + zero_bits; step = step + 1) begin
        feedback = rows[159:0];
        if (step < data_bits)
          feedback[step] = ~feedback[step];
        rows = {160'b0, rows[32*160-1:160]};
        for (i = 0; i < 32; i = i + 1)
          if (POLY[i])
            rows[i*160 +: 160] = rows[i*160 +: 160] ^ feedback;
      end
      crc_map = rows;
    end
  endfunction

  localparam [32*160-1:0] MAP_128 = crc_map(128, 0);
  localparam [32*160-1:0] MAP_96 = crc_map(96, 0);
  localparam [32*160-1:0] MAP_128_128 = crc_map(128, 128);
  localparam [32*160-1:0] MAP_128_96 = crc_map(128, 96);

  // E1 data terms
  wire [127:0] data0 = e1_data[127:0];
  wire [127:0] data1 = e1_data[255:128];
  wire [31:0] full0;
  wire [31:0] short0;
  wire [31:0] full1;
  wire [31:0] short1;
  wire [31:0] ahead_full0;
  wire [31:0] ahead_short0;
  wire [31:0] start_full;
  wire [31:0] start_short;
  wire [31:0] start_ahead_full;
  wire [31:0] start_ahead_short;

  genvar i;

  generate
    for (i = 0; i < 32; i = i + 1) begin : term
      assign full0[i] = ^(data0 & MAP_128[i*160 +: 128]);
      assign short0[i] = ^(data0 & MAP_96[i*160 +: 128]);
      assign full1[i] = ^(data1 & MAP_128[i*160 +: 128]);
      assign short1[i] = ^(data1 & MAP_96[i*160 +: 128]);
      assign ahead_full0[i] = ^(data0 & MAP_128_128[i*160 +: 128]);
      assign ahead_short0[i] = ^(data0 & MAP_128_96[i*160 +: 128]);
      assign start_full[i] = ^MAP_128[i*160 + 128 +: 32];
      assign start_short[i] = ^MAP_96[i*160 + 128 +: 32];
      assign start_ahead_full[i] = ^MAP_128_128[i*160 + 128 +: 32];
      assign start_ahead_short[i] = ^MAP_128_96[i*160 + 128 +: 32];
    end
  endgenerate

  // lane 0 alone, lane 1 alone, lane 0 carried over lane 1
  wire [31:0] term0 = (e1_tail[0] ? short0 : full0) ^ (e1_head[0] ? (e1_tail[0] ? start_short : start_full) : 32'd0);
  wire [31:0] term1 = (e1_tail[1] ? short1 : full1) ^ (e1_head[1] ? (e1_tail[1] ? start_short : start_full) : 32'd0);
  wire [31:0] ahead0 = (e1_tail[1] ? ahead_short0 : ahead_full0) ^ (e1_head[0] ? (e1_tail[1] ? start_ahead_short : start_ahead_full) : 32'd0);

  // E2 term registers
  reg [1:0] valid;
  reg [1:0] head;
  reg [1:0] tail;
  reg [31:0] lane0_term;
  reg [31:0] lane1_term;
  reg [31:0] pair_term;
  wire term_clk;

  lanai_clock_gate term_gate (
    .clk(clk),
    .enable(advance & e1_valid[0]),
    .test_enable(scan_en),
    .gclk(term_clk)
  );

  always @(posedge term_clk) begin
    head <= e1_head;
    tail <= e1_tail;
    lane0_term <= term0;
    lane1_term <= term1;
    pair_term <= ahead0 ^ term1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      valid <= 2'b00;
    else if (advance)
      valid <= e1_valid;
  end

  // E2 merge
  reg [31:0] state;
  wire [31:0] state_full;
  wire [31:0] state_short;
  wire [31:0] state_twice_full;
  wire [31:0] state_full_short;

  generate
    for (i = 0; i < 32; i = i + 1) begin : merge
      assign state_full[i] = ^(state & MAP_128[i*160 + 128 +: 32]);
      assign state_short[i] = ^(state & MAP_96[i*160 + 128 +: 32]);
      assign state_twice_full[i] = ^(state & MAP_128_128[i*160 + 128 +: 32]);
      assign state_full_short[i] = ^(state & MAP_128_96[i*160 + 128 +: 32]);
    end
  endgenerate

  wire [31:0] carried0 = tail[0] ? state_short : state_full;
  wire [31:0] carried1 = tail[1] ? state_full_short : state_twice_full;
  wire [31:0] after0 = (head[0] ? 32'd0 : carried0) ^ lane0_term;
  wire [31:0] after1 = head[1] ? lane1_term : ((head[0] ? 32'd0 : carried1) ^ pair_term);

  always @(posedge clk) begin
    if (!rst_n)
      state <= 32'hFFFFFFFF;
    else if (advance & valid[1])
      state <= after1;
    else if (advance & valid[0])
      state <= after0;
  end

  assign crc_lane0 = ~after0;
  assign crc_lane1 = ~after1;

endmodule
