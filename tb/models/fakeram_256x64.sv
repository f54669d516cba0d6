module fakeram_256x64 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [63:0]   wd_in,
  output logic [63:0]   rd_out
);

  logic [63:0] memory [256];
  logic idle;

  // a read in a write cycle returns the old word. The kit's model drives
  // unknown read data while the macro is idle; inverting it once instead lets a
  // two-state simulator catch logic that relies on held read data.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else if (!idle)
      rd_out <= ~rd_out;
    idle <= !ce_in;
  end

endmodule
