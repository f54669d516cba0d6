module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        idle;

  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // the kit's model drives unknown read data while the port is idle;
  // inverting it once instead lets a two-state simulator catch logic that relies
  // on held read data
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else if (!idle)
      rdata_out <= ~rdata_out;
    idle <= !ren_in;
  end

  // the design never reads and writes one word at one edge; the macro's
  // behaviour in that case is not defined
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in)
      assert (raddr_in != waddr_in);
  end

endmodule
