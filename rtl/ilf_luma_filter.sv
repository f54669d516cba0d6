module ilf_luma_filter #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                in_valid,
  input  logic [79:0]         in_line,
  input  logic [79:0]         in_line0,
  input  logic [79:0]         in_line3,
  input  logic [1:0]          in_bs,
  input  logic [8:0]          in_beta,
  input  logic [6:0]          in_tc,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [79:0]         out_line,
  output logic [TAG_BITS-1:0] out_tag
);

  // both signs are formed side by side, so the absolute value costs a select and not a second carry chain
  function automatic logic [10:0] curvature(input logic [9:0] outer, input logic [9:0] middle, input logic [9:0] inner);
    logic signed [11:0] rising;
    logic signed [11:0] falling;
    rising = $signed({2'b00, outer}) + $signed({2'b00, inner}) - $signed({1'b0, middle, 1'b0});
    falling = $signed({1'b0, middle, 1'b0}) - $signed({2'b00, outer}) - $signed({2'b00, inner});
    return rising[11] ? falling[10:0] : rising[10:0];
  endfunction

  function automatic logic [9:0] distance(input logic [9:0] first, input logic [9:0] second);
    logic [10:0] forward;
    logic [10:0] backward;
    forward = {1'b0, first} - {1'b0, second};
    backward = {1'b0, second} - {1'b0, first};
    return forward[10] ? backward[9:0] : forward[9:0];
  endfunction

  // three operands to two, sum in the low half and carry in the high half, so long sums can be written as a tree
  function automatic logic [31:0] compress(input logic [15:0] first, input logic [15:0] second, input logic [15:0] third);
    logic [15:0] carry;
    carry = (first & second) | (first & third) | (second & third);
    return {carry[14:0], 1'b0, first ^ second ^ third};
  endfunction

  function automatic logic [15:0] sum_of_seven(input logic [15:0] first, input logic [15:0] second,
                                               input logic [15:0] third, input logic [15:0] fourth,
                                               input logic [15:0] fifth, input logic [15:0] sixth,
                                               input logic [15:0] seventh);
    logic [31:0] level1 [2];
    logic [31:0] level2;
    logic [31:0] level3;
    logic [31:0] level4;
    level1[0] = compress(first, second, third);
    level1[1] = compress(fourth, fifth, sixth);
    level2 = compress(level1[0][15:0], level1[0][31:16], level1[1][15:0]);
    level3 = compress(level2[15:0], level2[31:16], level1[1][31:16]);
    level4 = compress(level3[15:0], level3[31:16], seventh);
    return level4[15:0] + level4[31:16];
  endfunction

  function automatic logic signed [12:0] widen(input logic [9:0] value);
    return $signed({3'b000, value});
  endfunction

  function automatic logic signed [12:0] floor_zero(input logic signed [12:0] value);
    return (value < 13'sd0) ? 13'sd0 : value;
  endfunction

  function automatic logic signed [12:0] ceiling_full(input logic signed [12:0] value);
    return (value > 13'sd1023) ? 13'sd1023 : value;
  endfunction

  function automatic logic [9:0] limit(input logic signed [12:0] value, input logic signed [12:0] low, input logic signed [12:0] high);
    if (value < low) begin
      return low[9:0];
    end
    if (value > high) begin
      return high[9:0];
    end
    return value[9:0];
  endfunction

  // samples p3 to q3 of the three lines
  logic [7:0][9:0] sample;
  logic [7:0][9:0] sample0;
  logic [7:0][9:0] sample3;

  assign sample = in_line;
  assign sample0 = in_line0;
  assign sample3 = in_line3;

  // stage 1: decision terms of lines 0 and 3
  logic [10:0] curvature_p0;
  logic [10:0] curvature_q0;
  logic [10:0] curvature_p3;
  logic [10:0] curvature_q3;

  assign curvature_p0 = curvature(sample0[1], sample0[2], sample0[3]);
  assign curvature_q0 = curvature(sample0[6], sample0[5], sample0[4]);
  assign curvature_p3 = curvature(sample3[1], sample3[2], sample3[3]);
  assign curvature_q3 = curvature(sample3[6], sample3[5], sample3[4]);

  // stage 1: weak filter offset and the limits that follow from tc and beta
  logic signed [14:0] weak_sum;
  logic [9:0]         tc_ten;
  logic [7:0]         step_limit;
  logic [6:0]         side_limit;

  // 9 (q0 - p0) - 3 (q1 - p1) + 8 as a tree. each subtracted term enters as its complement, and the four ones
  // that the complements lack join the rounding 8 as the constant 12.
  logic [15:0] weak_term [8];
  logic [31:0] weak_level1 [3];
  logic [31:0] weak_level2 [2];
  logic [31:0] weak_level3;
  logic [31:0] weak_level4;
  logic [15:0] weak_total;

  assign weak_term[0] = {3'b000, sample[4], 3'b000};
  assign weak_term[1] = {6'b0, sample[4]};
  assign weak_term[2] = {5'b0, sample[2], 1'b0};
  assign weak_term[3] = {6'b0, sample[2]};
  assign weak_term[4] = ~{3'b000, sample[3], 3'b000};
  assign weak_term[5] = ~{6'b0, sample[3]};
  assign weak_term[6] = ~{5'b0, sample[5], 1'b0};
  assign weak_term[7] = ~{6'b0, sample[5]};

  assign weak_level1[0] = compress(weak_term[0], weak_term[1], weak_term[2]);
  assign weak_level1[1] = compress(weak_term[3], weak_term[4], weak_term[5]);
  assign weak_level1[2] = compress(weak_term[6], weak_term[7], 16'd12);
  assign weak_level2[0] = compress(weak_level1[0][15:0], weak_level1[0][31:16], weak_level1[1][15:0]);
  assign weak_level2[1] = compress(weak_level1[1][31:16], weak_level1[2][15:0], weak_level1[2][31:16]);
  assign weak_level3 = compress(weak_level2[0][15:0], weak_level2[0][31:16], weak_level2[1][15:0]);
  assign weak_level4 = compress(weak_level3[15:0], weak_level3[31:16], weak_level2[1][31:16]);
  assign weak_total = weak_level4[15:0] + weak_level4[31:16];
  assign weak_sum = $signed(weak_total[14:0]);

  assign tc_ten = {in_tc, 3'b000} + {2'b00, in_tc, 1'b0};
  assign step_limit = 8'(({2'b00, in_tc} + {in_tc, 2'b00} + 9'd1) >> 1);
  assign side_limit = 7'(({1'b0, in_beta} + {2'b00, in_beta[8:1]}) >> 3);

  // stage 1: strong filter means, p3 to q3 being samples 0 to 7
  logic [15:0] strong_sum [6];
  logic [15:0] widened [8];

  for (genvar k = 0; k < 8; k++) begin : g_widened
    assign widened[k] = {6'b0, sample[k]};
  end

  assign strong_sum[0] = sum_of_seven(widened[0] << 1, widened[1] << 1, widened[1], widened[2], widened[3], widened[4],
                                      16'd4);
  assign strong_sum[1] = sum_of_seven(widened[1], widened[2], widened[3], widened[4], 16'd0, 16'd0, 16'd2);
  assign strong_sum[2] = sum_of_seven(widened[1], widened[2] << 1, widened[3] << 1, widened[4] << 1, widened[5], 16'd0,
                                      16'd4);
  assign strong_sum[3] = sum_of_seven(widened[2], widened[3] << 1, widened[4] << 1, widened[5] << 1, widened[6], 16'd0,
                                      16'd4);
  assign strong_sum[4] = sum_of_seven(widened[3], widened[4], widened[5], widened[6], 16'd0, 16'd0, 16'd2);
  assign strong_sum[5] = sum_of_seven(widened[3], widened[4], widened[5], widened[6] << 1, widened[6], widened[7] << 1,
                                      16'd4);

  // stage 1 registers
  logic                     first_valid;
  logic [TAG_BITS-1:0]      first_tag;
  logic [7:0][9:0]          first_sample;
  logic                     first_active;
  logic [8:0]               first_beta;
  logic [6:0]               first_tc;
  logic [9:0]               first_tc_ten;
  logic [7:0]               first_step_limit;
  logic [6:0]               first_side_limit;
  logic [10:0]              first_curvature_p0;
  logic [10:0]              first_curvature_q0;
  logic [10:0]              first_curvature_p3;
  logic [10:0]              first_curvature_q3;
  logic [9:0]               first_outer_p0;
  logic [9:0]               first_outer_q0;
  logic [9:0]               first_outer_p3;
  logic [9:0]               first_outer_q3;
  logic [9:0]               first_step0;
  logic [9:0]               first_step3;
  logic signed [10:0]       first_delta;
  logic [11:0]              first_center_p;
  logic [11:0]              first_center_q;
  logic [9:0]               first_strong [6];

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_tag <= in_tag;
    first_sample <= sample;
    first_active <= in_bs != 2'd0;
    first_beta <= in_beta;
    first_tc <= in_tc;
    first_tc_ten <= tc_ten;
    first_step_limit <= step_limit;
    first_side_limit <= side_limit;
    first_curvature_p0 <= curvature_p0;
    first_curvature_q0 <= curvature_q0;
    first_curvature_p3 <= curvature_p3;
    first_curvature_q3 <= curvature_q3;
    first_outer_p0 <= distance(sample0[0], sample0[3]);
    first_outer_q0 <= distance(sample0[4], sample0[7]);
    first_outer_p3 <= distance(sample3[0], sample3[3]);
    first_outer_q3 <= distance(sample3[4], sample3[7]);
    first_step0 <= distance(sample0[3], sample0[4]);
    first_step3 <= distance(sample3[3], sample3[4]);
    first_delta <= 11'(weak_sum >>> 4);
    first_center_p <= {1'b0, sample[2], 1'b0} + {2'b00, sample[1]} + {2'b00, sample[3]} + 12'd1;
    first_center_q <= {1'b0, sample[5], 1'b0} + {2'b00, sample[6]} + {2'b00, sample[4]} + 12'd1;
    first_strong[0] <= strong_sum[0][12:3];
    first_strong[1] <= strong_sum[1][11:2];
    first_strong[2] <= strong_sum[2][12:3];
    first_strong[3] <= strong_sum[3][12:3];
    first_strong[4] <= strong_sum[4][11:2];
    first_strong[5] <= strong_sum[5][12:3];
  end

  // stage 2: decisions dE, dEp and dEq
  logic [12:0] activity;
  logic [11:0] activity0;
  logic [11:0] activity3;
  logic [11:0] activity_p;
  logic [11:0] activity_q;
  logic [10:0] flatness0;
  logic [10:0] flatness3;
  logic        strong_line0;
  logic        strong_line3;
  logic        filtering;
  logic        weak_change;

  assign activity = {2'b00, first_curvature_p0} + {2'b00, first_curvature_q0} + {2'b00, first_curvature_p3}
                  + {2'b00, first_curvature_q3};
  assign activity0 = {1'b0, first_curvature_p0} + {1'b0, first_curvature_q0};
  assign activity3 = {1'b0, first_curvature_p3} + {1'b0, first_curvature_q3};
  assign activity_p = {1'b0, first_curvature_p0} + {1'b0, first_curvature_p3};
  assign activity_q = {1'b0, first_curvature_q0} + {1'b0, first_curvature_q3};
  assign flatness0 = {1'b0, first_outer_p0} + {1'b0, first_outer_q0};
  assign flatness3 = {1'b0, first_outer_p3} + {1'b0, first_outer_q3};

  assign strong_line0 = ({activity0, 1'b0} < {6'b0, first_beta[8:2]}) && (flatness0 < {5'b0, first_beta[8:3]})
                      && (first_step0 < {2'b00, first_step_limit});
  assign strong_line3 = ({activity3, 1'b0} < {6'b0, first_beta[8:2]}) && (flatness3 < {5'b0, first_beta[8:3]})
                      && (first_step3 < {2'b00, first_step_limit});
  assign filtering = first_active && (activity < {4'b0, first_beta});
  assign weak_change = (first_delta < $signed({1'b0, first_tc_ten})) && (first_delta > -$signed({1'b0, first_tc_ten}));

  // stage 2: the weak filter's moved samples, formed for delta and for its clipped value side by side
  logic signed [10:0] tc_full;
  logic signed [10:0] toward;
  logic               in_range;
  logic signed [12:0] weak_p0;
  logic signed [12:0] weak_q0;
  logic signed [13:0] weak_p1;
  logic signed [13:0] weak_q1;

  assign tc_full = $signed({4'b0, first_tc});
  assign toward = first_delta[10] ? -tc_full : tc_full;
  assign in_range = !(first_delta > tc_full) && !(first_delta < -tc_full);

  // ((p2 + p0 + 1) >> 1) - p1 + delta, halved and moved back by p1, equals (2 p1 + p2 + p0 + 1 + 2 delta) >> 2
  assign weak_p0 = in_range ? widen(first_sample[3]) + 13'(first_delta) : widen(first_sample[3]) + 13'(toward);
  assign weak_q0 = in_range ? widen(first_sample[4]) - 13'(first_delta) : widen(first_sample[4]) - 13'(toward);
  assign weak_p1 = in_range ? ($signed({2'b00, first_center_p}) + $signed({first_delta[10], first_delta[10], first_delta, 1'b0})) >>> 2
                          : ($signed({2'b00, first_center_p}) + $signed({toward[10], toward[10], toward, 1'b0})) >>> 2;
  assign weak_q1 = in_range ? ($signed({2'b00, first_center_q}) - $signed({first_delta[10], first_delta[10], first_delta, 1'b0})) >>> 2
                          : ($signed({2'b00, first_center_q}) - $signed({toward[10], toward[10], toward, 1'b0})) >>> 2;

  // stage 2: strong filter, whose means never leave 0..1023, so only the 2 tc clip applies
  logic signed [12:0] tc_double;
  logic [9:0]         strong_sample [6];

  assign tc_double = $signed({5'b0, first_tc, 1'b0});

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      strong_sample[k] = limit(widen(first_strong[k]), widen(first_sample[k + 1]) - tc_double,
                               widen(first_sample[k + 1]) + tc_double);
    end
  end

  // stage 2 registers
  logic                     second_valid;
  logic [TAG_BITS-1:0]      second_tag;
  logic [7:0][9:0]          second_sample;
  logic [5:0]               second_tc_half;
  logic                     second_strong;
  logic                     second_weak;
  logic                     second_side_p;
  logic                     second_side_q;
  logic signed [12:0]       second_weak_p0;
  logic signed [12:0]       second_weak_q0;
  logic signed [12:0]       second_weak_p1;
  logic signed [12:0]       second_weak_q1;
  logic [9:0]               second_strong_sample [6];

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_tag <= first_tag;
    second_sample <= first_sample;
    second_tc_half <= first_tc[6:1];
    second_strong <= filtering && strong_line0 && strong_line3;
    second_weak <= filtering && !(strong_line0 && strong_line3) && weak_change;
    second_side_p <= activity_p < {5'b0, first_side_limit};
    second_side_q <= activity_q < {5'b0, first_side_limit};
    second_weak_p0 <= weak_p0;
    second_weak_q0 <= weak_q0;
    second_weak_p1 <= 13'(weak_p1);
    second_weak_q1 <= 13'(weak_q1);
    for (int k = 0; k < 6; k++)
      second_strong_sample[k] <= strong_sample[k];
  end

  // stage 3: weak clips, p0 and q0 moved by at most tc needing only the sample range
  logic signed [12:0] tc_half;
  logic [9:0]         clipped_p0;
  logic [9:0]         clipped_q0;
  logic [9:0]         clipped_p1;
  logic [9:0]         clipped_q1;

  assign tc_half = $signed({7'b0, second_tc_half});
  assign clipped_p0 = limit(second_weak_p0, 13'sd0, 13'sd1023);
  assign clipped_q0 = limit(second_weak_q0, 13'sd0, 13'sd1023);
  assign clipped_p1 = limit(second_weak_p1, floor_zero(widen(second_sample[2]) - tc_half),
                            ceiling_full(widen(second_sample[2]) + tc_half));
  assign clipped_q1 = limit(second_weak_q1, floor_zero(widen(second_sample[5]) - tc_half),
                            ceiling_full(widen(second_sample[5]) + tc_half));

  // stage 3: result
  logic [7:0][9:0] result;

  always_comb begin
    result = second_sample;
    if (second_strong) begin
      for (int k = 0; k < 6; k++) begin
        result[k + 1] = second_strong_sample[k];
      end
    end else if (second_weak) begin
      result[3] = clipped_p0;
      result[4] = clipped_q0;
      if (second_side_p) begin
        result[2] = clipped_p1;
      end
      if (second_side_q) begin
        result[5] = clipped_q1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= second_tag;
    out_line <= result;
  end

endmodule
