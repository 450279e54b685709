// Behavioural model of the 256 x 256 replay SRAM for simulation, with the kit macro's ports
`timescale 1ns/1ps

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

  // Wrapper check. The macro clock runs at the core rate only in test mode and in a core reset,
  // and the top's wrapper must hold ce_in low in both. The first such edge is exempt, because the
  // half domain takes a core reset at that edge and an access issued before it still arrives.
  // The clock never pauses either: half rises at every second core edge, and at every core
  // edge in test mode and in a core reset. Only runs that give the core period check this.
  real core_ns;
  real last_edge_ns;
  bit  core_rate_before;
  bit  gap_check;

  initial begin
    gap_check = $value$plusargs("period_ns=%f", core_ns);
    if (!gap_check)
      core_ns = 0.941;
    last_edge_ns = -1.0;
    core_rate_before = 1'b0;
  end

  always @(posedge clk) begin : wrapper_check
    bit core_rate;
    core_rate = last_edge_ns >= 0.0 && $realtime - last_edge_ns < 1.5 * core_ns;
    if (core_rate && core_rate_before && ce_in === 1'b1)
      $error("%m: ce_in high at %0.3f ns, with the clock at the core rate (test mode or core reset)", $realtime);
    if (gap_check && last_edge_ns >= 0.0 && $realtime - last_edge_ns > 2.5 * core_ns)
      $error("%m: no clock edge from %0.3f to %0.3f ns, more than two core cycles", last_edge_ns, $realtime);
    core_rate_before = core_rate;
    last_edge_ns = $realtime;
  end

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
