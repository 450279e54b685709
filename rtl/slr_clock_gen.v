// Core, half and quarter clocks through matched gates, and the ring root mux.
// The half and quarter gates are enabled from a two-bit counter on the incoming core clock, so
// every divided edge is a core edge. While rst_core_n is asserted both gates stay open and the
// divided domains take their resets at the core rate.
module slr_clock_gen (
  input  clk_core,
  input  clk_ring,
  input  rst_core_n,
  input  test_mode,
  input  scan_en,
  output clk_core_gated,
  output clk_half,
  output clk_quarter,
  output clk_ring_root,
  output quarter_phase
);

  reg  [1:0] counter;
  reg        quarter_phase_q;
  wire       half_enable;
  wire       quarter_enable;

  // divider counter
  always @(posedge clk_core) begin
    if (!rst_core_n)
      counter <= 2'd0;
    else
      counter <= counter + 2'd1;
  end

  assign half_enable = !rst_core_n || counter[0];
  assign quarter_enable = !rst_core_n || (counter == 2'd3);

  // The core gate is enabled from a register as well, which is low only while scan_en
  // shifts in test mode, where the test enable opens every gate. Timing passes no clock
  // edge through a gate whose enable is tied high, and the core domain would then be
  // timed from the gate output without the trunk and gate delays that half and quarter carry.
  reg core_enable;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_enable <= 1'b1;
    else
      core_enable <= !scan_en;
  end

  lanai_clock_gate u_gate_core (
    .clk         (clk_core),
    .enable      (core_enable),
    .test_enable (test_mode),
    .gclk        (clk_core_gated)
  );

  lanai_clock_gate u_gate_half (
    .clk         (clk_core),
    .enable      (half_enable),
    .test_enable (test_mode),
    .gclk        (clk_half)
  );

  lanai_clock_gate u_gate_quarter (
    .clk         (clk_core),
    .enable      (quarter_enable),
    .test_enable (test_mode),
    .gclk        (clk_quarter)
  );

  // quarter phase for the arbiter
  always @(posedge clk_core_gated) begin
    if (!rst_core_n)
      quarter_phase_q <= 1'b0;
    else
      quarter_phase_q <= (counter == 2'd2);
  end

  assign quarter_phase = quarter_phase_q;

  // ring root, core in test mode
  lanai_clock_mux u_ring_mux (
    .clk0   (clk_ring),
    .clk1   (clk_core_gated),
    .select (test_mode),
    .clk    (clk_ring_root)
  );

  // divided edges must land on the faster clock's edges
  // The checks pass an unknown level, so a four-state simulation does not fail before reset.
  always @(posedge clk_half) begin
    assert (clk_core !== 1'b0);
  end

  always @(posedge clk_quarter) begin
    assert (clk_half !== 1'b0);
  end

endmodule
