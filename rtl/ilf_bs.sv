module ilf_bs (
  input  logic [7:0] segment,
  input  logic [5:0] qp_p,
  input  logic [5:0] qp_q,
  input  logic       intra_p,
  input  logic       intra_q,
  input  logic [3:0] beta_offset_div2,
  input  logic [3:0] tc_offset_div2,
  input  logic [4:0] cb_qp_offset,
  input  logic [4:0] cr_qp_offset,
  output logic [1:0] bs,
  output logic [8:0] beta,
  output logic [6:0] tc,
  output logic [6:0] tc_cb,
  output logic [6:0] tc_cr
);

  // beta' of table 8-12, with the index clipped to 0..51
  function automatic logic [6:0] beta_table(input logic signed [7:0] index);
    if (index > 8'sd51) begin
      return 7'd64;
    end
    case (index)
      8'sd16: return 7'd6;
      8'sd17: return 7'd7;
      8'sd18: return 7'd8;
      8'sd19: return 7'd9;
      8'sd20: return 7'd10;
      8'sd21: return 7'd11;
      8'sd22: return 7'd12;
      8'sd23: return 7'd13;
      8'sd24: return 7'd14;
      8'sd25: return 7'd15;
      8'sd26: return 7'd16;
      8'sd27: return 7'd17;
      8'sd28: return 7'd18;
      8'sd29: return 7'd20;
      8'sd30: return 7'd22;
      8'sd31: return 7'd24;
      8'sd32: return 7'd26;
      8'sd33: return 7'd28;
      8'sd34: return 7'd30;
      8'sd35: return 7'd32;
      8'sd36: return 7'd34;
      8'sd37: return 7'd36;
      8'sd38: return 7'd38;
      8'sd39: return 7'd40;
      8'sd40: return 7'd42;
      8'sd41: return 7'd44;
      8'sd42: return 7'd46;
      8'sd43: return 7'd48;
      8'sd44: return 7'd50;
      8'sd45: return 7'd52;
      8'sd46: return 7'd54;
      8'sd47: return 7'd56;
      8'sd48: return 7'd58;
      8'sd49: return 7'd60;
      8'sd50: return 7'd62;
      8'sd51: return 7'd64;
      default: return 7'd0;
    endcase
  endfunction

  // tc' of table 8-12, with the index clipped to 0..53
  function automatic logic [4:0] tc_table(input logic signed [7:0] index);
    if (index > 8'sd53) begin
      return 5'd24;
    end
    case (index)
      8'sd18, 8'sd19, 8'sd20, 8'sd21, 8'sd22, 8'sd23, 8'sd24, 8'sd25, 8'sd26: return 5'd1;
      8'sd27, 8'sd28, 8'sd29, 8'sd30: return 5'd2;
      8'sd31, 8'sd32, 8'sd33, 8'sd34: return 5'd3;
      8'sd35, 8'sd36, 8'sd37: return 5'd4;
      8'sd38, 8'sd39: return 5'd5;
      8'sd40, 8'sd41: return 5'd6;
      8'sd42: return 5'd7;
      8'sd43: return 5'd8;
      8'sd44: return 5'd9;
      8'sd45: return 5'd10;
      8'sd46: return 5'd11;
      8'sd47: return 5'd13;
      8'sd48: return 5'd14;
      8'sd49: return 5'd16;
      8'sd50: return 5'd18;
      8'sd51: return 5'd20;
      8'sd52: return 5'd22;
      8'sd53: return 5'd24;
      default: return 5'd0;
    endcase
  endfunction

  // qPi less QpC, from the 4:2:0 table
  function automatic logic [2:0] chroma_qp_drop(input logic signed [7:0] qpi);
    if (qpi < 8'sd30) begin
      return 3'd0;
    end
    case (qpi)
      8'sd30, 8'sd31, 8'sd32, 8'sd33, 8'sd34: return 3'd1;
      8'sd35, 8'sd36: return 3'd2;
      8'sd37, 8'sd38: return 3'd3;
      8'sd39, 8'sd40: return 3'd4;
      8'sd41, 8'sd42: return 3'd5;
      default: return 3'd6;
    endcase
  endfunction

  // strength
  logic filter_allowed;
  logic transform_edge;
  logic prediction_edge;
  logic nonzero;
  logic motion;

  assign filter_allowed = segment[0];
  assign transform_edge = segment[1];
  assign prediction_edge = segment[2];
  assign nonzero = segment[3] | segment[4];
  assign motion = segment[5];

  always_comb begin
    if (!filter_allowed || !(transform_edge || prediction_edge)) begin
      bs = 2'd0;
    end else if (intra_p || intra_q) begin
      bs = 2'd2;
    end else if ((transform_edge && nonzero) || motion) begin
      bs = 2'd1;
    end else begin
      bs = 2'd0;
    end
  end

  // twice the qp average plus its rounding bit and an offset, one add before the halving
  function automatic logic [8:0] qp_total(input logic [5:0] first, input logic [5:0] second, input logic [8:0] offset);
    return {3'b000, first} + {3'b000, second} + 9'd1 + offset;
  endfunction

  logic [8:0] beta_offset;
  logic [8:0] tc_offset;
  logic [8:0] beta_sum;
  logic [8:0] tc_sum;
  logic [8:0] tc_intra_sum;

  assign beta_offset = {{3{beta_offset_div2[3]}}, beta_offset_div2, 2'b00};
  assign tc_offset = {{3{tc_offset_div2[3]}}, tc_offset_div2, 2'b00};
  assign beta_sum = qp_total(qp_p, qp_q, beta_offset);
  assign tc_sum = qp_total(qp_p, qp_q, tc_offset);
  assign tc_intra_sum = qp_total(qp_p, qp_q, tc_offset + 9'd4);

  // luma
  assign beta = {beta_table(beta_sum[8:1]), 2'b00};

  always_comb begin
    case (bs)
      2'd1:    tc = {tc_table(tc_sum[8:1]), 2'b00};
      2'd2:    tc = {tc_table(tc_intra_sum[8:1]), 2'b00};
      default: tc = 7'd0;
    endcase
  end

  // chroma: QpC + 2 + 2 * tc_offset_div2 is taken as qPi + 2 + 2 * tc_offset_div2 less the table's drop
  logic [8:0] cb_offset;
  logic [8:0] cr_offset;
  logic [8:0] qpi_cb_sum;
  logic [8:0] qpi_cr_sum;
  logic [8:0] tc_cb_sum;
  logic [8:0] tc_cr_sum;
  logic signed [7:0] tc_index_cb;
  logic signed [7:0] tc_index_cr;

  assign cb_offset = {{3{cb_qp_offset[4]}}, cb_qp_offset, 1'b0};
  assign cr_offset = {{3{cr_qp_offset[4]}}, cr_qp_offset, 1'b0};
  assign qpi_cb_sum = qp_total(qp_p, qp_q, cb_offset);
  assign qpi_cr_sum = qp_total(qp_p, qp_q, cr_offset);
  assign tc_cb_sum = qp_total(qp_p, qp_q, cb_offset + tc_offset + 9'd4);
  assign tc_cr_sum = qp_total(qp_p, qp_q, cr_offset + tc_offset + 9'd4);
  assign tc_index_cb = $signed(tc_cb_sum[8:1]) - $signed({5'b0, chroma_qp_drop($signed(qpi_cb_sum[8:1]))});
  assign tc_index_cr = $signed(tc_cr_sum[8:1]) - $signed({5'b0, chroma_qp_drop($signed(qpi_cr_sum[8:1]))});

  assign tc_cb = (bs == 2'd2) ? {tc_table(tc_index_cb), 2'b00} : 7'd0;
  assign tc_cr = (bs == 2'd2) ? {tc_table(tc_index_cr), 2'b00} : 7'd0;

endmodule
