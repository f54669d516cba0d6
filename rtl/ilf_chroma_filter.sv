module ilf_chroma_filter #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                in_valid,
  input  logic [39:0]         in_line,
  input  logic [6:0]          in_tc,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [39:0]         out_line,
  output logic [TAG_BITS-1:0] out_tag
);

  function automatic logic signed [12:0] widen(input logic [9:0] sample);
    return $signed({3'b000, sample});
  endfunction

  // clipping to the intersection of the tc range and 0..1023 equals clipping to each in turn
  function automatic logic [9:0] filtered(input logic [9:0] sample, input logic signed [12:0] delta, input logic [6:0] tc);
    logic signed [12:0] value;
    logic signed [12:0] low;
    logic signed [12:0] high;
    value = widen(sample) + delta;
    low = widen(sample) - $signed({6'b0, tc});
    high = widen(sample) + $signed({6'b0, tc});
    if (low < 13'sd0) begin
      low = 13'sd0;
    end
    if (high > 13'sd1023) begin
      high = 13'sd1023;
    end
    if (value < low) begin
      return low[9:0];
    end
    if (value > high) begin
      return high[9:0];
    end
    return value[9:0];
  endfunction

  // stage 1: delta before its clip
  logic [9:0]  p1;
  logic [9:0]  p0;
  logic [9:0]  q0;
  logic [9:0]  q1;
  logic [13:0] delta_sum;

  assign p1 = in_line[9:0];
  assign p0 = in_line[19:10];
  assign q0 = in_line[29:20];
  assign q1 = in_line[39:30];
  assign delta_sum = ({4'b0, q0} << 2) - ({4'b0, p0} << 2) + {4'b0, p1} - {4'b0, q1} + 14'd4;

  logic                stage_valid;
  logic [TAG_BITS-1:0] stage_tag;
  logic [39:0]         stage_line;
  logic [6:0]          stage_tc;
  logic signed [13:0]  stage_delta_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= in_tag;
    stage_line <= in_line;
    stage_tc <= in_tc;
    stage_delta_sum <= delta_sum;
  end

  // stage 2: p0 and q0
  logic signed [12:0] delta;

  assign delta = 13'(stage_delta_sum >>> 3);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= stage_tag;
    out_line[9:0] <= stage_line[9:0];
    out_line[19:10] <= filtered(stage_line[19:10], delta, stage_tc);
    out_line[29:20] <= filtered(stage_line[29:20], -delta, stage_tc);
    out_line[39:30] <= stage_line[39:30];
  end

endmodule
