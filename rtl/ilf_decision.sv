module ilf_decision #(
  parameter int DECISION_LANES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             snap_valid,
  input  logic [31:0]      snap_ctu,
  input  logic [48*13-1:0] eo_count,
  input  logic [48*24-1:0] eo_sum,
  output logic             band_read,
  output logic [5:0]       band_address,
  input  logic [255:0]     band_data,
  input  logic             band_data_valid,
  output logic             snap_release,
  input  logic [15:0]      lambda_luma,
  input  logic [15:0]      lambda_chroma,
  input  logic [1:0]       sao_enable,
  output logic             param_valid,
  output logic [127:0]     param_data,
  input  logic             param_ready
);

  localparam int LANES = DECISION_LANES;

  // costs of real statistics stay below 2^33 in magnitude, so 36 bits leave a margin
  localparam int COST = 36;

  localparam logic [1:0] TYPE_OFF = 2'd0;
  localparam logic [1:0] TYPE_BAND = 2'd1;
  localparam logic [1:0] TYPE_EDGE = 2'd2;

  localparam logic [2:0] KIND_LUMA_BAND = 3'd0;
  localparam logic [2:0] KIND_CB_BAND = 3'd1;
  localparam logic [2:0] KIND_CR_BAND = 3'd2;
  localparam logic [2:0] KIND_EDGE = 3'd3;
  localparam logic [2:0] KIND_MERGE_LEFT = 3'd4;
  localparam logic [2:0] KIND_MERGE_UP = 3'd5;
  localparam logic [2:0] KIND_RERUN = 3'd6;

  localparam int A_CLASS = 0;
  localparam int A_LEFT = 1;
  localparam int A_UP = 2;
  localparam int A_RETIRED = 3;
  localparam int A_BEST = 4;
  localparam int A_LUMA = 5;

  localparam int B_CLASS = 0;
  localparam int B_CHROMA = 1;
  localparam int B_BEST = 2;
  localparam int B_TERM = 3;
  localparam int B_SHIFTED = 4;

  localparam logic [1:0] ITEM_LUMA_WORD = 2'd0;
  localparam logic [1:0] ITEM_CHROMA_WORD = 2'd1;
  localparam logic [1:0] ITEM_EDGE = 2'd2;
  localparam logic [1:0] ITEM_RERUN = 2'd3;

  typedef struct packed {
    logic [23:0] cr_offset;
    logic [23:0] cb_offset;
    logic [4:0]  cr_band;
    logic [4:0]  cb_band;
    logic [1:0]  chroma_class;
    logic [1:0]  chroma_type;
    logic [23:0] luma_offset;
    logic [4:0]  luma_band;
    logic [1:0]  luma_class;
    logic [1:0]  luma_type;
  } parameters_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_ABOVE_LOW,
    S_ABOVE_HIGH,
    S_LUMA_BAND,
    S_LUMA_EDGE,
    S_CHROMA_EDGE,
    S_CHROMA_BAND,
    S_DRAIN,
    S_DECIDE,
    S_RERUN_LUMA,
    S_RERUN_CHROMA,
    S_RERUN_DRAIN,
    S_OFFER,
    S_STORE_LOW,
    S_STORE_HIGH
  } state_t;

  typedef enum logic [4:0] {
    M_RETIRE,
    M_FINAL_29,
    M_FINAL_30,
    M_FINAL_31,
    M_FINAL_SETTLE,
    M_EDGE_PICK,
    M_LUMA_EIGHT,
    M_LUMA_TWO,
    M_LUMA_ONE,
    M_LUMA_PICK,
    M_CHROMA_PAIR,
    M_CHROMA_SIXTEEN,
    M_CHROMA_FOUR,
    M_CHROMA_PICK,
    M_NEW_SUM,
    M_NEW_RATE,
    M_LEFT_COST,
    M_LEFT_PICK,
    M_UP_COST,
    M_UP_PICK
  } micro_t;

  function automatic logic [1:0] type_of(parameters_t p, logic [1:0] component);
    return component == 2'd0 ? p.luma_type : p.chroma_type;
  endfunction

  function automatic logic [1:0] class_of(parameters_t p, logic [1:0] component);
    return component == 2'd0 ? p.luma_class : p.chroma_class;
  endfunction

  function automatic logic [4:0] band_of(parameters_t p, logic [1:0] component);
    case (component)
      2'd0:    return p.luma_band;
      2'd1:    return p.cb_band;
      default: return p.cr_band;
    endcase
  endfunction

  function automatic logic [5:0] offset_of(parameters_t p, logic [1:0] component, logic [1:0] k);
    case (component)
      2'd0:    return p.luma_offset[6*k +: 6];
      2'd1:    return p.cb_offset[6*k +: 6];
      default: return p.cr_offset[6*k +: 6];
    endcase
  endfunction

  // candidate lookup
  function automatic logic [1:0] candidate_slot(parameters_t p, logic [1:0] component, logic band_item,
                                                logic [5:0] index);
    logic [4:0] distance;
    distance = index[4:0] - band_of(p, component);
    return band_item ? distance[1:0] : index[1:0];
  endfunction

  function automatic logic candidate_covers(parameters_t p, logic [1:0] component, logic band_item,
                                            logic [5:0] index);
    logic [4:0] distance;
    distance = index[4:0] - band_of(p, component);
    if (band_item)
      return type_of(p, component) == TYPE_BAND && distance[4:2] == 3'd0;
    return type_of(p, component) == TYPE_EDGE && class_of(p, component) == index[3:2];
  endfunction

  function automatic parameters_t tidy(parameters_t p, logic luma_on, logic chroma_on);
    parameters_t t;
    t = '0;
    t.luma_type = luma_on ? p.luma_type : TYPE_OFF;
    t.luma_class = t.luma_type == TYPE_EDGE ? p.luma_class : 2'd0;
    t.luma_band = t.luma_type == TYPE_BAND ? p.luma_band : 5'd0;
    t.luma_offset = t.luma_type != TYPE_OFF ? p.luma_offset : 24'd0;
    t.chroma_type = chroma_on ? p.chroma_type : TYPE_OFF;
    t.chroma_class = t.chroma_type == TYPE_EDGE ? p.chroma_class : 2'd0;
    t.cb_band = t.chroma_type == TYPE_BAND ? p.cb_band : 5'd0;
    t.cr_band = t.chroma_type == TYPE_BAND ? p.cr_band : 5'd0;
    t.cb_offset = t.chroma_type != TYPE_OFF ? p.cb_offset : 24'd0;
    t.cr_offset = t.chroma_type != TYPE_OFF ? p.cr_offset : 24'd0;
    return t;
  endfunction

  // carry-save compressor
  function automatic logic [47:0] compress_four(logic [23:0] a, logic [23:0] b, logic [23:0] c, logic [23:0] d);
    logic [23:0] sum_one;
    logic [23:0] carry_one;
    logic [23:0] sum_two;
    logic [23:0] carry_two;
    sum_one = a ^ b ^ c;
    carry_one = ((a & b) | (a & c) | (b & c)) << 1;
    sum_two = sum_one ^ carry_one ^ d;
    carry_two = ((sum_one & carry_one) | (sum_one & d) | (carry_one & d)) << 1;
    return {carry_two, sum_two};
  endfunction

  state_t state;
  micro_t micro;
  micro_t micro_step;
  logic   start;

  // settings and ctu position
  logic        settings_clock;
  logic [15:0] luma_lambda;
  logic [15:0] chroma_lambda;
  logic [19:0] chroma_twelve;
  logic        luma_on;
  logic        chroma_on;
  logic [5:0]  ctu_col;
  logic [6:0]  ctu_row;
  logic        merge_left_allowed;
  logic        merge_up_allowed;

  // parameters
  parameters_t fresh;
  logic [1:0]  fresh_luma_type;
  logic [1:0]  fresh_luma_class;
  logic [1:0]  fresh_chroma_type;
  logic [1:0]  fresh_chroma_class;
  logic [4:0]  fresh_band [3];
  logic [5:0]  fresh_offset [3][4];
  logic [2:0]  band_win;
  parameters_t left;
  parameters_t above;
  parameters_t chosen;
  parameters_t sent;
  logic        left_clock;
  logic        above_clock;
  logic [48:0] above_low;
  logic        above_capture;
  logic        above_high_clock;
  logic [45:0] above_high;
  logic [63:0] above_read_data;
  logic        choose_left;
  logic        choose_up;
  logic        merged;

  // item under dispatch
  logic [5:0]         counter;
  logic               item_clock;
  logic [5:0]         item_mask;
  logic [5:0]         item_mask_next;
  logic [1:0]         item_kind;
  logic [5:0]         item_index;
  logic [5:0]         item_offset [2][2];
  logic               edge_clock;
  logic [12:0]        item_count;
  logic signed [23:0] item_sum;
  logic               item_free;

  // band reads
  logic        band_wanted;
  logic [1:0]  return_wanted;
  logic [5:0]  return_word;
  logic        read_flight;
  logic        read_issue;
  logic        read_wanted;
  logic        band_phase;
  logic        band_arrive;
  logic        arrive_clock;
  logic [23:0] lane_count [2];
  logic [23:0] lane_count_carry [2];
  logic [23:0] lane_sum [2];
  logic [23:0] lane_sum_carry [2];
  logic [6:0]  arrive_count_low [2];
  logic [6:0]  arrive_count_high [2];
  logic [6:0]  arrive_count_carry [2];
  logic [8:0]  arrive_sum_low [2];
  logic [15:0] arrive_sum_high [2];
  logic [15:0] arrive_sum_carry [2];
  logic [12:0] arrive_count [2];
  logic [23:0] arrive_sum [2];

  // edge items
  logic        edge_phase;
  logic [5:0]  edge_index;
  logic [12:0] edge_count;
  logic [23:0] edge_sum;
  logic        edge_load;
  logic [5:0]  load_index;
  logic [1:0]  load_kind;
  logic [5:0]  load_mask;
  logic [5:0]  load_offset [2][2];

  // dispatch
  logic [2:0]         job_slot;
  logic               job_second;
  logic [1:0]         job_role;
  logic [1:0]         job_component;
  logic               job_band;
  logic [12:0]        job_count;
  logic signed [23:0] job_sum;
  logic [5:0]         job_offset;
  logic               job_multiply;
  logic               job_negative;
  logic [4:0]         job_magnitude;
  logic               job_zero;
  logic [2:0]         job_kind;
  logic [5:0]         job_index;
  logic               dispatch;

  // engines
  logic [LANES-1:0]       dispatch_pointer;
  logic [LANES-1:0]       retire_pointer;
  logic [LANES-1:0]       init_free;
  logic [LANES-1:0]       init_busy;
  logic [LANES-1:0]       eval_busy;
  logic [LANES-1:0]       load;
  logic [LANES-1:0]       handoff;
  logic [LANES-1:0]       retire;
  logic [LANES-1:0]       result_valid;
  logic signed [COST-1:0] result_cost [LANES];
  logic [4:0]             result_magnitude [LANES];
  logic                   result_negative [LANES];
  logic [2:0]             result_kind [LANES];
  logic [5:0]             result_index [LANES];
  logic                   engines_idle;

  // retired result
  logic                   retire_ready;
  logic                   retiring;
  logic                   retire_clock;
  logic [2:0]             retire_kind;
  logic [5:0]             retire_index;
  logic signed [COST-1:0] retire_cost;
  logic [4:0]             retire_magnitude;
  logic                   retire_negative;
  logic                   retired_valid;
  logic                   consume;
  logic signed [COST-1:0] retired_cost;
  logic [4:0]             retired_magnitude;
  logic                   retired_negative;
  logic [5:0]             retired_index;
  logic [5:0]             retired_offset;
  logic [1:0]             retired_component;
  logic                   retired_first;
  logic                   retired_last;
  logic                   retired_band;
  logic                   retired_unit;
  logic                   retired_cb;
  logic                   retired_edge;
  logic                   retired_merge_left;
  logic                   retired_merge_up;
  logic                   retired_rerun;
  logic                   retired_end;
  logic                   edge_retire;
  logic                   all_quiet;

  // type and merge costs
  logic                   class_clock;
  logic                   luma_clock;
  logic                   chroma_clock;
  logic                   left_distortion_clock;
  logic                   up_distortion_clock;
  logic signed [COST-1:0] class_cost;
  logic signed [COST-1:0] luma_cost;
  logic signed [COST-1:0] chroma_cost;
  logic signed [COST-1:0] left_distortion;
  logic signed [COST-1:0] up_distortion;
  logic signed [COST-1:0] add_a;
  logic signed [COST-1:0] add_b;
  logic signed [COST-1:0] add_sum;
  logic [20:0]            lambda_term;
  logic [5:0]             operand_a;
  logic [4:0]             operand_b;
  logic                   merge_left_next;
  logic                   merge_up_next;
  logic                   first_next;
  logic                   first_luma_next;
  logic                   pick_chroma_next;
  logic signed [COST-1:0] compare_j;
  logic                   compare_chroma;
  logic                   compare_strict;
  logic signed [COST:0]   compare_difference;
  logic                   compare_less;
  logic                   final_chroma;
  logic                   final_unit;
  logic                   pick_chroma;
  logic [1:0]             pick_class;

  // band windows
  logic                   window_update;
  logic                   window_final;
  logic                   window_final_operand_low;
  logic                   window_final_operand_high;
  logic                   window_final_slot_one;
  logic                   window_final_slot_two;
  logic                   window_final_head_zero;
  logic                   window_final_head_one;
  logic                   window_unit;
  logic                   final_first;
  logic                   final_next;
  logic                   final_unit_next;
  logic                   retired_unit_next;
  logic [4:0]             window_band;
  logic [1:0]             final_step;
  logic signed [COST-1:0] window_operand;
  logic                   window_unit_next;
  logic                   window_swap;
  logic                   work_clock;
  logic                   park_clock;
  logic signed [COST-1:0] work_slot [3];
  logic signed [COST-1:0] work_head [3];
  logic [5:0]             work_recent [3];
  logic [5:0]             work_head_offset [3];
  logic signed [COST-1:0] park_slot [3];
  logic signed [COST-1:0] park_head [3];
  logic [5:0]             park_recent [3];
  logic [5:0]             park_head_offset [3];
  logic signed [COST-1:0] step_slot [3];
  logic signed [COST-1:0] step_head [3];
  logic [5:0]             step_recent [3];
  logic [5:0]             step_head_offset [3];
  logic signed [COST-1:0] window_best [2];
  logic signed [COST-1:0] slot_sum [2];
  logic signed [COST-1:0] window_close;
  logic [4:0]             window_position;
  logic [23:0]            window_offsets;
  logic                   pending_valid;
  logic                   pending_clock;
  logic                   pending_force;
  logic                   pending_unit;
  logic                   pending_cb;
  logic signed [COST-1:0] pending_cost;
  logic [4:0]             pending_position;
  logic [23:0]            pending_offsets;
  logic signed [COST:0]   pending_margin;
  logic                   window_win;

  assign start = state == S_IDLE && snap_valid;

  // settings latch
  ilf_clock_gate u_settings_clock_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    luma_lambda <= lambda_luma;
    chroma_lambda <= lambda_chroma;
    chroma_twelve <= {1'b0, lambda_chroma, 3'd0} + {2'd0, lambda_chroma, 2'd0};
    luma_on <= sao_enable[0];
    chroma_on <= sao_enable[1];
    ctu_col <= snap_ctu[6:1];
    ctu_row <= snap_ctu[13:7];
    merge_left_allowed <= snap_ctu[18] & (snap_ctu[6:1] != 6'd0);
    merge_up_allowed <= snap_ctu[19] & (snap_ctu[13:7] != 7'd0);
  end

  ilf_sram_1rw #(
    .WORDS (128),
    .BITS  (64)
  ) u_sao_above (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (state == S_ABOVE_LOW || state == S_ABOVE_HIGH || state == S_STORE_LOW || state == S_STORE_HIGH),
    .write      (state == S_STORE_LOW || state == S_STORE_HIGH),
    .address    ({ctu_col, state == S_ABOVE_HIGH || state == S_STORE_HIGH}),
    .write_data (state == S_STORE_HIGH ? {18'd0, left[94:49]} : {left[48:0], choose_up, choose_left, ctu_row, ctu_col}),
    .read_data  (above_read_data)
  );

  ilf_clock_gate u_above_clock_gate (
    .clk       (clk),
    .enable    (state == S_ABOVE_HIGH),
    .scan_en   (scan_en),
    .gated_clk (above_clock)
  );

  always_ff @(posedge above_clock) begin
    above_low <= above_read_data[63:15];
  end

  // high word one cycle after its read, before any band data returns
  always_ff @(posedge clk) begin
    if (reset)
      above_capture <= 1'b0;
    else
      above_capture <= state == S_ABOVE_HIGH;
  end

  ilf_clock_gate u_above_high_clock_gate (
    .clk       (clk),
    .enable    (above_capture),
    .scan_en   (scan_en),
    .gated_clk (above_high_clock)
  );

  always_ff @(posedge above_high_clock) begin
    above_high <= above_read_data[45:0];
  end

  assign above = {above_high, above_low};

  // main sequence
  assign merged = choose_left || merge_up_allowed && compare_less;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= S_IDLE;
      counter <= '0;
      param_valid <= 1'b0;
      snap_release <= 1'b0;
    end else begin
      snap_release <= 1'b0;
      case (state)
        S_IDLE: begin
          counter <= '0;
          if (snap_valid)
            state <= snap_ctu[19] && snap_ctu[13:7] != 7'd0 ? S_ABOVE_LOW : S_LUMA_BAND;
        end
        S_ABOVE_LOW:
          state <= S_ABOVE_HIGH;
        S_ABOVE_HIGH:
          state <= S_LUMA_BAND;
        S_LUMA_BAND: begin
          if (read_issue)
            counter <= counter + 6'd1;
          if (counter[5] && !read_flight) begin
            counter <= '0;
            state <= luma_on ? S_LUMA_EDGE : chroma_on ? S_CHROMA_EDGE : S_CHROMA_BAND;
          end
        end
        S_LUMA_EDGE: begin
          if (edge_load)
            counter <= counter + 6'd1;
          if (edge_load && counter == 6'd15) begin
            counter <= '0;
            state <= chroma_on ? S_CHROMA_EDGE : S_CHROMA_BAND;
          end
        end
        S_CHROMA_EDGE: begin
          if (edge_load)
            counter <= counter + 6'd1;
          if (edge_load && counter == 6'd31) begin
            counter <= '0;
            state <= S_CHROMA_BAND;
          end
        end
        S_CHROMA_BAND: begin
          if (read_issue)
            counter <= counter + 6'd1;
          if (counter[5] && !read_flight) begin
            counter <= '0;
            state <= S_DRAIN;
          end
        end
        S_DRAIN:
          if (all_quiet && micro == M_RETIRE)
            state <= S_DECIDE;
        S_DECIDE:
          if (micro == M_UP_PICK) begin
            if (merged)
              state <= S_RERUN_DRAIN;
            else if (fresh.luma_type == TYPE_EDGE)
              state <= S_RERUN_LUMA;
            else if (fresh.chroma_type == TYPE_EDGE)
              state <= S_RERUN_CHROMA;
            else
              state <= S_RERUN_DRAIN;
          end
        S_RERUN_LUMA: begin
          if (edge_load)
            counter <= counter + 6'd1;
          if (edge_load && counter == 6'd3) begin
            counter <= '0;
            state <= fresh.chroma_type == TYPE_EDGE ? S_RERUN_CHROMA : S_RERUN_DRAIN;
          end
        end
        S_RERUN_CHROMA: begin
          if (edge_load)
            counter <= counter + 6'd1;
          if (edge_load && counter == 6'd7) begin
            counter <= '0;
            state <= S_RERUN_DRAIN;
          end
        end
        S_RERUN_DRAIN:
          if (all_quiet) begin
            snap_release <= 1'b1;
            param_valid <= 1'b1;
            state <= S_OFFER;
          end
        S_OFFER:
          if (param_ready) begin
            param_valid <= 1'b0;
            state <= S_STORE_LOW;
          end
        S_STORE_LOW:
          state <= S_STORE_HIGH;
        default:
          state <= S_IDLE;
      endcase
    end
  end

  // offered word and left candidate
  assign chosen = choose_left ? left : choose_up ? above : fresh;
  assign sent = tidy(chosen, luma_on, chroma_on);
  assign param_data = {18'd0, sent, choose_up, choose_left, ctu_row, ctu_col};

  ilf_clock_gate u_left_clock_gate (
    .clk       (clk),
    .enable    (reset || state == S_OFFER && param_ready),
    .scan_en   (scan_en),
    .gated_clk (left_clock)
  );

  always_ff @(posedge left_clock) begin
    if (reset) begin
      left.luma_type <= TYPE_OFF;
      left.chroma_type <= TYPE_OFF;
    end else begin
      left <= sent;
    end
  end

  // band reads
  assign band_phase = state == S_LUMA_BAND || state == S_CHROMA_BAND;
  assign read_wanted = state == S_LUMA_BAND ? luma_on : chroma_on;
  assign read_flight = (band_read & band_wanted) | (|return_wanted);
  assign read_issue = band_phase && !counter[5] && (!read_wanted || (!read_flight && item_free));
  assign band_arrive = band_data_valid & return_wanted[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      band_read <= 1'b0;
      band_wanted <= 1'b0;
      return_wanted <= 2'b00;
    end else begin
      band_read <= read_issue;
      band_wanted <= read_wanted;
      return_wanted <= {return_wanted[0], band_read & band_wanted};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      band_address <= {state == S_CHROMA_BAND, counter[4:0]};
      if (read_wanted)
        return_word <= {state == S_CHROMA_BAND, counter[4:0]};
    end
  end

  // lane sums
  always_comb begin
    logic [12:0] count_lane [2][4];
    logic [23:0] sum_lane [2][4];
    for (int k = 0; k < 4; k++) begin
      count_lane[0][k] = return_word[5] ? 13'(band_data[64*k+20 +: 12]) : band_data[64*k+24 +: 13];
      sum_lane[0][k] = return_word[5] ? {{4{band_data[64*k+19]}}, band_data[64*k +: 20]} : band_data[64*k +: 24];
      count_lane[1][k] = 13'(band_data[64*k+52 +: 12]);
      sum_lane[1][k] = {{4{band_data[64*k+51]}}, band_data[64*k+32 +: 20]};
    end
    for (int r = 0; r < 2; r++) begin
      {lane_count_carry[r], lane_count[r]} = compress_four(24'(count_lane[r][0]), 24'(count_lane[r][1]),
                                                          24'(count_lane[r][2]), 24'(count_lane[r][3]));
      {lane_sum_carry[r], lane_sum[r]} = compress_four(sum_lane[r][0], sum_lane[r][1], sum_lane[r][2], sum_lane[r][3]);
    end
  end

  // band_data comes late, so only the low bits are added on the way in and the rest on the way to the engines. the
  // item reads its bins from here until they are dispatched.
  ilf_clock_gate u_arrive_clock_gate (
    .clk       (clk),
    .enable    (band_arrive),
    .scan_en   (scan_en),
    .gated_clk (arrive_clock)
  );

  always_ff @(posedge arrive_clock) begin
    for (int r = 0; r < 2; r++) begin
      arrive_count_low[r] <= lane_count[r][5:0] + lane_count_carry[r][5:0];
      arrive_count_high[r] <= lane_count[r][12:6];
      arrive_count_carry[r] <= lane_count_carry[r][12:6];
      arrive_sum_low[r] <= lane_sum[r][7:0] + lane_sum_carry[r][7:0];
      arrive_sum_high[r] <= lane_sum[r][23:8];
      arrive_sum_carry[r] <= lane_sum_carry[r][23:8];
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_arrive
    assign arrive_count[r] = {arrive_count_high[r] + arrive_count_carry[r] + 7'(arrive_count_low[r][6]),
                              arrive_count_low[r][5:0]};
    assign arrive_sum[r] = {arrive_sum_high[r] + arrive_sum_carry[r] + 16'(arrive_sum_low[r][8]),
                            arrive_sum_low[r][7:0]};
  end

  // edge items
  assign edge_phase = state == S_LUMA_EDGE || state == S_CHROMA_EDGE || state == S_RERUN_LUMA ||
                      state == S_RERUN_CHROMA;

  always_comb begin
    case (state)
      S_LUMA_EDGE:   edge_index = {2'b00, counter[3:0]};
      S_CHROMA_EDGE: edge_index = {counter[2] ? 2'b10 : 2'b01, counter[4:3], counter[1:0]};
      S_RERUN_LUMA:  edge_index = {2'b00, fresh.luma_class, counter[1:0]};
      default:       edge_index = {counter[2] ? 2'b10 : 2'b01, fresh.chroma_class, counter[1:0]};
    endcase
  end

  assign edge_load = edge_phase && item_free;

  // an and-or select maps to far fewer cells than the shifter that an indexed part-select becomes.
  always_comb begin
    edge_count = '0;
    edge_sum = '0;
    for (int n = 0; n < 48; n++)
      if (edge_index == 6'(n)) begin
        edge_count = edge_count | eo_count[13*n +: 13];
        edge_sum = edge_sum | eo_sum[24*n +: 24];
      end
  end

  // band words arrive only while a band phase waits for them, so the phase picks the kind and the late band_arrive
  // only enables the load.
  assign load_kind = band_phase ? (return_word[5] ? ITEM_CHROMA_WORD : ITEM_LUMA_WORD) :
                     state == S_RERUN_LUMA || state == S_RERUN_CHROMA ? ITEM_RERUN : ITEM_EDGE;
  assign load_index = band_phase ? return_word : edge_index;

  // bit 3r of the mask is the search of bin r, and bits 3r+1 and 3r+2 are its left and up merges.
  always_comb begin
    logic       band_item;
    logic [1:0] component;
    logic       enabled;
    load_mask = '0;
    band_item = load_kind == ITEM_LUMA_WORD || load_kind == ITEM_CHROMA_WORD;
    for (int r = 0; r < 2; r++) begin
      case (load_kind)
        ITEM_LUMA_WORD:   component = 2'd0;
        ITEM_CHROMA_WORD: component = r == 0 ? 2'd1 : 2'd2;
        default:          component = load_index[5:4];
      endcase
      enabled = component == 2'd0 ? luma_on : chroma_on;
      load_offset[r][0] = offset_of(left, component, candidate_slot(left, component, band_item, load_index));
      load_offset[r][1] = offset_of(above, component, candidate_slot(above, component, band_item, load_index));
      if (r == 0 || load_kind == ITEM_CHROMA_WORD) begin
        if (load_kind == ITEM_RERUN) begin
          load_mask[3*r] = 1'b1;
        end else if (enabled) begin
          load_mask[3*r] = 1'b1;
          load_mask[3*r+1] = merge_left_allowed && candidate_covers(left, component, band_item, load_index) &&
                             load_offset[r][0] != 6'd0;
          load_mask[3*r+2] = merge_up_allowed && candidate_covers(above, component, band_item, load_index) &&
                             load_offset[r][1] != 6'd0;
        end
      end
    end
  end

  // item register
  assign item_free = item_mask_next == 6'd0;

  always_ff @(posedge clk) begin
    if (reset)
      item_mask <= '0;
    else if (band_arrive || edge_load)
      item_mask <= load_mask;
    else
      item_mask <= item_mask_next;
  end

  ilf_clock_gate u_item_clock_gate (
    .clk       (clk),
    .enable    (band_arrive || edge_load),
    .scan_en   (scan_en),
    .gated_clk (item_clock)
  );

  always_ff @(posedge item_clock) begin
    item_kind <= load_kind;
    item_index <= load_index;
    item_offset <= load_offset;
  end

  ilf_clock_gate u_edge_clock_gate (
    .clk       (clk),
    .enable    (edge_load),
    .scan_en   (scan_en),
    .gated_clk (edge_clock)
  );

  always_ff @(posedge edge_clock) begin
    item_count <= edge_count;
    item_sum <= edge_sum;
  end

  // job select
  always_comb begin
    job_slot = 3'd0;
    for (int s = 5; s >= 0; s--)
      if (item_mask[s])
        job_slot = 3'(s);
  end

  assign job_second = job_slot >= 3'd3;
  assign job_role = job_second ? 2'(job_slot - 3'd3) : job_slot[1:0];
  assign job_band = item_kind == ITEM_LUMA_WORD || item_kind == ITEM_CHROMA_WORD;
  assign job_component = item_kind == ITEM_LUMA_WORD ? 2'd0 :
                         item_kind == ITEM_CHROMA_WORD ? (job_second ? 2'd2 : 2'd1) : item_index[5:4];
  assign job_count = !job_band ? item_count : arrive_count[job_second];
  assign job_sum = !job_band ? item_sum : arrive_sum[job_second];
  assign job_offset = item_offset[job_second][job_role[1]];
  assign job_multiply = job_role != 2'd0;
  assign job_negative = job_multiply ? job_offset[5] : job_band ? job_sum[23] : item_index[1];
  assign job_magnitude = job_offset[5] ? 5'(-job_offset) : job_offset[4:0];

  // empty bins and means of the wrong sign skip the divider, since their offset is 0.
  assign job_zero = !job_multiply && (job_count == 13'd0 || job_sum == 24'd0 || job_sum[23] != job_negative);

  always_comb begin
    if (job_role == 2'd1)
      job_kind = KIND_MERGE_LEFT;
    else if (job_role == 2'd2)
      job_kind = KIND_MERGE_UP;
    else
      case (item_kind)
        ITEM_LUMA_WORD:   job_kind = KIND_LUMA_BAND;
        ITEM_CHROMA_WORD: job_kind = job_second ? KIND_CR_BAND : KIND_CB_BAND;
        ITEM_EDGE:        job_kind = KIND_EDGE;
        default:          job_kind = KIND_RERUN;
      endcase
  end

  assign job_index = job_band ? {1'b0, item_index[4:0]} : item_index;

  assign dispatch = item_mask != 6'd0 && (|(init_free & dispatch_pointer));
  assign load = dispatch ? dispatch_pointer : '0;
  assign item_mask_next = dispatch ? item_mask & ~(6'd1 << job_slot) : item_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_pointer <= LANES'(1);
      retire_pointer <= LANES'(1);
    end else begin
      if (dispatch)
        dispatch_pointer <= LANES'({dispatch_pointer, dispatch_pointer} >> (LANES - 1));
      if (retiring)
        retire_pointer <= LANES'({retire_pointer, retire_pointer} >> (LANES - 1));
    end
  end

  assign engines_idle = !(|init_busy) && !(|eval_busy);

  // each engine divides for q while it forms D(q) and L q, then steps through the later candidates.
  for (genvar k = 0; k < LANES; k++) begin : g_engine
    logic                   init_active;
    logic                   init_clock;
    logic                   distortion_clock;
    logic                   init_stepping;
    logic                   preparing;
    logic                   finishing;
    logic signed [COST-1:0] resolved;
    logic                   init_done;
    logic                   init_multiply;
    logic [2:0]             step;
    logic signed [30:0]     shifted_remainder;
    logic [20:0]            square_count;
    logic [16:0]            scaled_count;
    logic signed [COST-1:0] distortion;
    logic [20:0]            lambda_product;
    logic [20:0]            lambda_carry;
    logic [4:0]             quotient;
    logic                   init_negative;
    logic [2:0]             init_kind;
    logic [5:0]             init_index;
    logic [15:0]            init_lambda;
    logic [12:0]            count;
    logic [25:0]            doubled_sum;
    logic [26:0]            remainder_wide;
    logic signed [25:0]     remainder;
    logic signed [30:0]     remainder_less;
    logic                   take;
    logic                   stepping;
    logic signed [30:0]     remainder_taken;
    logic signed [30:0]     remainder_kept;
    logic signed [30:0]     remainder_step;
    logic signed [30:0]     remainder_other;
    logic signed [COST-1:0] distortion_carry;
    logic [COST-1:0]        layer_sum [3];
    logic [COST-1:0]        layer_carry [3];
    logic [COST-1:0]        finish_sum;
    logic [COST-1:0]        finish_carry;
    logic                   band_rate;
    logic                   last_step;
    logic                   top;
    logic                   lambda_take;
    logic [20:0]            lambda_next;
    logic [20:0]            lambda_next_carry;

    logic                   eval_active;
    logic                   eval_clock;
    logic                   eval_negative;
    logic [2:0]             eval_kind;
    logic [5:0]             eval_index;
    logic [12:0]            eval_count;
    logic signed [COST-1:0] cost;
    logic signed [COST-1:0] lead;
    logic signed [COST-1:0] best;
    logic signed [30:0]     cost_step;
    logic [4:0]             magnitude;
    logic [2:0]             steps_left;
    logic [4:0]             best_magnitude;
    logic signed [19:0]     step_increase;
    logic signed [19:0]     first_increase;
    logic signed [COST-1:0] next_cost;
    logic signed [COST-1:0] next_lead;

    assign init_stepping = init_active && !init_done;

    // remainder 2A + N
    assign count = scaled_count[16:4];
    assign doubled_sum = {shifted_remainder[24:0], 1'b0};
    // the sign enters as the carry into an extra low bit, because Yosys maps a third operand to a slow macc.
    assign remainder_wide = {13'd0, count, 1'b1} + {doubled_sum ^ {26{init_negative}}, init_negative};
    assign remainder = remainder_wide[26:1];

    // divider step j
    assign remainder_less = shifted_remainder - signed'({9'd0, square_count, 1'b0});
    // a mean of 32 or more needs no clip, because every step then takes and leaves q = 31.
    assign take = init_multiply ? quotient[4] : ~remainder_less[30];
    // steps come first in the select, so take passes through one level only.
    assign stepping = !load[k] && !preparing && !finishing;
    assign remainder_taken = last_step ? remainder_less : remainder_less >>> 1;
    assign remainder_kept = last_step ? shifted_remainder : shifted_remainder >>> 1;
    assign remainder_step = (remainder_taken & {31{take}}) | (remainder_kept & {31{!take}});

    always_comb begin
      if (load[k])
        remainder_other = 31'(job_sum);
      else if (preparing)
        remainder_other = 31'(remainder) <<< 4;
      else
        remainder_other = (shifted_remainder <<< 4) - (quotient == 5'd31 ? 31'd0 : 31'(init_lambda));
    end

    always_ff @(posedge init_clock) begin
      shifted_remainder <= stepping ? remainder_step : remainder_other;
      if (stepping) begin
        lambda_product <= lambda_next;
        lambda_carry <= lambda_next_carry;
      end else if (load[k]) begin
        lambda_product <= '0;
        lambda_carry <= '0;
      end
    end

    // D(m + 2^j) = D(m) + (N << 2j) + (N << j) - (rem << j)
    always_comb begin
      logic [COST-1:0] operand [5];
      operand[0] = distortion;
      operand[1] = distortion_carry;
      operand[2] = COST'(scaled_count);
      operand[3] = COST'(square_count);
      operand[4] = ~COST'(shifted_remainder);
      layer_sum[0] = operand[0] ^ operand[1] ^ operand[2];
      layer_carry[0] = ((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2])) << 1;
      layer_sum[1] = layer_sum[0] ^ layer_carry[0] ^ operand[3];
      layer_carry[1] = ((layer_sum[0] & layer_carry[0]) | (layer_sum[0] & operand[3]) |
                        (layer_carry[0] & operand[3])) << 1;
      layer_sum[2] = layer_sum[1] ^ layer_carry[1] ^ operand[4];
      layer_carry[2] = ((layer_sum[1] & layer_carry[1]) | (layer_sum[1] & operand[4]) |
                        (layer_carry[1] & operand[4])) << 1 | COST'(1);
    end

    // finish compressor, 16 D + L q
    always_comb begin
      logic [COST-1:0] operand [4];
      logic [COST-1:0] sum_one;
      logic [COST-1:0] carry_one;
      operand[0] = distortion <<< 4;
      operand[1] = distortion_carry <<< 4;
      operand[2] = COST'(lambda_product);
      operand[3] = COST'(lambda_carry);
      sum_one = operand[0] ^ operand[1] ^ operand[2];
      carry_one = ((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2])) << 1;
      finish_sum = sum_one ^ carry_one ^ operand[3];
      finish_carry = ((sum_one & carry_one) | (sum_one & operand[3]) | (carry_one & operand[3])) << 1;
    end

    // the last step adds the sign bit of a band offset and drops the bit that q = 31 saves,
    // so that 16 D + L q is J(q) - L.
    assign band_rate = init_kind == KIND_LUMA_BAND || init_kind == KIND_CB_BAND || init_kind == KIND_CR_BAND;
    assign top = quotient[3:0] == 4'b1111;
    assign lambda_take = take && !(last_step && top);

    // L q stays in carry-save form, so take meets only the last compressor. both vectors stay below 2^20 before
    // they are doubled, because L q stays below 2^21.
    always_comb begin
      logic [20:0] operand [4];
      logic [20:0] sum_one;
      logic [20:0] carry_one;
      operand[0] = {lambda_product[19:0], 1'b0};
      operand[1] = {lambda_carry[19:0], 1'b0};
      operand[2] = last_step && band_rate ? 21'(init_lambda) : 21'd0;
      operand[3] = lambda_take ? 21'(init_lambda) : 21'd0;
      sum_one = operand[0] ^ operand[1] ^ operand[2];
      carry_one = ((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2])) << 1;
      lambda_next = sum_one ^ carry_one ^ operand[3];
      lambda_next_carry = ((sum_one & carry_one) | (sum_one & operand[3]) | (carry_one & operand[3])) << 1;
    end

    always_ff @(posedge clk) begin
      if (reset)
        init_active <= 1'b0;
      else if (load[k])
        init_active <= 1'b1;
      else if (handoff[k])
        init_active <= 1'b0;
    end

    assign init_busy[k] = init_active;

    ilf_clock_gate u_init_clock_gate (
      .clk       (clk),
      .enable    (load[k] || init_stepping),
      .scan_en   (scan_en),
      .gated_clk (init_clock)
    );

    always_ff @(posedge init_clock) begin
      if (load[k]) begin
        init_multiply <= job_multiply;
        square_count <= 21'(job_count) << 8;
        scaled_count <= 17'(job_count) << 4;
        quotient <= job_multiply ? job_magnitude : 5'd0;
        step <= 3'd4;
        last_step <= 1'b0;
        preparing <= 1'b1;
        finishing <= 1'b0;
        init_done <= job_zero;
        init_negative <= job_negative;
        init_lambda <= job_component != 2'd0 ? chroma_lambda : luma_lambda;
        init_kind <= job_kind;
        init_index <= job_index;
      end else if (preparing) begin
        preparing <= 1'b0;
      end else if (finishing) begin
        finishing <= 1'b0;
        init_done <= 1'b1;
      end else begin
        quotient <= {quotient[3:0], take};
        if (step == 3'd0) begin
          finishing <= !init_multiply;
          init_done <= init_multiply;
        end else begin
          square_count <= square_count >> 2;
          scaled_count <= scaled_count >> 1;
          step <= step - 3'd1;
          last_step <= step == 3'd1;
        end
      end
    end

    // distortion on its own gate
    ilf_clock_gate u_distortion_clock_gate (
      .clk       (clk),
      .enable    (load[k] || init_stepping && (finishing || !preparing && take)),
      .scan_en   (scan_en),
      .gated_clk (distortion_clock)
    );

    always_ff @(posedge distortion_clock) begin
      if (load[k]) begin
        distortion <= '0;
        distortion_carry <= '0;
      end else if (finishing) begin
        distortion <= finish_sum;
        distortion_carry <= finish_carry;
      end else begin
        distortion <= layer_sum[2];
        distortion_carry <= layer_carry[2];
      end
    end

    assign handoff[k] = init_active && init_done && (!eval_active || retire[k]);
    assign init_free[k] = !init_active || handoff[k];

    // the handoff adds the carry-save distortion alongside a step, so it needs no cycle of its own.
    assign resolved = distortion + distortion_carry;

    // lead is the cost of the candidate under test less the best before it, and a negative lead makes that candidate
    // the best. its sign is read from the register a step later, so the result checks the last candidate itself.
    assign next_cost = cost + COST'(cost_step);
    assign next_lead = (lead & ~{COST{lead[COST-1]}}) + COST'(cost_step);

    // only the first step can start from 31, so later steps add 32 N alone.
    assign first_increase = signed'({2'd0, scaled_count[12:0], 5'd0}) -
                            signed'(quotient == 5'd31 ? {4'd0, init_lambda} : 20'd0);

    always_ff @(posedge clk) begin
      if (reset)
        eval_active <= 1'b0;
      else if (handoff[k])
        eval_active <= 1'b1;
      else if (retire[k])
        eval_active <= 1'b0;
    end

    assign eval_busy[k] = eval_active;

    ilf_clock_gate u_eval_clock_gate (
      .clk       (clk),
      .enable    (handoff[k] || eval_active && steps_left != 3'd0),
      .scan_en   (scan_en),
      .gated_clk (eval_clock)
    );

    always_ff @(posedge eval_clock) begin
      if (handoff[k]) begin
        eval_negative <= init_negative;
        eval_kind <= init_kind;
        eval_index <= init_index;
        eval_count <= scaled_count[12:0];
        cost_step <= shifted_remainder;
        step_increase <= first_increase;
        magnitude <= quotient;
        if (init_multiply) begin
          cost <= resolved;
          best <= resolved;
          lead <= '0;
          best_magnitude <= '0;
          steps_left <= '0;
        end else if (quotient == 5'd0) begin
          cost <= '0;
          best <= '0;
          lead <= '0;
          best_magnitude <= '0;
          steps_left <= '0;
        end else begin
          cost <= resolved;
          best <= '0;
          lead <= resolved;
          best_magnitude <= '0;
          steps_left <= quotient[4:3] != 2'd0 ? 3'd7 : 3'(quotient - 5'd1);
        end
      end else begin
        cost <= next_cost;
        cost_step <= cost_step + 31'(step_increase);
        step_increase <= signed'({2'd0, eval_count, 5'd0});
        magnitude <= magnitude - 5'd1;
        steps_left <= steps_left - 3'd1;
        lead <= next_lead;
        if (lead[COST-1]) begin
          best <= cost;
          best_magnitude <= magnitude;
        end
      end
    end

    assign result_valid[k] = eval_active && steps_left == 3'd0;
    assign retire[k] = result_valid[k] && retire_pointer[k] && retire_ready;
    assign result_cost[k] = lead[COST-1] ? cost : best;
    assign result_magnitude[k] = lead[COST-1] ? magnitude : best_magnitude;
    assign result_negative[k] = eval_negative;
    assign result_kind[k] = eval_kind;
    assign result_index[k] = eval_index;
  end

  // retire register
  assign consume = retired_valid && micro == M_RETIRE;
  assign retire_ready = !retired_valid || consume;
  assign retiring = |retire;

  always_ff @(posedge clk) begin
    if (reset || start)
      retired_valid <= 1'b0;
    else if (retire_ready)
      retired_valid <= retiring;
  end

  // lane select
  always_comb begin
    retire_kind = '0;
    retire_index = '0;
    retire_cost = '0;
    retire_magnitude = '0;
    retire_negative = 1'b0;
    for (int k = 0; k < LANES; k++)
      if (retire_pointer[k]) begin
        retire_kind = retire_kind | result_kind[k];
        retire_index = retire_index | result_index[k];
        retire_cost = retire_cost | result_cost[k];
        retire_magnitude = retire_magnitude | result_magnitude[k];
        retire_negative = retire_negative | result_negative[k];
      end
  end

  // decoded selects
  ilf_clock_gate u_retire_clock_gate (
    .clk       (clk),
    .enable    (retiring),
    .scan_en   (scan_en),
    .gated_clk (retire_clock)
  );

  always_ff @(posedge retire_clock) begin
    retired_cost <= retire_cost;
    retired_magnitude <= retire_magnitude;
    retired_negative <= retire_negative;
    retired_index <= retire_index;
    retired_band <= retire_kind == KIND_LUMA_BAND || retire_kind == KIND_CB_BAND || retire_kind == KIND_CR_BAND;
    retired_unit <= retire_kind == KIND_CR_BAND;
    retired_cb <= retire_kind == KIND_CB_BAND;
    retired_edge <= retire_kind == KIND_EDGE;
    retired_merge_left <= retire_kind == KIND_MERGE_LEFT;
    retired_merge_up <= retire_kind == KIND_MERGE_UP;
    retired_rerun <= retire_kind == KIND_RERUN;
    retired_first <= retire_index[1:0] == 2'd0 && retire_index[5:4] != 2'd2;
    retired_last <= retire_index[1:0] == 2'd3 && retire_index[5:4] != 2'd1;
    retired_end <= retire_index[4:0] == 5'd31 && (retire_kind == KIND_LUMA_BAND || retire_kind == KIND_CR_BAND);
  end

  assign retired_offset = retired_negative ? -{1'b0, retired_magnitude} : {1'b0, retired_magnitude};
  assign retired_component = retired_index[5:4];
  assign edge_retire = consume && retired_edge;
  assign all_quiet = engines_idle && item_mask == 6'd0 && !retired_valid && !pending_valid;

  // micro sequence
  always_comb begin
    micro_step = micro;
    case (micro)
      M_RETIRE: begin
        if (consume && retired_end)
          micro_step = M_FINAL_29;
        else if (edge_retire && retired_last)
          micro_step = M_EDGE_PICK;
        else if (state == S_DRAIN && all_quiet)
          micro_step = M_NEW_SUM;
      end
      M_FINAL_29:       micro_step = M_FINAL_30;
      M_FINAL_30:       micro_step = M_FINAL_31;
      M_FINAL_31:       micro_step = M_FINAL_SETTLE;
      M_FINAL_SETTLE:   micro_step = final_chroma && !final_unit ? M_FINAL_29 :
                                     final_chroma ? M_CHROMA_PAIR : M_LUMA_EIGHT;
      M_LUMA_EIGHT:     micro_step = M_LUMA_TWO;
      M_LUMA_TWO:       micro_step = M_LUMA_ONE;
      M_LUMA_ONE:       micro_step = M_LUMA_PICK;
      M_CHROMA_PAIR:    micro_step = M_CHROMA_SIXTEEN;
      M_CHROMA_SIXTEEN: micro_step = M_CHROMA_FOUR;
      M_CHROMA_FOUR:    micro_step = M_CHROMA_PICK;
      M_NEW_SUM:        micro_step = M_NEW_RATE;
      M_NEW_RATE:       micro_step = M_LEFT_COST;
      M_LEFT_COST:      micro_step = M_LEFT_PICK;
      M_LEFT_PICK:      micro_step = M_UP_COST;
      M_UP_COST:        micro_step = M_UP_PICK;
      default:          micro_step = M_RETIRE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || start)
      micro <= M_RETIRE;
    else
      micro <= micro_step;
  end

  // operand selects and the lambda term are registered from the next step, so the adder starts from flops. in
  // M_RETIRE they follow the result that will sit in the retire register. they leave out reset and start, which
  // arrive late from the reset tree, because the first step after either consumes nothing.
  assign merge_left_next = retiring ? retire_kind == KIND_MERGE_LEFT : retired_merge_left;
  assign merge_up_next = retiring ? retire_kind == KIND_MERGE_UP : retired_merge_up;
  assign first_next = retiring ? retire_index[1:0] == 2'd0 && retire_index[5:4] != 2'd2 : retired_first;
  assign first_luma_next = retiring ? retire_index[5:4] == 2'd0 : retired_component == 2'd0;
  assign pick_chroma_next = consume ? retired_component != 2'd0 : pick_chroma;

  // bin costs are relative to L, so a band type adds 4 L back for its bins and an edge class 4 L per component.
  always_ff @(posedge clk) begin
    operand_a <= '0;
    operand_b <= '0;
    lambda_term <= {5'd0, luma_lambda};
    case (micro_step)
      M_RETIRE: begin
        if (merge_left_next) begin
          operand_a[A_LEFT] <= 1'b1;
          operand_b[B_SHIFTED] <= 1'b1;
        end else if (merge_up_next) begin
          operand_a[A_UP] <= 1'b1;
          operand_b[B_SHIFTED] <= 1'b1;
        end else begin
          operand_a[A_RETIRED] <= 1'b1;
          if (first_next)
            operand_b[B_TERM] <= 1'b1;
          else
            operand_b[B_CLASS] <= 1'b1;
        end
        lambda_term <= first_luma_next ? {2'd0, luma_lambda, 3'd0} : 21'(chroma_twelve);
      end
      M_LUMA_EIGHT: begin
        operand_a[A_BEST] <= 1'b1;
        operand_b[B_TERM] <= 1'b1;
        lambda_term <= {2'd0, luma_lambda, 3'd0};
      end
      M_LUMA_TWO: begin
        operand_a[A_CLASS] <= 1'b1;
        operand_b[B_TERM] <= 1'b1;
        lambda_term <= {4'd0, luma_lambda, 1'd0};
      end
      M_CHROMA_PAIR: begin
        operand_a[A_BEST] <= 1'b1;
        operand_b[B_BEST] <= 1'b1;
      end
      M_CHROMA_SIXTEEN: begin
        operand_a[A_CLASS] <= 1'b1;
        operand_b[B_TERM] <= 1'b1;
        lambda_term <= {1'd0, chroma_lambda, 4'd0};
      end
      M_CHROMA_FOUR: begin
        operand_a[A_CLASS] <= 1'b1;
        operand_b[B_TERM] <= 1'b1;
        lambda_term <= {3'd0, chroma_lambda, 2'd0};
      end
      M_NEW_SUM: begin
        operand_a[A_LUMA] <= 1'b1;
        operand_b[B_CHROMA] <= 1'b1;
      end
      M_NEW_RATE: begin
        operand_a[A_CLASS] <= 1'b1;
        operand_b[B_TERM] <= 1'b1;
        lambda_term <= merge_left_allowed && merge_up_allowed ? {4'd0, luma_lambda, 1'd0} :
                       merge_left_allowed || merge_up_allowed ? {5'd0, luma_lambda} : 21'd0;
      end
      M_LEFT_COST: begin
        operand_a[A_LEFT] <= 1'b1;
        operand_b[B_TERM] <= 1'b1;
      end
      M_UP_COST: begin
        operand_a[A_UP] <= 1'b1;
        operand_b[B_TERM] <= 1'b1;
        lambda_term <= merge_left_allowed ? {4'd0, luma_lambda, 1'd0} : {5'd0, luma_lambda};
      end
      default: begin
        operand_a[A_CLASS] <= 1'b1;
        operand_b[B_TERM] <= 1'b1;
      end
    endcase
    compare_chroma <= micro_step == M_EDGE_PICK ? pick_chroma_next : micro_step == M_CHROMA_PICK;
    compare_strict <= micro_step != M_CHROMA_PICK || fresh.chroma_type != TYPE_EDGE;
  end

  always_comb begin
    add_a = '0;
    add_b = '0;
    for (int n = 0; n < COST; n++) begin
      add_a[n] = operand_a[A_CLASS] & class_cost[n] | operand_a[A_LEFT] & left_distortion[n] |
                 operand_a[A_UP] & up_distortion[n] | operand_a[A_RETIRED] & retired_cost[n] |
                 operand_a[A_BEST] & window_best[0][n] | operand_a[A_LUMA] & luma_cost[n];
      add_b[n] = operand_b[B_CLASS] & class_cost[n] | operand_b[B_CHROMA] & chroma_cost[n] |
                 operand_b[B_BEST] & window_best[1][n];
    end
    for (int n = 0; n < 21; n++)
      add_b[n] = add_b[n] | operand_b[B_TERM] & lambda_term[n];
    for (int n = 4; n < COST; n++)
      add_b[n] = add_b[n] | operand_b[B_SHIFTED] & retired_cost[n-4];
  end

  assign add_sum = add_a + add_b;

  // type compare
  assign compare_j = compare_chroma ? chroma_cost : luma_cost;
  assign compare_difference = (COST+1)'(class_cost) + ~(COST+1)'(compare_j) + (COST+1)'(compare_strict);
  assign compare_less = compare_difference[COST];

  always_ff @(posedge clk) begin
    if (consume) begin
      final_chroma <= retired_unit;
      final_unit <= 1'b0;
      pick_chroma <= retired_component != 2'd0;
      pick_class <= retired_index[3:2];
    end else if (micro == M_FINAL_SETTLE) begin
      final_unit <= 1'b1;
    end
  end

  // type and merge costs
  ilf_clock_gate u_class_clock_gate (
    .clk       (clk),
    .enable    (edge_retire || micro == M_LUMA_EIGHT || micro == M_LUMA_TWO || micro == M_LUMA_ONE ||
                micro == M_CHROMA_PAIR || micro == M_CHROMA_SIXTEEN || micro == M_CHROMA_FOUR ||
                micro == M_NEW_SUM || micro == M_LEFT_COST || micro == M_UP_COST),
    .scan_en   (scan_en),
    .gated_clk (class_clock)
  );

  always_ff @(posedge class_clock) begin
    class_cost <= add_sum;
  end

  ilf_clock_gate u_luma_clock_gate (
    .clk       (clk),
    .enable    (start || micro == M_EDGE_PICK && !pick_chroma && compare_less || micro == M_LUMA_PICK && compare_less ||
                micro == M_NEW_RATE || micro == M_LEFT_PICK && merge_left_allowed && compare_less),
    .scan_en   (scan_en),
    .gated_clk (luma_clock)
  );

  always_ff @(posedge luma_clock) begin
    if (start)
      luma_cost <= sao_enable[0] ? COST'(lambda_luma) : COST'(0);
    else if (micro == M_NEW_RATE)
      luma_cost <= add_sum;
    else
      luma_cost <= class_cost;
  end

  ilf_clock_gate u_chroma_clock_gate (
    .clk       (clk),
    .enable    (start || micro == M_EDGE_PICK && pick_chroma && compare_less || micro == M_CHROMA_PICK && compare_less),
    .scan_en   (scan_en),
    .gated_clk (chroma_clock)
  );

  always_ff @(posedge chroma_clock) begin
    if (start)
      chroma_cost <= sao_enable[1] ? COST'(lambda_chroma) : COST'(0);
    else
      chroma_cost <= class_cost;
  end

  ilf_clock_gate u_left_distortion_clock_gate (
    .clk       (clk),
    .enable    (start || consume && retired_merge_left),
    .scan_en   (scan_en),
    .gated_clk (left_distortion_clock)
  );

  always_ff @(posedge left_distortion_clock) begin
    left_distortion <= start ? COST'(0) : add_sum;
  end

  ilf_clock_gate u_up_distortion_clock_gate (
    .clk       (clk),
    .enable    (start || consume && retired_merge_up),
    .scan_en   (scan_en),
    .gated_clk (up_distortion_clock)
  );

  always_ff @(posedge up_distortion_clock) begin
    up_distortion <= start ? COST'(0) : add_sum;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      choose_left <= 1'b0;
      choose_up <= 1'b0;
    end else if (micro == M_LEFT_PICK && merge_left_allowed && compare_less) begin
      choose_left <= 1'b1;
    end else if (micro == M_UP_PICK && merge_up_allowed && compare_less) begin
      choose_left <= 1'b0;
      choose_up <= 1'b1;
    end
  end

  // slot i holds the window that started i bands ago, so slot 2 plus the new band closes a window. windows 29 to 31
  // take their first bands from the heads. unit 0 serves luma and then cb, unit 1 serves cr. the unit in use sits in
  // the working registers and the other one is parked, and the two swap at the edge before the unit changes, so the
  // adders never wait for a unit select.
  assign window_band = retired_index[4:0];
  assign window_update = consume && retired_band;
  assign window_swap = window_unit_next != window_unit;

  // the unit of the next cycle's window step
  assign final_first = consume && retired_end || micro == M_FINAL_SETTLE && final_chroma && !final_unit;
  assign final_next = final_first || micro == M_FINAL_29 || micro == M_FINAL_30;
  assign final_unit_next = consume ? 1'b0 : micro == M_FINAL_SETTLE ? 1'b1 : final_unit;
  assign retired_unit_next = retiring ? retire_kind == KIND_CR_BAND : retired_unit;
  assign window_unit_next = final_next ? final_unit_next : retired_unit_next;

  // finals close slot 2 with head 0 while both shift
  assign window_operand[COST-1:COST/2] = window_final_operand_high ? work_head[0][COST-1:COST/2] :
                                                                   retired_cost[COST-1:COST/2];
  assign window_operand[COST/2-1:0] = window_final_operand_low ? work_head[0][COST/2-1:0] : retired_cost[COST/2-1:0];
  assign slot_sum[0] = work_slot[0] + retired_cost;
  assign slot_sum[1] = work_slot[1] + retired_cost;
  assign window_close = work_slot[2] + window_operand;

  always_ff @(posedge clk) begin
    if (reset || start)
      final_step <= '0;
    else
      final_step <= {micro == M_FINAL_29, final_first};
    window_unit <= window_unit_next;
  end

  // window_final serves the gates, the pending flags and the update-only fields. the operand halves and the shifting
  // registers each take a copy of their own, so no flop drives the whole window datapath. keep stops yosys merging the
  // copies, and it needs them scalar and all kept, or it folds them back into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset || start) begin
      window_final <= 1'b0;
      window_final_operand_low <= 1'b0;
      window_final_operand_high <= 1'b0;
      window_final_slot_one <= 1'b0;
      window_final_slot_two <= 1'b0;
      window_final_head_zero <= 1'b0;
      window_final_head_one <= 1'b0;
    end else begin
      window_final <= final_next;
      window_final_operand_low <= final_next;
      window_final_operand_high <= final_next;
      window_final_slot_one <= final_next;
      window_final_slot_two <= final_next;
      window_final_head_zero <= final_next;
      window_final_head_one <= final_next;
    end
  end

  // working unit after this cycle's window step
  always_comb begin
    step_slot = work_slot;
    step_head = work_head;
    step_recent = work_recent;
    step_head_offset = work_head_offset;

    // shifting registers
    if (window_final_slot_one)
      step_slot[1] = work_slot[0];
    else if (window_update)
      step_slot[1] = slot_sum[0];
    if (window_final_slot_two)
      step_slot[2] = work_slot[1];
    else if (window_update)
      step_slot[2] = slot_sum[1];
    if (window_final_head_zero)
      step_head[0] = work_head[1];
    else if (window_update && window_band == 5'd0)
      step_head[0] = retired_cost;
    if (window_final_head_one)
      step_head[1] = work_head[2];
    else if (window_update && window_band == 5'd1)
      step_head[1] = slot_sum[0];

    // update-only fields
    if (!window_final && window_update) begin
      step_slot[0] = retired_cost;
      if (window_band == 5'd2)
        step_head[2] = slot_sum[1];
      for (int i = 0; i < 3; i++)
        if (window_band == 5'(i))
          step_head_offset[i] = retired_offset;
      step_recent[0] = retired_offset;
      step_recent[1] = work_recent[0];
      step_recent[2] = work_recent[1];
    end
  end

  ilf_clock_gate u_work_clock_gate (
    .clk       (clk),
    .enable    (window_update || window_final || window_swap),
    .scan_en   (scan_en),
    .gated_clk (work_clock)
  );

  always_ff @(posedge work_clock) begin
    if (window_swap) begin
      work_slot <= park_slot;
      work_head <= park_head;
      work_recent <= park_recent;
      work_head_offset <= park_head_offset;
    end else begin
      work_slot <= step_slot;
      work_head <= step_head;
      work_recent <= step_recent;
      work_head_offset <= step_head_offset;
    end
  end

  ilf_clock_gate u_park_clock_gate (
    .clk       (clk),
    .enable    (window_swap),
    .scan_en   (scan_en),
    .gated_clk (park_clock)
  );

  always_ff @(posedge park_clock) begin
    park_slot <= step_slot;
    park_head <= step_head;
    park_recent <= step_recent;
    park_head_offset <= step_head_offset;
  end

  // best window per unit
  for (genvar u = 0; u < 2; u++) begin : g_window
    logic                   best_clock;
    logic signed [COST-1:0] best;

    ilf_clock_gate u_best_clock_gate (
      .clk       (clk),
      .enable    (window_win && pending_unit == 1'(u)),
      .scan_en   (scan_en),
      .gated_clk (best_clock)
    );

    always_ff @(posedge best_clock) begin
      best <= pending_cost;
    end

    assign window_best[u] = best;
  end

  always_comb begin
    if (window_update) begin
      window_position = window_band - 5'd3;
      window_offsets = {retired_offset, work_recent[0], work_recent[1], work_recent[2]};
    end else if (final_step[0]) begin
      window_position = 5'd29;
      window_offsets = {work_head_offset[0], work_recent[0], work_recent[1], work_recent[2]};
    end else if (final_step[1]) begin
      window_position = 5'd30;
      window_offsets = {work_head_offset[1], work_head_offset[0], work_recent[0], work_recent[1]};
    end else begin
      window_position = 5'd31;
      window_offsets = {work_head_offset[2], work_head_offset[1], work_head_offset[0], work_recent[0]};
    end
  end

  // window compare, a cycle late
  always_ff @(posedge clk) begin
    if (reset || start)
      pending_valid <= 1'b0;
    else
      pending_valid <= window_update && window_band >= 5'd3 || window_final;
  end

  ilf_clock_gate u_pending_clock_gate (
    .clk       (clk),
    .enable    (window_update && window_band >= 5'd3 || window_final),
    .scan_en   (scan_en),
    .gated_clk (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_force <= window_update && window_band == 5'd3;
    pending_unit <= window_unit;
    pending_cb <= window_final ? final_chroma : retired_cb;
    pending_cost <= window_close;
    pending_position <= window_position;
    pending_offsets <= window_offsets;
  end

  assign pending_margin = (COST+1)'(pending_cost) - (COST+1)'(window_best[pending_unit]);
  assign window_win = pending_valid && (pending_force || pending_margin[COST]);

  // new parameters
  always_ff @(posedge clk) begin
    if (start) begin
      fresh_luma_type <= TYPE_OFF;
      fresh_chroma_type <= TYPE_OFF;
    end else begin
      if (micro == M_EDGE_PICK && compare_less) begin
        if (pick_chroma) begin
          fresh_chroma_type <= TYPE_EDGE;
          fresh_chroma_class <= pick_class;
        end else begin
          fresh_luma_type <= TYPE_EDGE;
          fresh_luma_class <= pick_class;
        end
      end
      if (micro == M_LUMA_PICK && compare_less)
        fresh_luma_type <= TYPE_BAND;
      if (micro == M_CHROMA_PICK && compare_less)
        fresh_chroma_type <= TYPE_BAND;
    end
  end

  // a winning band window writes its component's position and offsets, and a rerun writes one edge offset. each
  // field has its own gate, so the late window_win drives a few gates rather than wide enables.
  assign band_win[0] = window_win && !pending_unit && !pending_cb;
  assign band_win[1] = window_win && !pending_unit && pending_cb;
  assign band_win[2] = window_win && pending_unit;

  for (genvar c = 0; c < 3; c++) begin : g_fresh
    logic       band_clock;
    logic [4:0] band;

    ilf_clock_gate u_band_clock_gate (
      .clk       (clk),
      .enable    (band_win[c]),
      .scan_en   (scan_en),
      .gated_clk (band_clock)
    );

    always_ff @(posedge band_clock) begin
      band <= pending_position;
    end

    assign fresh_band[c] = band;

    for (genvar k = 0; k < 4; k++) begin : g_offset
      logic       offset_clock;
      logic [5:0] offset;

      ilf_clock_gate u_offset_clock_gate (
        .clk       (clk),
        .enable    (band_win[c] ||
                    consume && retired_rerun && retired_component == 2'(c) && retired_index[1:0] == 2'(k)),
        .scan_en   (scan_en),
        .gated_clk (offset_clock)
      );

      // rerun results reach the retire register only after every window has closed
      always_ff @(posedge offset_clock) begin
        offset <= retired_rerun ? retired_offset : pending_offsets[6*k +: 6];
      end

      assign fresh_offset[c][k] = offset;
    end
  end

  always_comb begin
    fresh = '0;
    fresh.luma_type = fresh_luma_type;
    fresh.luma_class = fresh_luma_class;
    fresh.luma_band = fresh_band[0];
    fresh.chroma_type = fresh_chroma_type;
    fresh.chroma_class = fresh_chroma_class;
    fresh.cb_band = fresh_band[1];
    fresh.cr_band = fresh_band[2];
    for (int k = 0; k < 4; k++) begin
      fresh.luma_offset[6*k +: 6] = fresh_offset[0][k];
      fresh.cb_offset[6*k +: 6] = fresh_offset[1][k];
      fresh.cr_offset[6*k +: 6] = fresh_offset[2][k];
    end
  end

endmodule
