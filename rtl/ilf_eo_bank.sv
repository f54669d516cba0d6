module ilf_eo_bank (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               group_valid,
  input  logic [1:0]         group_component,
  input  logic [63:0]        group_hit,
  input  logic [43:0]        group_difference,
  input  logic               close,
  input  logic               clearing,
  input  logic               clearing_next,
  output logic               pending,
  output logic [48*13-1:0]   eo_count,
  output logic [48*24-1:0]   eo_sum
);

  logic        increment_valid;
  logic [1:0]  increment_component;
  logic        closed;
  logic        clear;
  logic        luma_enable;
  logic        cb_enable;
  logic        cr_enable;
  logic        luma_clock;
  logic        cb_clock;
  logic        cr_clock;
  logic        snapshot_clock;

  always_ff @(posedge clk) begin
    if (reset)
      increment_valid <= 1'b0;
    else
      increment_valid <= group_valid;
  end

  always_ff @(posedge clk) begin
    increment_component <= group_component;
  end

  // the bins clear one cycle after the snapshot takes them, which keeps the decision's
  // release off the adders. the next ctu's first increment lands two cycles after that.
  always_ff @(posedge clk) begin
    if (reset)
      closed <= 1'b0;
    else
      closed <= close;
  end

  assign pending = increment_valid;

  // clock gates per component
  assign clear = closed | clearing;
  assign luma_enable = clear | (increment_valid & (increment_component == 2'd0));
  assign cb_enable = clear | (increment_valid & (increment_component == 2'd1));
  assign cr_enable = clear | (increment_valid & (increment_component == 2'd2));

  ilf_clock_gate u_luma_clock_gate (
    .clk       (clk),
    .enable    (luma_enable),
    .scan_en   (scan_en),
    .gated_clk (luma_clock)
  );

  ilf_clock_gate u_cb_clock_gate (
    .clk       (clk),
    .enable    (cb_enable),
    .scan_en   (scan_en),
    .gated_clk (cb_clock)
  );

  ilf_clock_gate u_cr_clock_gate (
    .clk       (clk),
    .enable    (cr_enable),
    .scan_en   (scan_en),
    .gated_clk (cr_clock)
  );

  ilf_clock_gate u_snapshot_clock_gate (
    .clk       (clk),
    .enable    (close),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clock)
  );

  // bin b = 4 * class + category - 1 of each component
  for (genvar b = 0; b < 16; b++) begin : g_bin
    logic [3:0]  lane_hit;
    logic [51:0] lane_masked;
    logic [12:0] increment_sum;
    logic [2:0]  increment_count;
    logic        take_luma;
    logic        take_cb;
    logic        take_cr;

    // a ctu holds 4,096 luma samples and 1,024 of each chroma component
    logic [22:0] luma_sum;
    logic [12:0] luma_count;
    logic [20:0] cb_sum;
    logic [10:0] cb_count;
    logic [20:0] cr_sum;
    logic [10:0] cr_count;
    logic [22:0] snapshot_luma_sum;
    logic [12:0] snapshot_luma_count;
    logic [20:0] snapshot_cb_sum;
    logic [10:0] snapshot_cb_count;
    logic [20:0] snapshot_cr_sum;
    logic [10:0] snapshot_cr_count;

    logic [22:0] cb_extended;
    logic [22:0] cr_extended;
    logic [22:0] current_sum;
    logic [12:0] current_count;
    logic [22:0] total_sum;
    logic [12:0] total_count;

    // four lanes summed a stage ahead
    for (genvar k = 0; k < 4; k++) begin : g_lane
      assign lane_hit[k] = group_hit[16*k+b];
      assign lane_masked[13*k +: 13] = lane_hit[k] ? {{2{group_difference[11*k+10]}}, group_difference[11*k +: 11]} : 13'd0;
    end

    always_ff @(posedge clk) begin
      increment_sum <= (lane_masked[12:0] + lane_masked[25:13]) + (lane_masked[38:26] + lane_masked[51:39]);
      increment_count <= ({2'd0, lane_hit[0]} + {2'd0, lane_hit[1]}) + ({2'd0, lane_hit[2]} + {2'd0, lane_hit[3]});
    end

    // a clear selects no bin and finds the increment at zero, so every bin loads zero
    // through the adder and needs no clear gate of its own. the selects are worked out a
    // cycle ahead from the clear to come, so the adders start from flops. each bin has its
    // own select flops to keep the nets local, and keep stops yosys merging them.
    (* keep *)
    always_ff @(posedge clk) begin
      take_luma <= ~(close | clearing_next) & (group_component == 2'd0);
      take_cb <= ~(close | clearing_next) & (group_component == 2'd1);
      take_cr <= ~(close | clearing_next) & (group_component == 2'd2);
    end

    // one adder shared by the three components
    assign cb_extended = {{2{cb_sum[20]}}, cb_sum};
    assign cr_extended = {{2{cr_sum[20]}}, cr_sum};
    assign current_sum = ({23{take_luma}} & luma_sum) | ({23{take_cb}} & cb_extended) | ({23{take_cr}} & cr_extended);
    assign current_count = ({13{take_luma}} & luma_count) | ({13{take_cb}} & {2'd0, cb_count}) | ({13{take_cr}} & {2'd0, cr_count});

    assign total_sum = current_sum + {{10{increment_sum[12]}}, increment_sum};
    assign total_count = current_count + {10'd0, increment_count};

    always_ff @(posedge luma_clock) begin
      luma_sum <= total_sum;
      luma_count <= total_count;
    end

    always_ff @(posedge cb_clock) begin
      cb_sum <= total_sum[20:0];
      cb_count <= total_count[10:0];
    end

    always_ff @(posedge cr_clock) begin
      cr_sum <= total_sum[20:0];
      cr_count <= total_count[10:0];
    end

    always_ff @(posedge snapshot_clock) begin
      snapshot_luma_sum <= luma_sum;
      snapshot_luma_count <= luma_count;
      snapshot_cb_sum <= cb_sum;
      snapshot_cb_count <= cb_count;
      snapshot_cr_sum <= cr_sum;
      snapshot_cr_count <= cr_count;
    end

    assign eo_count[13*b +: 13] = snapshot_luma_count;
    assign eo_count[13*(16+b) +: 13] = {2'd0, snapshot_cb_count};
    assign eo_count[13*(32+b) +: 13] = {2'd0, snapshot_cr_count};
    assign eo_sum[24*b +: 24] = {snapshot_luma_sum[22], snapshot_luma_sum};
    assign eo_sum[24*(16+b) +: 24] = {{3{snapshot_cb_sum[20]}}, snapshot_cb_sum};
    assign eo_sum[24*(32+b) +: 24] = {{3{snapshot_cr_sum[20]}}, snapshot_cr_sum};
  end

endmodule
