module ilf_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic reset
);

  // scan flops have no asynchronous reset, so the reset is sampled like data
  // and both asserts and releases on an edge
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
