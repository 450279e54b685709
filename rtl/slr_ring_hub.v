// Register ring hub between the asynchronous ring and the quarter-clock register chain.
// The ring side collects a two-word access and passes it to the block side over a four-phase
// handshake whose command and data stay held in ring flops. The block side sends it as a chain
// frame, with the port number as hop count, and holds the read data until the ring side answers.
// A block-side reset raises a flag that stays up until the ring side has acknowledged it, and the
// ring side ends a pending access with status 2 when it sees that flag.
module slr_ring_hub (
  input         clk_ring,
  input         rst_ring_n,
  input         clk_quarter,
  input         quarter_rst_n,
  input         ring_in_valid,
  input  [15:0] ring_in_data,
  output        ring_out_valid,
  output [15:0] ring_out_data,
  output        chain_out_valid,
  output [15:0] chain_out_data,
  input         chain_in_valid,
  input  [15:0] chain_in_data
);

  localparam [1:0] STATUS_DONE = 2'd0;
  localparam [1:0] STATUS_IN_RESET = 2'd1;
  localparam [1:0] STATUS_RESET_CUT = 2'd2;

  localparam [2:0] RING_IDLE = 3'd0;
  localparam [2:0] RING_DATA = 3'd1;
  localparam [2:0] RING_PENDING = 3'd2;
  localparam [2:0] RING_STATUS = 3'd3;
  localparam [2:0] RING_READ = 3'd4;

  localparam [2:0] BLOCK_WAIT_IDLE = 3'd0;
  localparam [2:0] BLOCK_IDLE = 3'd1;
  localparam [2:0] BLOCK_SEND_DATA = 3'd2;
  localparam [2:0] BLOCK_WAIT_FRAME = 3'd3;
  localparam [2:0] BLOCK_ACK = 3'd4;

  // ring side registers
  reg         in_valid_q;
  reg  [15:0] in_data_q;
  reg  [2:0]  ring_state;
  reg         req;
  reg  [1:0]  flag_count;
  reg         out_valid;
  reg  [15:0] out_data;
  reg  [15:0] answer_data;
  reg         earlier_flag;
  reg         ready_seen;

  // access held for the block side, never reset so that a ring reset cannot disturb a read of it
  reg         access_write;
  reg  [2:0]  access_port;
  reg  [7:0]  access_addr;
  reg  [15:0] access_wdata;

  // block side registers
  reg  [2:0]  block_state;
  reg         ack;
  reg         abandoned;
  reg         reset_flag;
  reg         ack_low_seen;
  reg         chain_valid_q;
  reg  [15:0] chain_data_q;
  reg         return_valid_q;
  reg  [15:0] return_data_q;
  reg         reply_next;

  // read data held for the ring side, loaded only when a served frame returns
  reg  [15:0] reply_data;

  wire        ack_ring;
  wire        flag_ring;
  wire        block_ready_ring;
  wire        flag_ack;
  wire        req_block;
  wire        flag_ack_block;
  wire        handshake_idle;
  wire        reset_cut;

  // crossings into the ring domain
  lanai_sync #(.RESET_VALUE(1'b1)) u_sync_ack (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (ack),
    .q     (ack_ring)
  );

  lanai_sync #(.RESET_VALUE(1'b1)) u_sync_flag (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (reset_flag),
    .q     (flag_ring)
  );

  lanai_sync #(.RESET_VALUE(1'b0)) u_sync_block_ready (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (quarter_rst_n),
    .q     (block_ready_ring)
  );

  // ring input register
  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= 16'd0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_data_q <= ring_in_data;
    end
  end

  // reset flag acknowledge
  // The acknowledge toggles every two ring cycles while the flag is seen, and the block side clears
  // the flag only after a low and then a high acknowledge sampled since its own reset. A steady
  // acknowledge would let a second reset inside the return phase clear its flag unseen.
  always @(posedge clk_ring) begin
    if (!rst_ring_n)
      flag_count <= 2'd0;
    else if (flag_ring)
      flag_count <= flag_count + 2'd1;
    else
      flag_count <= 2'd0;
  end

  assign flag_ack = flag_count[1];
  assign handshake_idle = !ack_ring && !flag_ring && !flag_ack;

  // resets seen while an access is pending
  // A flag already up when the access arrived belongs to an earlier reset: the access then waits
  // for it to clear, or is answered with status 1 while the block is still in reset. A flag that
  // rises later, or a ready block going back into reset, cuts the access with status 2.
  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      earlier_flag <= 1'b0;
      ready_seen <= 1'b0;
    end else if (ring_state == RING_PENDING) begin
      earlier_flag <= earlier_flag && flag_ring;
      ready_seen <= ready_seen || block_ready_ring;
    end else begin
      earlier_flag <= flag_ring;
      ready_seen <= block_ready_ring;
    end
  end

  assign reset_cut = (flag_ring && !earlier_flag) || (ready_seen && !block_ready_ring);

  // ring access sequence
  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_state <= RING_IDLE;
      req <= 1'b0;
      out_valid <= 1'b0;
      out_data <= 16'd0;
      answer_data <= 16'd0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          out_valid <= 1'b0;
          if (in_valid_q)
            ring_state <= RING_DATA;
        end

        RING_DATA: begin
          if (in_valid_q)
            ring_state <= RING_PENDING;
          else
            ring_state <= RING_IDLE;
        end

        RING_PENDING: begin
          if (reset_cut) begin
            req <= 1'b0;
            out_valid <= 1'b1;
            out_data <= {STATUS_RESET_CUT, access_port, 3'd0, access_addr};
            answer_data <= 16'd0;
            ring_state <= RING_STATUS;
          end else if (req && ack_ring) begin
            req <= 1'b0;
            out_valid <= 1'b1;
            out_data <= {STATUS_DONE, access_port, 3'd0, access_addr};
            answer_data <= reply_data;
            ring_state <= RING_STATUS;
          end else if (!req && !block_ready_ring && earlier_flag) begin
            out_valid <= 1'b1;
            out_data <= {STATUS_IN_RESET, access_port, 3'd0, access_addr};
            answer_data <= 16'd0;
            ring_state <= RING_STATUS;
          end else if (!req && handshake_idle) begin
            req <= 1'b1;
          end
        end

        RING_STATUS: begin
          out_data <= answer_data;
          ring_state <= RING_READ;
        end

        default: begin
          out_valid <= 1'b0;
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // access capture
  always @(posedge clk_ring) begin
    if (ring_state == RING_IDLE && in_valid_q) begin
      access_write <= in_data_q[15];
      access_port <= in_data_q[14:12];
      access_addr <= in_data_q[7:0];
    end
    if (ring_state == RING_DATA && in_valid_q)
      access_wdata <= in_data_q;
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  // crossings into the quarter domain
  lanai_sync #(.RESET_VALUE(1'b1)) u_sync_req (
    .clk   (clk_quarter),
    .rst_n (quarter_rst_n),
    .d     (req),
    .q     (req_block)
  );

  lanai_sync #(.RESET_VALUE(1'b1)) u_sync_flag_ack (
    .clk   (clk_quarter),
    .rst_n (quarter_rst_n),
    .d     (flag_ack),
    .q     (flag_ack_block)
  );

  // reset flag, cleared after a low and then a high acknowledge
  always @(posedge clk_quarter) begin
    if (!quarter_rst_n) begin
      reset_flag <= 1'b1;
      ack_low_seen <= 1'b0;
    end else if (reset_flag) begin
      if (!flag_ack_block)
        ack_low_seen <= 1'b1;
      else if (ack_low_seen)
        reset_flag <= 1'b0;
    end
  end

  // chain return register
  always @(posedge clk_quarter) begin
    if (!quarter_rst_n) begin
      return_valid_q <= 1'b0;
      return_data_q <= 16'd0;
    end else begin
      return_valid_q <= chain_in_valid;
      return_data_q <= chain_in_data;
    end
  end

  // block access sequence
  always @(posedge clk_quarter) begin
    if (!quarter_rst_n) begin
      block_state <= BLOCK_WAIT_IDLE;
      ack <= 1'b0;
      abandoned <= 1'b0;
      reply_next <= 1'b0;
      chain_valid_q <= 1'b0;
      chain_data_q <= 16'd0;
    end else begin
      case (block_state)
        BLOCK_WAIT_IDLE: begin
          if (!req_block)
            block_state <= BLOCK_IDLE;
        end

        BLOCK_IDLE: begin
          abandoned <= 1'b0;
          if (req_block) begin
            chain_valid_q <= 1'b1;
            chain_data_q <= {access_write, access_port, 4'd0, access_addr};
            block_state <= BLOCK_SEND_DATA;
          end
        end

        BLOCK_SEND_DATA: begin
          chain_data_q <= access_wdata;
          if (!req_block)
            abandoned <= 1'b1;
          block_state <= BLOCK_WAIT_FRAME;
        end

        BLOCK_WAIT_FRAME: begin
          chain_valid_q <= 1'b0;
          if (!req_block)
            abandoned <= 1'b1;
          if (return_valid_q && !reply_next && return_data_q[11])
            reply_next <= 1'b1;
          if (return_valid_q && reply_next) begin
            reply_next <= 1'b0;
            if (abandoned || !req_block) begin
              block_state <= BLOCK_IDLE;
            end else begin
              ack <= 1'b1;
              block_state <= BLOCK_ACK;
            end
          end
        end

        default: begin
          if (!req_block) begin
            ack <= 1'b0;
            block_state <= BLOCK_IDLE;
          end
        end
      endcase
    end
  end

  // reply capture
  always @(posedge clk_quarter) begin
    if (block_state == BLOCK_WAIT_FRAME && return_valid_q && reply_next)
      reply_data <= return_data_q;
  end

  assign chain_out_valid = chain_valid_q;
  assign chain_out_data = chain_data_q;

endmodule
