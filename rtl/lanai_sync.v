// Two-flop synchronizer
module lanai_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
