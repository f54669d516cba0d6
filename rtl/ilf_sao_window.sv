module ilf_sao_window (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         win_valid,
  output logic         win_ready,
  input  logic [1:0]   win_component,
  input  logic [3:0]   win_column,
  input  logic [3:0]   win_row,
  input  logic [639:0] win_data,
  input  logic [31:0]  win_ctu,

  input  logic         original_valid,
  input  logic [79:0]  original_data,
  output logic         original_pop,

  output logic         lane_valid,
  input  logic         lane_ready,
  output logic [1:0]   lane_component,
  output logic [39:0]  lane_sample,
  output logic [39:0]  lane_original,
  output logic [319:0] lane_neighbors,
  output logic [15:0]  lane_available,
  output logic         lane_last,
  output logic [31:0]  lane_ctu
);

  localparam int LUMA_EVEN = 0;
  localparam int LUMA_ODD = 1;
  localparam int LUMA_BOTTOM = 2;
  localparam int CB = 3;
  localparam int CB_BOTTOM = 4;
  localparam int CR = 5;
  localparam int CR_BOTTOM = 6;

  // held window
  logic        window_valid;
  logic [9:0]  window [8][8];
  logic [1:0]  window_component;
  logic [3:0]  window_column;
  logic [3:0]  window_row;
  logic [19:0] window_ctu;
  logic        window_clock;

  // decode of the offered window
  logic        incoming_luma;
  logic [3:0]  incoming_strips;
  logic        incoming_bottom;
  logic [2:0]  incoming_block;
  logic        incoming_last;

  // decode of the held window, registered with it
  logic        bottom;
  logic        window_luma;
  logic        window_chroma;
  logic [6:0]  hold_select;
  logic [15:0] line_select;
  logic [3:0]  bypass_select;

  // right parts of earlier windows, by component and window row class
  logic [9:0]  luma_even [8][5];
  logic [9:0]  luma_odd [8][5];
  logic [9:0]  luma_bottom [4][5];
  logic [9:0]  chroma_hold [2][8][7];
  logic [9:0]  chroma_bottom [2][2][7];
  logic        luma_even_clock;
  logic        luma_odd_clock;
  logic        luma_bottom_clock;

  // two bottom rows of the previous window row across the ctu, index x + 1
  logic [9:0]  luma_line [2][66];
  logic [9:0]  chroma_line [2][2][34];

  // block
  logic        luma;
  logic        top;
  logic        odd_row;
  logic        has_block;
  logic        left_edge;
  logic        right_edge;
  logic [2:0]  first_row;
  logic [2:0]  last_row;

  // sequencing
  logic [2:0]  row;
  logic        half;
  logic [7:0]  row_select;
  logic        left_group;
  logic        group_ready;
  logic        output_free;
  logic        advance;
  logic        idle;
  logic [2:0]  start_row;
  logic        final_group;
  logic        block_done;
  logic        release_window;
  logic        load;
  logic        keep;
  logic        line_write;

  // neighborhood
  logic [9:0]  tile [10][10];
  logic [9:0]  strip [3][10];
  logic [9:0]  patch_next [3][6];
  logic [9:0]  patch [3][6];
  logic [15:0] available_next;
  logic        output_clock;
  logic [19:0] ctu;

  assign luma = window_component == 2'd0;
  assign top = window_row == 4'd0;
  assign odd_row = window_row[0];
  assign has_block = window_column != 4'd0;
  assign left_edge = window_column == 4'd1;
  assign right_edge = luma ? window_column == 4'd8 : window_column == 4'd4;

  // rows 8j-5 to 8j+2 (luma) and 8j-3 to 8j+4 (chroma), clipped to the ctu
  assign first_row = top ? (luma ? 3'd5 : 3'd3) : 3'd0;
  assign last_row = bottom ? (luma ? 3'd4 : 3'd2) : 3'd7;

  // handshakes, with lane_ready late in the cycle
  assign group_ready = window_valid & has_block & original_valid;
  assign output_free = ~lane_valid | lane_ready;
  assign advance = group_ready & output_free;
  assign final_group = half & (row == last_row);
  assign block_done = advance & final_group;
  assign idle = ~window_valid | ~has_block;
  assign release_window = block_done | (window_valid & ~has_block);
  assign win_ready = idle | block_done;
  assign load = win_valid & win_ready;
  assign original_pop = advance & half;

  always_ff @(posedge clk) begin
    if (reset)
      window_valid <= 1'b0;
    else if (idle | block_done)
      window_valid <= win_valid;
  end

  // the last group of a block restarts the counts for whichever window loads next, and
  // one-hot copies of row and half drive the neighborhood muxes away from the handshakes
  always_ff @(posedge clk) begin
    if (advance ? final_group : idle) begin
      row <= start_row;
      half <= 1'b0;
      row_select <= 8'd1 << start_row;
      left_group <= 1'b1;
    end else if (advance) begin
      row <= half ? row + 3'd1 : row;
      half <= ~half;
      row_select <= half ? row_select << 1 : row_select;
      left_group <= half;
    end
  end

  // window register
  ilf_clock_gate u_window_clock_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++)
        window[r][c] <= win_data[10*(8*r+c) +: 10];
    window_component <= win_component;
    window_column <= win_column;
    window_row <= win_row;
    window_ctu <= win_ctu[19:0];
  end

  // block left of the offered window and the sources its tile reads
  assign incoming_luma = win_component == 2'd0;
  assign incoming_strips = {2'd0, win_ctu[17:16]} + 4'd1;
  assign incoming_bottom = win_row == (incoming_luma ? {incoming_strips[2:0], 1'b0} : incoming_strips);
  assign incoming_block = 3'(win_column - 4'd1);
  assign incoming_last = incoming_block == (incoming_luma ? 3'd7 : 3'd3);
  assign start_row = win_row == 4'd0 ? (incoming_luma ? 3'd5 : 3'd3) : 3'd0;

  // the luma and chroma views of the window register each get a select flop of their own,
  // which halves the fanout of either
  always_ff @(posedge window_clock) begin
    bottom <= incoming_bottom;
    window_luma <= incoming_luma;
    window_chroma <= ~incoming_luma;

    hold_select[LUMA_EVEN] <= incoming_luma & ~incoming_bottom & ~win_row[0];
    hold_select[LUMA_ODD] <= incoming_luma & ~incoming_bottom & win_row[0];
    hold_select[LUMA_BOTTOM] <= incoming_luma & incoming_bottom;
    hold_select[CB] <= win_component == 2'd1 & ~incoming_bottom;
    hold_select[CB_BOTTOM] <= win_component == 2'd1 & incoming_bottom;
    hold_select[CR] <= win_component == 2'd2 & ~incoming_bottom;
    hold_select[CR_BOTTOM] <= win_component == 2'd2 & incoming_bottom;

    for (int m = 0; m < 8; m++)
      line_select[m] <= incoming_luma & incoming_block == 3'(m);
    for (int m = 0; m < 4; m++) begin
      line_select[8+m] <= win_component == 2'd1 & incoming_block == 3'(m);
      line_select[12+m] <= win_component == 2'd2 & incoming_block == 3'(m);
    end

    // the right neighbor's part of the line is still held when its own block comes later
    bypass_select[0] <= incoming_luma & ~incoming_block[0] & win_row[0];
    bypass_select[1] <= incoming_luma & ~incoming_block[0] & incoming_bottom;
    bypass_select[2] <= win_component == 2'd1 & incoming_bottom & ~incoming_last;
    bypass_select[3] <= win_component == 2'd2 & incoming_bottom & ~incoming_last;
  end

  // right part of the window, kept for the next block of its row
  assign keep = release_window & ~right_edge;

  ilf_clock_gate u_luma_even_clock_gate (
    .clk       (clk),
    .enable    (keep & hold_select[LUMA_EVEN]),
    .scan_en   (scan_en),
    .gated_clk (luma_even_clock)
  );

  ilf_clock_gate u_luma_odd_clock_gate (
    .clk       (clk),
    .enable    (keep & hold_select[LUMA_ODD]),
    .scan_en   (scan_en),
    .gated_clk (luma_odd_clock)
  );

  ilf_clock_gate u_luma_bottom_clock_gate (
    .clk       (clk),
    .enable    (keep & hold_select[LUMA_BOTTOM]),
    .scan_en   (scan_en),
    .gated_clk (luma_bottom_clock)
  );

  always_ff @(posedge luma_even_clock) begin
    for (int r = 0; r < 8; r++)
      for (int k = 0; k < 5; k++)
        luma_even[r][k] <= window[r][k+3];
  end

  always_ff @(posedge luma_odd_clock) begin
    for (int r = 0; r < 8; r++)
      for (int k = 0; k < 5; k++)
        luma_odd[r][k] <= window[r][k+3];
  end

  always_ff @(posedge luma_bottom_clock) begin
    for (int r = 0; r < 4; r++)
      for (int k = 0; k < 5; k++)
        luma_bottom[r][k] <= window[r][k+3];
  end

  for (genvar c = 0; c < 2; c++) begin : g_chroma_hold
    logic       hold_clock;
    logic       bottom_clock;
    logic [9:0] hold [8][7];
    logic [9:0] bottom_rows [2][7];

    ilf_clock_gate u_hold_clock_gate (
      .clk       (clk),
      .enable    (keep & hold_select[CB+2*c]),
      .scan_en   (scan_en),
      .gated_clk (hold_clock)
    );

    ilf_clock_gate u_bottom_clock_gate (
      .clk       (clk),
      .enable    (keep & hold_select[CB_BOTTOM+2*c]),
      .scan_en   (scan_en),
      .gated_clk (bottom_clock)
    );

    always_ff @(posedge hold_clock) begin
      for (int r = 0; r < 8; r++)
        for (int k = 0; k < 7; k++)
          hold[r][k] <= window[r][k+1];
    end

    always_ff @(posedge bottom_clock) begin
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < 7; k++)
          bottom_rows[r][k] <= window[r][k+1];
    end

    for (genvar r = 0; r < 8; r++) begin : g_row
      for (genvar k = 0; k < 7; k++) begin : g_entry
        assign chroma_hold[c][r][k] = hold[r][k];
        if (r < 2) begin : g_bottom
          assign chroma_bottom[c][r][k] = bottom_rows[r][k];
        end
      end
    end
  end

  // line store, written with the block's two bottom rows when the block is done
  assign line_write = block_done & ~bottom;

  for (genvar m = 0; m < 8; m++) begin : g_luma_line
    localparam int WIDTH = m == 7 ? 10 : 8;
    logic       line_clock;
    logic [9:0] entry [2][WIDTH];

    ilf_clock_gate u_line_clock_gate (
      .clk       (clk),
      .enable    (line_write & line_select[m]),
      .scan_en   (scan_en),
      .gated_clk (line_clock)
    );

    always_ff @(posedge line_clock) begin
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < WIDTH; k++)
          entry[r][k] <= k < 5 ? (odd_row ? luma_odd[r+6][k] : luma_even[r+6][k]) : window[r+6][k-5];
    end

    for (genvar r = 0; r < 2; r++) begin : g_row
      for (genvar k = 0; k < WIDTH; k++) begin : g_entry
        assign luma_line[r][8*m+k] = entry[r][k];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_chroma_line
    for (genvar m = 0; m < 4; m++) begin : g_column
      localparam int WIDTH = m == 3 ? 10 : 8;
      logic       line_clock;
      logic [9:0] entry [2][WIDTH];

      ilf_clock_gate u_line_clock_gate (
        .clk       (clk),
        .enable    (line_write & line_select[8+4*c+m]),
        .scan_en   (scan_en),
        .gated_clk (line_clock)
      );

      always_ff @(posedge line_clock) begin
        for (int r = 0; r < 2; r++)
          for (int k = 0; k < WIDTH; k++)
            entry[r][k] <= k < 7 ? chroma_hold[c][r+6][k] : window[r+6][k-7];
      end

      for (genvar r = 0; r < 2; r++) begin : g_row
        for (genvar k = 0; k < WIDTH; k++) begin : g_entry
          assign chroma_line[c][r][8*m+k] = entry[r][k];
        end
      end
    end
  end

  // tile of the block, columns 8m-1 to 8m+8 and rows from two above the block to one below
  // (the modulo indices equal the plain ones wherever reached and keep the rest in range)
  always_comb begin
    logic [9:0] held;
    logic [9:0] line;

    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 10; k++) begin
        held = 10'd0;
        if (k < 5) begin
          held |= {10{hold_select[LUMA_EVEN]}} & luma_even[r][k];
          held |= {10{hold_select[LUMA_ODD]}} & luma_odd[r][k];
          if (r < 4)
            held |= {10{hold_select[LUMA_BOTTOM]}} & luma_bottom[r%4][k];
        end else begin
          held |= {10{window_luma}} & window[r][(k+5)%10];
        end
        if (k < 7) begin
          held |= {10{hold_select[CB]}} & chroma_hold[0][r][k%7];
          held |= {10{hold_select[CR]}} & chroma_hold[1][r][k%7];
          if (r < 2) begin
            held |= {10{hold_select[CB_BOTTOM]}} & chroma_bottom[0][r%2][k%7];
            held |= {10{hold_select[CR_BOTTOM]}} & chroma_bottom[1][r%2][k%7];
          end
        end else begin
          held |= {10{window_chroma}} & window[r][(k+3)%10];
        end
        tile[r+2][k] = held;
      end
    end

    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 10; k++) begin
        line = 10'd0;
        for (int m = 0; m < 8; m++)
          line |= {10{line_select[m] & (k < 8 || bypass_select[1:0] == 2'd0)}} & luma_line[r][8*m+k];
        for (int m = 0; m < 4; m++) begin
          line |= {10{line_select[8+m] & (k < 8 || !bypass_select[2])}} & chroma_line[0][r][8*m+k];
          line |= {10{line_select[12+m] & (k < 8 || !bypass_select[3])}} & chroma_line[1][r][8*m+k];
        end
        if (k >= 8) begin
          line |= {10{bypass_select[0]}} & luma_even[r+6][k%8];
          line |= {10{bypass_select[1]}} & luma_odd[r+6][k%8];
          line |= {10{bypass_select[2]}} & chroma_hold[0][r+6][k%8];
          line |= {10{bypass_select[3]}} & chroma_hold[1][r+6][k%8];
        end
        tile[r][k] = line;
      end
    end

    // rows first, then the half, so the half select drives only the last mux
    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 10; k++) begin
        strip[r][k] = 10'd0;
        for (int n = 0; n < 8; n++)
          strip[r][k] |= {10{row_select[n]}} & tile[n+r][k];
      end
      for (int k = 0; k < 6; k++)
        patch_next[r][k] = left_group ? strip[r][k] : strip[r][k+4];
    end
  end

  // availability of both neighbors of each class
  always_comb begin
    logic top_sample;
    logic bottom_sample;
    logic above_missing;
    logic left_missing;
    logic right_lane;
    logic left_side;
    logic right_side;
    logic upper_right;

    top_sample = top & row == first_row;
    bottom_sample = bottom & row == last_row;
    above_missing = top_sample & window_ctu[13:7] == 7'd0;
    left_missing = left_edge & ~half & window_ctu[6:1] == 6'd0;
    right_lane = right_edge & half;

    for (int k = 0; k < 4; k++) begin
      left_side = k == 0 && left_missing;
      right_side = k == 3 && right_lane;

      // above-right of the last column is in the ctu row above unless the tile ends there
      upper_right = top_sample ? right_side & window_ctu[14] : right_side;

      available_next[4*k] = ~(left_side | right_side);
      available_next[4*k+1] = ~(above_missing | bottom_sample);
      available_next[4*k+2] = ~(left_side | right_side | above_missing | bottom_sample);
      available_next[4*k+3] = ~(upper_right | left_side | above_missing | bottom_sample);
    end
  end

  // lane register
  ilf_clock_gate u_output_clock_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < 6; k++)
        patch[r][k] <= patch_next[r][k];
    lane_original <= half ? original_data[79:40] : original_data[39:0];
    lane_available <= available_next;
    lane_component <= window_component;
    lane_last <= final_group & window_component == 2'd2 & right_edge & bottom;
    ctu <= window_ctu;
  end

  always_ff @(posedge clk) begin
    if (reset)
      lane_valid <= 1'b0;
    else
      lane_valid <= output_free ? group_ready : lane_valid;
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign lane_sample[10*k +: 10] = patch[1][k+1];
    assign lane_neighbors[80*k +: 80] = {patch[2][k], patch[0][k+2], patch[2][k+2], patch[0][k],
                                         patch[2][k+1], patch[0][k+1], patch[1][k+2], patch[1][k]};
  end

  assign lane_ctu = {12'd0, ctu};

endmodule
