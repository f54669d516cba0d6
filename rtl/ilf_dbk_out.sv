module ilf_dbk_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        row_valid,
  output logic        row_ready,
  input  logic [79:0] row_data,
  input  logic        row_last,

  output logic        dbk_valid,
  output logic [79:0] dbk_data,
  output logic        dbk_last,
  input  logic        dbk_ready
);

  // port register and a spare, so dbk_ready only steers these two
  logic        port_valid;
  logic        spare_valid;
  logic [79:0] spare_data;
  logic        spare_last;
  logic        port_free;
  logic        take;
  logic        port_load;
  logic        spare_load;
  logic        port_clock;
  logic        spare_clock;

  assign port_free = ~port_valid | dbk_ready;
  assign take = row_valid & row_ready;
  assign port_load = port_free & (spare_valid | take);
  assign spare_load = take & ~port_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      spare_valid <= 1'b0;
      row_ready <= 1'b0;
    end else begin
      if (port_free)
        port_valid <= spare_valid | take;
      if (port_free)
        spare_valid <= 1'b0;
      else if (take)
        spare_valid <= 1'b1;
      row_ready <= port_free | ~(spare_valid | take);
    end
  end

  ilf_clock_gate u_port_clock_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  ilf_clock_gate u_spare_clock_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clock)
  );

  always_ff @(posedge port_clock) begin
    dbk_data <= spare_valid ? spare_data : row_data;
    dbk_last <= spare_valid ? spare_last : row_last;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= row_data;
    spare_last <= row_last;
  end

  assign dbk_valid = port_valid & ~reset;

endmodule
