// Register chain endpoint of one port.
// Every frame is passed on one quarter cycle later with its hop count decremented. The port that
// sees a hop count of zero on a frame not yet served performs the access, marks the command as
// served (bit 11) and puts the read data in the second word.
module port_regs #(
  parameter BUFFER_FLITS = 14
) (
  input         clk_quarter,
  input         quarter_rst_n,
  input         scan_en,
  input         reg_in_valid,
  input  [15:0] reg_in_data,
  output        reg_out_valid,
  output [15:0] reg_out_data,
  input  [15:0] cnt_rx_packets,
  input  [15:0] cnt_rx_crc_errors,
  input  [15:0] cnt_rx_poisoned,
  input  [15:0] cnt_tx_packets,
  input  [15:0] cnt_replays,
  input  [15:0] cnt_timeouts,
  input  [3:0]  status,
  output [15:0] replay_timeout
);

  localparam [15:0] PORT_ID = 16'h1A51;
  localparam [15:0] REPLAY_TIMEOUT_RESET = 16'd64;
  localparam [15:0] BUFFER_DEPTH = BUFFER_FLITS;

  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_REPLAY_TIMEOUT = 8'h01;
  localparam [7:0] ADDR_STATUS = 8'h02;
  localparam [7:0] ADDR_RX_PACKETS = 8'h03;
  localparam [7:0] ADDR_RX_CRC_ERRORS = 8'h04;
  localparam [7:0] ADDR_RX_POISONED = 8'h05;
  localparam [7:0] ADDR_TX_PACKETS = 8'h06;
  localparam [7:0] ADDR_REPLAYS = 8'h07;
  localparam [7:0] ADDR_TIMEOUTS = 8'h08;
  localparam [7:0] ADDR_SCRATCH = 8'h09;
  localparam [7:0] ADDR_BUFFER_FLITS = 8'h0A;

  reg         data_word;
  reg         access_hit;
  reg         access_write;
  reg  [7:0]  access_addr;
  reg         out_valid;
  reg  [15:0] out_data;
  reg  [15:0] replay_timeout_q;
  reg  [15:0] scratch_q;
  reg  [15:0] read_value;

  wire [2:0]  hop_count;
  wire        served;
  wire        command_hit;
  wire        command_word;
  wire        write_strobe;
  wire        config_enable;
  wire        clk_config;

  // command word decode
  assign command_word = reg_in_valid && !data_word;
  assign hop_count = reg_in_data[14:12];
  assign served = reg_in_data[11];
  assign command_hit = (hop_count == 3'd0) && !served;

  always @(posedge clk_quarter) begin
    if (!quarter_rst_n) begin
      data_word <= 1'b0;
      access_hit <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 8'd0;
    end else begin
      data_word <= command_word;
      if (command_word) begin
        access_hit <= command_hit;
        access_write <= reg_in_data[15];
        access_addr <= reg_in_data[7:0];
      end
    end
  end

  // read mux
  always @(*) begin
    case (access_addr)
      ADDR_ID:             read_value = PORT_ID;
      ADDR_REPLAY_TIMEOUT: read_value = replay_timeout_q;
      ADDR_STATUS:         read_value = {12'd0, status};
      ADDR_RX_PACKETS:     read_value = cnt_rx_packets;
      ADDR_RX_CRC_ERRORS:  read_value = cnt_rx_crc_errors;
      ADDR_RX_POISONED:    read_value = cnt_rx_poisoned;
      ADDR_TX_PACKETS:     read_value = cnt_tx_packets;
      ADDR_REPLAYS:        read_value = cnt_replays;
      ADDR_TIMEOUTS:       read_value = cnt_timeouts;
      ADDR_SCRATCH:        read_value = scratch_q;
      ADDR_BUFFER_FLITS:   read_value = BUFFER_DEPTH;
      default:             read_value = 16'd0;
    endcase
  end

  // chain output, one quarter cycle behind the input
  always @(posedge clk_quarter) begin
    if (!quarter_rst_n) begin
      out_valid <= 1'b0;
      out_data <= 16'd0;
    end else begin
      out_valid <= reg_in_valid;
      if (command_word)
        out_data <= {reg_in_data[15], hop_count - 3'd1, served || command_hit, reg_in_data[10:0]};
      else if (reg_in_valid && access_hit)
        out_data <= access_write ? 16'd0 : read_value;
      else if (reg_in_valid)
        out_data <= reg_in_data;
    end
  end

  assign reg_out_valid = out_valid;
  assign reg_out_data = out_data;

  // writable registers
  assign write_strobe = reg_in_valid && data_word && access_hit && access_write;
  assign config_enable = !quarter_rst_n || write_strobe;

  lanai_clock_gate u_gate_config (
    .clk         (clk_quarter),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gclk        (clk_config)
  );

  always @(posedge clk_config) begin
    if (!quarter_rst_n) begin
      replay_timeout_q <= REPLAY_TIMEOUT_RESET;
      scratch_q <= 16'd0;
    end else if (write_strobe) begin
      if (access_addr == ADDR_REPLAY_TIMEOUT)
        replay_timeout_q <= reg_in_data;
      if (access_addr == ADDR_SCRATCH)
        scratch_q <= reg_in_data;
    end
  end

  assign replay_timeout = replay_timeout_q;

endmodule
