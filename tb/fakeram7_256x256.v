// Behavioural model of the 256 x 256 replay SRAM for simulation, with the kit macro's ports
module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 256;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // A write replaces the whole word, and a read returns the word as it was before the edge.
  // With ce_in low the read data is unknown, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end
endmodule
