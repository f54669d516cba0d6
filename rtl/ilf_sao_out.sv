module ilf_sao_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         param_valid,
  input  logic [127:0] param_data,
  output logic         param_ready,
  output logic         sao_valid,
  output logic [127:0] sao_data,
  input  logic         sao_ready,
  output logic         ctu_done
);

  logic full;
  logic take;
  logic data_clock;

  // param_ready comes from the port register alone, so sao_ready only reaches flops
  assign param_ready = ~full;
  assign take = param_valid & ~full;

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
      ctu_done <= 1'b0;
    end else begin
      full <= take | (full & ~sao_ready);
      ctu_done <= full & sao_ready;
    end
  end

  ilf_clock_gate u_data_clock_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    sao_data <= param_data;
  end

  assign sao_valid = full & ~reset;

endmodule
