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

  function automatic logic [10:0] curvature(input logic [9:0] outer, input logic [9:0] middle, input logic [9:0] inner);
    logic signed [11:0] value;
    value = $signed({2'b00, outer}) + $signed({2'b00, inner}) - $signed({1'b0, middle, 1'b0});
    return value[11] ? 11'(-value) : value[10:0];
  endfunction

  function automatic logic [9:0] distance(input logic [9:0] first, input logic [9:0] second);
    return (first > second) ? first - second : second - first;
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

  // stage 1 adds ahead of its registers, so the lines must come from flops through little more than a 2:1 select

  // stage 1: decision terms of lines 0 and 3
  logic [10:0] curvature_p0;
  logic [10:0] curvature_q0;
  logic [10:0] curvature_p3;
  logic [10:0] curvature_q3;
  logic [10:0] flatness0;
  logic [10:0] flatness3;
  logic [9:0]  step0;
  logic [9:0]  step3;

  assign curvature_p0 = curvature(sample0[1], sample0[2], sample0[3]);
  assign curvature_q0 = curvature(sample0[6], sample0[5], sample0[4]);
  assign curvature_p3 = curvature(sample3[1], sample3[2], sample3[3]);
  assign curvature_q3 = curvature(sample3[6], sample3[5], sample3[4]);
  assign flatness0 = {1'b0, distance(sample0[0], sample0[3])} + {1'b0, distance(sample0[4], sample0[7])};
  assign flatness3 = {1'b0, distance(sample3[0], sample3[3])} + {1'b0, distance(sample3[4], sample3[7])};
  assign step0 = distance(sample0[3], sample0[4]);
  assign step3 = distance(sample3[3], sample3[4]);

  // stage 1: weak filter sums of the current line
  logic [14:0] weak_sum;
  logic [11:0] p_center_sum;
  logic [11:0] q_center_sum;

  assign weak_sum = ({5'b0, sample[4]} << 3) + {5'b0, sample[4]} + {5'b0, sample[2]} + ({5'b0, sample[2]} << 1)
                  - ({5'b0, sample[3]} << 3) - {5'b0, sample[3]} - {5'b0, sample[5]} - ({5'b0, sample[5]} << 1)
                  + 15'd8;
  assign p_center_sum = ({2'b0, sample[2]} << 1) + {2'b0, sample[1]} + {2'b0, sample[3]} + 12'd1;
  assign q_center_sum = ({2'b0, sample[5]} << 1) + {2'b0, sample[6]} + {2'b0, sample[4]} + 12'd1;

  // stage 1: strong filter sums of the current line
  logic [12:0] strong_sum [6];

  assign strong_sum[0] = ({3'b0, sample[0]} << 1) + ({3'b0, sample[1]} << 1) + {3'b0, sample[1]} + {3'b0, sample[2]}
                       + {3'b0, sample[3]} + {3'b0, sample[4]} + 13'd4;
  assign strong_sum[1] = {3'b0, sample[1]} + {3'b0, sample[2]} + {3'b0, sample[3]} + {3'b0, sample[4]} + 13'd2;
  assign strong_sum[2] = {3'b0, sample[1]} + ({3'b0, sample[2]} << 1) + ({3'b0, sample[3]} << 1)
                       + ({3'b0, sample[4]} << 1) + {3'b0, sample[5]} + 13'd4;
  assign strong_sum[3] = {3'b0, sample[2]} + ({3'b0, sample[3]} << 1) + ({3'b0, sample[4]} << 1)
                       + ({3'b0, sample[5]} << 1) + {3'b0, sample[6]} + 13'd4;
  assign strong_sum[4] = {3'b0, sample[3]} + {3'b0, sample[4]} + {3'b0, sample[5]} + {3'b0, sample[6]} + 13'd2;
  assign strong_sum[5] = {3'b0, sample[3]} + {3'b0, sample[4]} + {3'b0, sample[5]} + ({3'b0, sample[6]} << 1)
                       + {3'b0, sample[6]} + ({3'b0, sample[7]} << 1) + 13'd4;

  // stage 1 registers
  logic                stage_valid;
  logic [TAG_BITS-1:0] stage_tag;
  logic [7:0][9:0]     stage_sample;
  logic                stage_active;
  logic [8:0]          stage_beta;
  logic [6:0]          stage_tc;
  logic [10:0]         stage_curvature_p0;
  logic [10:0]         stage_curvature_q0;
  logic [10:0]         stage_curvature_p3;
  logic [10:0]         stage_curvature_q3;
  logic [10:0]         stage_flatness0;
  logic [10:0]         stage_flatness3;
  logic [9:0]          stage_step0;
  logic [9:0]          stage_step3;
  logic signed [14:0]  stage_weak_sum;
  logic [10:0]         stage_p_center;
  logic [10:0]         stage_q_center;
  logic [9:0]          stage_strong [6];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= in_tag;
    stage_sample <= sample;
    stage_active <= in_bs != 2'd0;
    stage_beta <= in_beta;
    stage_tc <= in_tc;
    stage_curvature_p0 <= curvature_p0;
    stage_curvature_q0 <= curvature_q0;
    stage_curvature_p3 <= curvature_p3;
    stage_curvature_q3 <= curvature_q3;
    stage_flatness0 <= flatness0;
    stage_flatness3 <= flatness3;
    stage_step0 <= step0;
    stage_step3 <= step3;
    stage_weak_sum <= weak_sum;
    stage_p_center <= p_center_sum[11:1];
    stage_q_center <= q_center_sum[11:1];
    stage_strong[0] <= strong_sum[0][12:3];
    stage_strong[1] <= strong_sum[1][11:2];
    stage_strong[2] <= strong_sum[2][12:3];
    stage_strong[3] <= strong_sum[3][12:3];
    stage_strong[4] <= strong_sum[4][11:2];
    stage_strong[5] <= strong_sum[5][12:3];
  end

  // stage 2: decisions dE, dEp and dEq
  logic [11:0] activity0;
  logic [11:0] activity3;
  logic [12:0] activity;
  logic [11:0] activity_p;
  logic [11:0] activity_q;
  logic [6:0]  side_limit;
  logic [7:0]  step_limit;
  logic        strong_line0;
  logic        strong_line3;
  logic        filtering;
  logic        strong_filter;
  logic        side_p;
  logic        side_q;

  assign activity0 = {1'b0, stage_curvature_p0} + {1'b0, stage_curvature_q0};
  assign activity3 = {1'b0, stage_curvature_p3} + {1'b0, stage_curvature_q3};
  assign activity = {1'b0, activity0} + {1'b0, activity3};
  assign activity_p = {1'b0, stage_curvature_p0} + {1'b0, stage_curvature_p3};
  assign activity_q = {1'b0, stage_curvature_q0} + {1'b0, stage_curvature_q3};
  assign side_limit = 7'(({1'b0, stage_beta} + {2'b00, stage_beta[8:1]}) >> 3);
  assign step_limit = 8'(({2'b00, stage_tc} + {stage_tc, 2'b00} + 9'd1) >> 1);

  assign strong_line0 = ({activity0, 1'b0} < {6'b0, stage_beta[8:2]}) && (stage_flatness0 < {5'b0, stage_beta[8:3]})
                      && (stage_step0 < {2'b00, step_limit});
  assign strong_line3 = ({activity3, 1'b0} < {6'b0, stage_beta[8:2]}) && (stage_flatness3 < {5'b0, stage_beta[8:3]})
                      && (stage_step3 < {2'b00, step_limit});
  assign filtering = stage_active && (activity < {4'b0, stage_beta});
  assign strong_filter = strong_line0 && strong_line3;
  assign side_p = activity_p < {5'b0, side_limit};
  assign side_q = activity_q < {5'b0, side_limit};

  // stage 2: weak filter
  logic signed [12:0] delta;
  logic signed [12:0] tc_full;
  logic signed [12:0] tc_half;
  logic signed [12:0] tc_ten;
  logic               weak_change;
  logic               delta_high;
  logic               delta_low;

  assign delta = 13'(stage_weak_sum >>> 4);
  assign tc_full = $signed({6'b0, stage_tc});
  assign tc_half = $signed({7'b0, stage_tc[6:1]});
  assign tc_ten = $signed({3'b0, stage_tc, 3'b000}) + $signed({5'b0, stage_tc, 1'b0});
  assign weak_change = (delta < tc_ten) && (delta > -tc_ten);
  assign delta_high = delta > tc_full;
  assign delta_low = delta < -tc_full;

  // the clipped delta picks one of three sums, so the adds run beside the clip compare
  logic signed [12:0] p_center;
  logic signed [12:0] q_center;
  logic signed [12:0] p_center_delta;
  logic signed [12:0] q_center_delta;
  logic signed [12:0] p_center_moved;
  logic signed [12:0] q_center_moved;

  assign p_center = $signed({2'b00, stage_p_center});
  assign q_center = $signed({2'b00, stage_q_center});

  always_comb begin
    if (delta_high) begin
      p_center_delta = p_center + tc_full;
      q_center_delta = q_center - tc_full;
    end else if (delta_low) begin
      p_center_delta = p_center - tc_full;
      q_center_delta = q_center + tc_full;
    end else begin
      p_center_delta = p_center + delta;
      q_center_delta = q_center - delta;
    end
  end

  assign p_center_moved = p_center_delta >>> 1;
  assign q_center_moved = q_center_delta >>> 1;

  // clipping to the intersection of the tc range and 0..1023 equals clipping to each in turn
  logic [9:0] weak_p0;
  logic [9:0] weak_q0;
  logic [9:0] weak_p1;
  logic [9:0] weak_q1;

  assign weak_p0 = limit(widen(stage_sample[3]) + delta, floor_zero(widen(stage_sample[3]) - tc_full),
                         ceiling_full(widen(stage_sample[3]) + tc_full));
  assign weak_q0 = limit(widen(stage_sample[4]) - delta, floor_zero(widen(stage_sample[4]) - tc_full),
                         ceiling_full(widen(stage_sample[4]) + tc_full));
  assign weak_p1 = limit(p_center_moved, floor_zero(widen(stage_sample[2]) - tc_half),
                         ceiling_full(widen(stage_sample[2]) + tc_half));
  assign weak_q1 = limit(q_center_moved, floor_zero(widen(stage_sample[5]) - tc_half),
                         ceiling_full(widen(stage_sample[5]) + tc_half));

  // stage 2: strong filter, whose means never leave 0..1023, so only the 2 tc clip applies
  logic signed [12:0] tc_double;
  logic [9:0]         strong_sample [6];

  assign tc_double = $signed({5'b0, stage_tc, 1'b0});

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      strong_sample[k] = limit(widen(stage_strong[k]), widen(stage_sample[k + 1]) - tc_double,
                               widen(stage_sample[k + 1]) + tc_double);
    end
  end

  // stage 2: result
  logic [7:0][9:0] result;

  always_comb begin
    result = stage_sample;
    if (filtering && strong_filter) begin
      for (int k = 0; k < 6; k++) begin
        result[k + 1] = strong_sample[k];
      end
    end else if (filtering && weak_change) begin
      result[3] = weak_p0;
      result[4] = weak_q0;
      if (side_p) begin
        result[2] = weak_p1;
      end
      if (side_q) begin
        result[5] = weak_q1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= stage_tag;
    out_line <= result;
  end

endmodule
