module ilf_dbf (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // staging writes from the ingress
  input  logic         beat_write,
  input  logic [5:0]   beat_index,
  input  logic [79:0]  beat_data,
  input  logic         above_luma_write,
  input  logic         above_luma_target,
  input  logic [639:0] above_luma_data,
  input  logic         above_chroma_write,
  input  logic         above_chroma_target,
  input  logic [319:0] above_chroma_data,
  input  logic         column_write,
  input  logic [1:0]   column_kind,
  input  logic [3:0]   column_row,
  input  logic [1:0]   column_components,
  input  logic [39:0]  column_data,
  input  logic [5:0]   staged,
  output logic [5:0]   taken,

  // slot descriptors
  input  logic         slot_push,
  input  logic [18:0]  slot_data,
  output logic         slot_space,
  output logic         slot_done,
  output logic [18:0]  slot_done_data,

  // side records and ctu contexts
  input  logic [5:0]   side_blocks,
  output logic [8:0]   luma_record_select,
  input  logic [59:0]  luma_record,
  output logic [8:0]   chroma_record_select,
  input  logic [59:0]  chroma_record,
  input  logic [59:0]  contexts,

  // window stream
  output logic         win_valid,
  input  logic         win_ready,
  output logic [1:0]   win_component,
  output logic [3:0]   win_column,
  output logic [3:0]   win_row,
  output logic [639:0] win_data,
  output logic [31:0]  win_ctu,

  // deblocked rows
  output logic         row_valid,
  input  logic         row_ready,
  output logic [79:0]  row_data,
  output logic         row_last
);

  localparam logic [2:0] AREA = 3'd0;
  localparam logic [2:0] CORNER_VIRTUAL = 3'd3;
  localparam logic [2:0] BOTTOM_LUMA = 3'd4;
  localparam logic [2:0] BOTTOM_CHROMA = 3'd5;
  localparam logic [2:0] RIGHT_LUMA = 3'd6;
  localparam logic [2:0] RIGHT_CHROMA = 3'd7;

  localparam logic [1:0] FROM_TABLE = 2'd0;
  localparam logic [1:0] FROM_ABOVE = 2'd1;
  localparam logic [1:0] FROM_RIGHT = 2'd2;

  localparam logic [1:0] LUMA_CORNER = 2'd0;
  localparam logic [1:0] LUMA_LEFT = 2'd1;
  localparam logic [1:0] CHROMA_CORNER = 2'd2;
  localparam logic [1:0] CHROMA_LEFT = 2'd3;

  // lines go 1, 2, 0, 3 in each segment, so lines 0 and 3 are read before their write-back lands
  localparam logic [23:0] LINE_ORDER = {3'd7, 3'd4, 3'd6, 3'd5, 3'd3, 3'd0, 3'd2, 3'd1};

  // slot fields
  function automatic logic [2:0] slot_type(input logic [18:0] slot);
    return slot[2:0];
  endfunction

  function automatic logic [2:0] slot_a(input logic [18:0] slot);
    return slot[5:3];
  endfunction

  function automatic logic [2:0] slot_b(input logic [18:0] slot);
    return slot[8:6];
  endfunction

  function automatic logic [5:0] slot_presence(input logic [18:0] slot);
    return slot[14:9];
  endfunction

  function automatic logic slot_table(input logic [18:0] slot);
    return slot[15];
  endfunction

  function automatic logic slot_context(input logic [18:0] slot);
    return slot[16];
  endfunction

  function automatic logic slot_last(input logic [18:0] slot);
    return slot[17];
  endfunction

  function automatic logic [1:0] slot_passes(input logic [18:0] slot);
    case (slot[2:0])
      AREA:                       return 2'b11;
      BOTTOM_LUMA, BOTTOM_CHROMA: return 2'b01;
      RIGHT_LUMA, RIGHT_CHROMA:   return 2'b10;
      default:                    return 2'b00;
    endcase
  endfunction

  function automatic logic slot_to_win(input logic [18:0] slot);
    return slot[2:0] <= CORNER_VIRTUAL;
  endfunction

  function automatic logic slot_to_dbk(input logic [18:0] slot);
    return slot[2:0] == AREA || slot[2:0] >= BOTTOM_LUMA;
  endfunction

  // window geometry
  function automatic logic [3:0] luma_column(input logic [18:0] slot, input logic [1:0] quadrant);
    return {slot[5:3], quadrant[0]};
  endfunction

  function automatic logic [3:0] luma_row(input logic [18:0] slot, input logic [1:0] quadrant);
    return {slot[8:6], quadrant[1]};
  endfunction

  // quarters holding samples of the picture and of this or earlier ctus
  function automatic logic [3:0] quarters(input logic chroma, input logic [3:0] column, input logic [3:0] row,
                                          input logic [29:0] ctu);
    logic       left_edge;
    logic       top_edge;
    logic       tile_right;
    logic [3:0] last_column;
    logic [3:0] last_row;
    logic       before_left;
    logic       past_right;
    logic       above;
    logic       below;
    left_edge = ctu[6:1] == 6'd0;
    top_edge = ctu[13:7] == 7'd0;
    tile_right = ctu[14];
    last_column = chroma ? 4'd4 : 4'd8;
    last_row = chroma ? {2'b00, ctu[17:16]} + 4'd1 : {1'b0, ctu[17:16], 1'b0} + 4'd2;
    for (int q = 0; q < 4; q++) begin
      before_left = column == 4'd0 && q % 2 == 0;
      past_right = column == last_column && q % 2 == 1;
      above = row == 4'd0 && q / 2 == 0;
      below = row == last_row && q / 2 == 1;
      quarters[q] = !(before_left && left_edge) && !(past_right && (tile_right || !above))
                    && !(above && top_edge) && !below;
    end
  endfunction

  function automatic logic [639:0] masked(input logic [639:0] window, input logic chroma, input logic [3:0] valid);
    int quarter;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        quarter = (chroma ? (r >= 2) : (r >= 4)) ? 2 : 0;
        quarter += (chroma ? (c >= 2) : (c >= 4)) ? 1 : 0;
        masked[10*(8*r+c) +: 10] = valid[quarter] ? window[10*(8*r+c) +: 10] : 10'd0;
      end
    end
  endfunction

  // filtered luma segments {H1, H0, V1, V0}
  function automatic logic [3:0] luma_segments(input logic [3:0] column, input logic [3:0] row,
                                               input logic [29:0] ctu);
    logic       left_off;
    logic       top_off;
    logic       bottom_off;
    logic [3:0] last_row;
    last_row = {1'b0, ctu[17:16], 1'b0} + 4'd2;
    left_off = column == 4'd0 && ctu[6:1] == 6'd0;
    top_off = row == 4'd0 && ctu[13:7] == 7'd0;
    bottom_off = row == last_row && ctu[15];
    luma_segments[0] = !left_off && !top_off && column != 4'd8;
    luma_segments[1] = !left_off && row < last_row && column != 4'd8;
    luma_segments[2] = !top_off && !bottom_off && !left_off;
    luma_segments[3] = !top_off && !bottom_off && column < 4'd8;
  endfunction

  // filtered chroma segments {H3..H0, V3..V0}
  function automatic logic [7:0] chroma_segments(input logic [3:0] column, input logic [3:0] row,
                                                 input logic [29:0] ctu);
    logic       left_off;
    logic       top_off;
    logic       bottom_off;
    logic [3:0] last_row;
    last_row = {2'b00, ctu[17:16]} + 4'd1;
    left_off = column == 4'd0 && ctu[6:1] == 6'd0;
    top_off = row == 4'd0 && ctu[13:7] == 7'd0;
    bottom_off = row == last_row && ctu[15];
    chroma_segments[0] = !left_off && !top_off && column != 4'd4;
    chroma_segments[3:1] = {3{!left_off && row < last_row && column != 4'd4}};
    chroma_segments[4] = !top_off && !bottom_off && !left_off;
    chroma_segments[7:5] = {3{!top_off && !bottom_off && column < 4'd4}};
  endfunction

  function automatic logic [8:0] record_select(input logic [1:0] source, input logic side_table, input logic [1:0] window,
                                               input logic pass, input logic [2:0] index);
    return {index, pass, window, side_table, source};
  endfunction

  // lowest quadrant still to claim, 0 when none is left
  function automatic logic [1:0] lowest_quadrant(input logic [3:0] remaining);
    if (remaining[0])
      return 2'd0;
    if (remaining[1])
      return 2'd1;
    if (remaining[2])
      return 2'd2;
    if (remaining[3])
      return 2'd3;
    return 2'd0;
  endfunction

  // record pair of a luma window's first pass
  function automatic logic [8:0] luma_first_record(input logic [18:0] slot, input logic [1:0] quadrant);
    logic [3:0] column;
    logic [3:0] row;
    column = luma_column(slot, quadrant);
    row = luma_row(slot, quadrant);
    case (slot_type(slot))
      BOTTOM_LUMA: return record_select(FROM_ABOVE, 1'b0, 2'd0, 1'b0, column[2:0]);
      RIGHT_LUMA:  return record_select(FROM_RIGHT, 1'b0, 2'd0, 1'b1, row[2:0]);
      default:     return record_select(FROM_TABLE, slot_table(slot), quadrant, 1'b0, 3'd0);
    endcase
  endfunction

  // staging sources of luma quadrant q, row r, column half h
  function automatic int beat_source(input int q, input int r, input int h);
    case (q)
      0:       return (r >= 4 && h == 1) ? r - 4 : -1;
      1:       return r < 4 ? -1 : (h == 0 ? r - 4 : r + 4);
      2:       return h == 0 ? -1 : (r < 4 ? r + 4 : r + 12);
      default: return h == 0 ? (r < 4 ? r + 4 : r + 12) : (r < 4 ? r + 12 : r + 20);
    endcase
  endfunction

  function automatic int beat_half(input int q, input int h);
    return (q % 2 == 1 && h == 0) ? 1 : 0;
  endfunction

  function automatic int left_source(input int q, input int r, input int h);
    if (h != 0)
      return -1;
    if (q == 0)
      return r >= 4 ? r - 4 : -1;
    if (q == 2)
      return r + 4;
    return -1;
  endfunction

  // slot queue
  logic [18:0] slots [4];
  logic [2:0]  slot_write;
  logic [2:0]  slot_count;
  logic [2:0]  luma_slot;
  logic [2:0]  chroma_slot;
  logic [2:0]  output_slot;
  logic        output_pop;

  assign slot_space = slot_count != 3'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write <= 3'd0;
      slot_count <= 3'd0;
    end else begin
      if (slot_push)
        slot_write <= slot_write + 3'd1;
      slot_count <= slot_count + {2'b00, slot_push} - {2'b00, output_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (slot_push && slot_write[1:0] == 2'(k))
        slots[k] <= slot_data;
  end

  // luma staging
  logic [639:0] stage_luma [4];

  for (genvar q = 0; q < 4; q++) begin : g_luma_stage
    for (genvar r = 0; r < 8; r++) begin : g_row
      for (genvar h = 0; h < 2; h++) begin : g_half
        localparam int BEAT = beat_source(q, r, h);
        localparam int HALF = beat_half(q, h);
        localparam int LEFT = left_source(q, r, h);
        localparam bit ABOVE = q < 2 && r < 4;
        localparam bit CORNER = q == 0 && r < 4 && h == 0;
        logic        write;
        logic [39:0] data;
        logic [39:0] value;
        logic        group_clock;

        always_comb begin
          write = 1'b0;
          data = beat_data[40*HALF +: 40];
          if (BEAT >= 0 && beat_write && beat_index == 6'(BEAT))
            write = 1'b1;
          if (ABOVE && above_luma_write && above_luma_target == 1'(q)) begin
            write = 1'b1;
            data = above_luma_data[10*(16*(r%4)+8*(q%2)+4*h) +: 40];
          end
          if (CORNER && column_write && column_kind == LUMA_CORNER && column_row == 4'(r)) begin
            write = 1'b1;
            data = column_data;
          end
          if (LEFT >= 0 && column_write && column_kind == LUMA_LEFT && column_row == 4'(LEFT)) begin
            write = 1'b1;
            data = column_data;
          end
        end

        ilf_clock_gate u_clock_gate (
          .clk       (clk),
          .enable    (write),
          .scan_en   (scan_en),
          .gated_clk (group_clock)
        );

        always_ff @(posedge group_clock)
          value <= data;

        assign stage_luma[q][10*(8*r+4*h) +: 40] = value;
      end
    end
  end

  // chroma staging, filtered in place
  logic [639:0] stage_chroma [2];
  logic         chroma_out_valid;
  logic [39:0]  chroma_out_line;
  logic [4:0]   chroma_out_tag;

  // groups end at columns 1 and 2 and at rows 1 and 2, which the filter rewrites
  for (genvar c = 0; c < 2; c++) begin : g_chroma_stage
    logic pass_h;
    logic [2:0] index;
    logic writeback;

    assign pass_h = chroma_out_tag[3];
    assign index = chroma_out_tag[2:0];
    assign writeback = chroma_out_valid && chroma_out_tag[4] == 1'(c);

    for (genvar r = 0; r < 8; r++) begin : g_row
      for (genvar g = 0; g < 4; g++) begin : g_group
        localparam int FIRST = g;
        localparam int WIDTH = g == 3 ? 5 : 1;
        localparam bit ABOVE = r < 2;
        localparam bit CORNER = r < 2 && g < 2;
        localparam bit LEFT = r >= 2 && g < 2;
        localparam bit BEAT = r >= 2 && g >= 2;
        localparam bit VERTICAL = g == 1 || g == 2;
        localparam bit HORIZONTAL = r == 1 || r == 2;
        logic                  write;
        logic [10*WIDTH-1:0]   data;
        logic [10*WIDTH-1:0]   value;
        logic [10*WIDTH-1:0]   fill_data;
        logic [10*WIDTH-1:0]   vertical_data;
        logic [10*WIDTH-1:0]   horizontal_data;
        logic                  group_clock;

        if (ABOVE && !CORNER) begin : g_above
          assign fill_data = above_chroma_data[160*c+10*(8*r+FIRST) +: 10*WIDTH];
        end else if (ABOVE) begin : g_above_corner
          assign fill_data = column_kind == CHROMA_CORNER ? column_data[20*c+10*FIRST +: 10*WIDTH]
                                                          : above_chroma_data[160*c+10*(8*r+FIRST) +: 10*WIDTH];
        end else if (LEFT) begin : g_left
          assign fill_data = column_data[20*c+10*FIRST +: 10*WIDTH];
        end else begin : g_beat
          assign fill_data = beat_data[10*(FIRST-2) +: 10*WIDTH];
        end

        if (VERTICAL) begin : g_vertical
          assign vertical_data = chroma_out_line[10*FIRST +: 10*WIDTH];
        end else begin : g_no_vertical
          assign vertical_data = '0;
        end

        if (HORIZONTAL) begin : g_horizontal
          always_comb begin
            horizontal_data = value;
            for (int k = 0; k < WIDTH; k++) begin
              if (3'(FIRST + k) == index)
                horizontal_data[10*k +: 10] = chroma_out_line[10*r +: 10];
            end
          end
        end else begin : g_no_horizontal
          assign horizontal_data = '0;
        end

        always_comb begin
          write = 1'b0;
          data = fill_data;
          if (ABOVE && above_chroma_write && above_chroma_target == 1'(c))
            write = 1'b1;
          if (CORNER && column_write && column_kind == CHROMA_CORNER && column_components[c] && column_row == 4'(r))
            write = 1'b1;
          if (LEFT && column_write && column_kind == CHROMA_LEFT && column_components[c] && column_row == 4'(r - 2))
            write = 1'b1;
          if (BEAT && beat_write && beat_index == 6'(32 + 8*c + r - 2))
            write = 1'b1;
          if (VERTICAL && writeback && !pass_h && index == 3'(r)) begin
            write = 1'b1;
            data = vertical_data;
          end
          if (HORIZONTAL && writeback && pass_h && (g < 3 ? index == 3'(FIRST) : index >= 3'd3)) begin
            write = 1'b1;
            data = horizontal_data;
          end
        end

        ilf_clock_gate u_clock_gate (
          .clk       (clk),
          .enable    (write),
          .scan_en   (scan_en),
          .gated_clk (group_clock)
        );

        always_ff @(posedge group_clock)
          value <= data;

        assign stage_chroma[c][10*(8*r+FIRST) +: 10*WIDTH] = value;
      end
    end
  end

  // output register handshake
  logic        output_valid;
  logic        output_release;
  logic        output_free;
  logic        output_take_luma;
  logic        output_take_chroma;
  logic        output_take;
  logic        output_pending;

  // luma pipe
  logic         luma_slot_valid;
  logic [18:0]  luma_queued;
  logic [29:0]  luma_queued_context;
  logic         luma_entry_valid;
  logic [18:0]  luma_entry;
  logic [29:0]  luma_entry_context;
  logic [3:0]   luma_masks [4];
  logic [5:0]   luma_presence;
  logic [3:0]   luma_claimed;
  logic [3:0]   luma_remaining;
  logic [3:0]   luma_choice;
  logic         luma_found;
  logic         luma_last_claim;
  logic [1:0]   luma_quadrant_next;
  logic [3:0]   luma_column_next;
  logic [3:0]   luma_row_next;
  logic [1:0]   luma_passes_next;
  logic         luma_side_ready;
  logic         luma_load;

  logic         luma_active;
  logic [4:0]   luma_cycle;
  logic [1:0]   luma_passes;
  logic [3:0]   luma_enables;
  logic [1:0]   luma_quadrant;
  logic         luma_table;
  logic         luma_done;

  logic [1:0]   luma_record_state;
  logic         luma_second_needed;
  logic [59:0]  luma_records;
  logic         luma_record_fetch;
  logic [1:0]   luma_record_state_next;
  logic [18:0]  luma_select_entry;
  logic [5:0]   luma_select_presence;
  logic [3:0]   luma_select_claimed;
  logic         luma_select_second;
  logic         luma_select_table;
  logic [1:0]   luma_select_quadrant;

  logic [1:0]   luma_bs [2];
  logic [8:0]   luma_beta [2];
  logic [6:0]   luma_tc [2];
  logic [29:0]  luma_bs_record;
  logic [1:0]   bs_value;
  logic [8:0]   beta_value;
  logic [6:0]   tc_value;
  logic         luma_params_first;
  logic         luma_params_second;
  logic         luma_bs_next;
  logic         luma_bs_pending;
  logic         luma_bs_ready;
  logic [1:0]   luma_bs_staged;
  logic [8:0]   luma_beta_staged;
  logic [6:0]   luma_tc_staged;

  logic [639:0] luma_window;
  logic [639:0] luma_merged;
  logic         luma_window_clock;

  logic         luma_issue;
  logic         luma_issue_h;
  logic [2:0]   luma_index;
  logic         luma_segment;
  logic [79:0]  luma_line;
  logic [79:0]  luma_line0;
  logic [79:0]  luma_line3;
  logic         luma_out_valid;
  logic [79:0]  luma_out_line;
  logic [4:0]   luma_out_tag;
  logic         luma_parity;
  logic         luma_out_current;
  logic         luma_out_handed;

  localparam logic [1:0] RECORDS_EMPTY = 2'd0;
  localparam logic [1:0] RECORDS_SECOND = 2'd1;
  localparam logic [1:0] RECORDS_NEXT = 2'd2;

  // the slot pointers carry a wrap bit, so a pointer that has gone round a full queue is told from one that
  // waits at its head
  assign luma_slot_valid = luma_slot != slot_write;
  assign luma_queued = slots[luma_slot[1:0]];
  assign luma_queued_context = contexts[30*slot_context(luma_queued) +: 30];
  assign luma_entry_context = contexts[30*slot_context(luma_entry) +: 30];

  // the slot is copied into an entry register before its windows are searched, so the window load decodes
  // flops and not the queue, and the quarters of its four windows are worked out on the way in
  always_ff @(posedge clk) begin
    if (!luma_entry_valid) begin
      luma_entry <= luma_queued;
      for (int q = 0; q < 4; q++)
        luma_masks[q] <= quarters(1'b0, luma_column(luma_queued, 2'(q)), luma_row(luma_queued, 2'(q)),
                                  luma_queued_context);
    end
  end

  assign luma_presence = slot_presence(luma_entry);
  assign luma_remaining = luma_presence[3:0] & ~luma_claimed;
  assign luma_found = luma_entry_valid && luma_remaining != 4'd0;
  assign luma_choice[0] = luma_remaining[0];
  assign luma_choice[1] = luma_remaining[1] && !luma_remaining[0];
  assign luma_choice[2] = luma_remaining[2] && luma_remaining[1:0] == 2'd0;
  assign luma_choice[3] = luma_remaining[3] && luma_remaining[2:0] == 3'd0;
  assign luma_quadrant_next = {luma_choice[3] || luma_choice[2], luma_choice[3] || luma_choice[1]};
  assign luma_last_claim = (luma_remaining & ~luma_choice) == 4'd0;

  assign luma_column_next = luma_column(luma_entry, luma_quadrant_next);
  assign luma_row_next = luma_row(luma_entry, luma_quadrant_next);
  assign luma_passes_next = slot_passes(luma_entry);
  assign luma_side_ready = slot_type(luma_entry) != AREA
                           || side_blocks[3*slot_table(luma_entry) +: 3] > {1'b0, luma_quadrant_next};

  // the current window's second pass is fetched before the next window's first
  always_comb begin
    luma_record_fetch = 1'b0;
    luma_record_state_next = luma_record_state;
    if (luma_record_state == RECORDS_EMPTY) begin
      if (luma_second_needed) begin
        luma_record_fetch = 1'b1;
        luma_record_state_next = RECORDS_SECOND;
      end else if (luma_found && luma_side_ready && luma_passes_next != 2'b00) begin
        luma_record_fetch = 1'b1;
        luma_record_state_next = RECORDS_NEXT;
      end
    end
  end

  // the record select drives the wide record mux in the ingress unit, so it comes from a flop: it is worked out a
  // cycle ahead from the values the luma registers below are about to take.
  always_comb begin
    luma_select_entry = luma_entry_valid ? luma_entry : luma_queued;
    luma_select_presence = slot_presence(luma_select_entry);
    luma_select_table = luma_load ? slot_table(luma_entry) : luma_table;
    luma_select_quadrant = luma_load ? luma_quadrant_next : luma_quadrant;

    if (reset || !luma_entry_valid)
      luma_select_claimed = 4'd0;
    else if (luma_load)
      luma_select_claimed = luma_claimed | luma_choice;
    else
      luma_select_claimed = luma_claimed;

    // the state stays empty without a fetch only while no second pass is due
    if (reset)
      luma_select_second = 1'b0;
    else if (luma_load)
      luma_select_second = luma_passes_next == 2'b11;
    else if (luma_active && luma_passes == 2'b11 && luma_cycle == 5'd8)
      luma_select_second = luma_second_needed;
    else
      luma_select_second = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (luma_select_second)
      luma_record_select <= record_select(FROM_TABLE, luma_select_table, luma_select_quadrant, 1'b1, 3'd0);
    else
      luma_record_select <= luma_first_record(luma_select_entry,
                                              lowest_quadrant(luma_select_presence[3:0] & ~luma_select_claimed));
  end

  // a two-pass window may leave once its last line is read, and its last columns then land in the output register
  assign luma_done = luma_active && (luma_passes == 2'b00
                                     || (luma_passes != 2'b11 && luma_cycle >= 5'd11)
                                     || luma_cycle >= 5'd18);

  assign luma_load = luma_found && (luma_choice & staged[3:0]) != 4'd0 && luma_side_ready
                     && (luma_passes_next == 2'b00 || luma_bs_ready)
                     && (!luma_active || output_take_luma);

  // bS takes a whole cycle and is staged in flops before it is kept, so each record waits in a register of its
  // own: the next window's segment 0 as soon as it is fetched, and the current window's other segments two
  // cycles before they are kept
  assign luma_params_first = (luma_load && luma_passes_next != 2'b00)
                             || (luma_active && luma_passes == 2'b11 && luma_cycle == 5'd9);
  assign luma_params_second = (luma_active && luma_passes != 2'b00 && luma_cycle == 5'd2)
                              || (luma_active && luma_passes == 2'b11 && luma_cycle == 5'd10);
  assign luma_bs_next = luma_record_state == RECORDS_NEXT && !luma_bs_ready && !luma_bs_pending
                        && !(luma_active && (luma_cycle == 5'd0 || luma_cycle == 5'd7 || luma_cycle == 5'd8));

  always_ff @(posedge clk) begin
    if (reset) begin
      luma_slot <= 3'd0;
      luma_entry_valid <= 1'b0;
      luma_claimed <= 4'd0;
      luma_parity <= 1'b0;
      luma_bs_pending <= 1'b0;
      luma_bs_ready <= 1'b0;
      luma_active <= 1'b0;
      luma_cycle <= 5'd0;
      luma_record_state <= RECORDS_EMPTY;
      luma_second_needed <= 1'b0;
    end else begin
      // a slot without luma windows passes straight through
      if ((luma_load && luma_last_claim) || (luma_entry_valid && luma_remaining == 4'd0)) begin
        luma_entry_valid <= 1'b0;
        luma_slot <= luma_slot + 3'd1;
      end else if (!luma_entry_valid && luma_slot_valid) begin
        luma_entry_valid <= 1'b1;
      end

      if (!luma_entry_valid)
        luma_claimed <= 4'd0;
      else if (luma_load)
        luma_claimed <= luma_claimed | luma_choice;

      if (luma_load)
        luma_active <= 1'b1;
      else if (output_take_luma)
        luma_active <= 1'b0;

      if (output_take_luma)
        luma_parity <= ~luma_parity;

      luma_bs_pending <= luma_bs_next;
      if (luma_load)
        luma_bs_ready <= 1'b0;
      else if (luma_bs_pending)
        luma_bs_ready <= 1'b1;

      if (luma_load)
        luma_cycle <= 5'd0;
      else if (luma_active && luma_cycle != 5'd31)
        luma_cycle <= luma_cycle + 5'd1;

      if (luma_load) begin
        luma_record_state <= RECORDS_EMPTY;
        luma_second_needed <= luma_passes_next == 2'b11;
      end else if (luma_active && luma_passes == 2'b11 && luma_cycle == 5'd8) begin
        luma_record_state <= RECORDS_EMPTY;
      end else begin
        luma_record_state <= luma_record_state_next;
        if (luma_record_fetch && luma_record_state_next == RECORDS_SECOND)
          luma_second_needed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (luma_load) begin
      luma_passes <= luma_passes_next;
      luma_enables <= luma_segments(luma_column_next, luma_row_next, luma_entry_context);
      luma_quadrant <= luma_quadrant_next;
      luma_table <= slot_table(luma_entry);
    end
    if (luma_record_fetch)
      luma_records <= luma_record;
    luma_bs_staged <= bs_value;
    luma_beta_staged <= beta_value;
    luma_tc_staged <= tc_value;
    if (luma_params_first) begin
      luma_bs[0] <= luma_bs_staged;
      luma_beta[0] <= luma_beta_staged;
      luma_tc[0] <= luma_tc_staged;
    end
    if (luma_params_second) begin
      luma_bs[1] <= luma_bs_staged;
      luma_beta[1] <= luma_beta_staged;
      luma_tc[1] <= luma_tc_staged;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_bs_next || (luma_active && luma_passes == 2'b11 && luma_cycle == 5'd7))
      luma_bs_record <= luma_records[29:0];
    else if (luma_active && ((luma_passes != 2'b00 && luma_cycle == 5'd0) || (luma_passes == 2'b11 && luma_cycle == 5'd8)))
      luma_bs_record <= luma_records[59:30];
  end

  logic [6:0] luma_unused_cb;
  logic [6:0] luma_unused_cr;

  ilf_bs u_luma_bs (
    .segment          (luma_bs_record[7:0]),
    .qp_p             (luma_bs_record[13:8]),
    .qp_q             (luma_bs_record[20:15]),
    .intra_p          (luma_bs_record[14]),
    .intra_q          (luma_bs_record[21]),
    .beta_offset_div2 (luma_bs_record[25:22]),
    .tc_offset_div2   (luma_bs_record[29:26]),
    .cb_qp_offset     (5'd0),
    .cr_qp_offset     (5'd0),
    .bs               (bs_value),
    .beta             (beta_value),
    .tc               (tc_value),
    .tc_cb            (luma_unused_cb),
    .tc_cr            (luma_unused_cr)
  );

  // lines are read in cycles 0-7 and 11-18 and written back four cycles later; the second pass reads the
  // window merged with the write-back of its cycle
  logic [2:0] luma_step;

  always_comb begin
    luma_issue = 1'b0;
    luma_issue_h = 1'b0;
    luma_step = luma_cycle[2:0];
    if (luma_active && luma_passes != 2'b00 && luma_cycle < 5'd8) begin
      luma_issue = 1'b1;
      luma_issue_h = !luma_passes[0];
    end else if (luma_active && luma_passes == 2'b11 && luma_cycle >= 5'd11 && luma_cycle < 5'd19) begin
      luma_issue = 1'b1;
      luma_issue_h = 1'b1;
      luma_step = luma_cycle[2:0] - 3'd3;
    end
    luma_index = LINE_ORDER[3*luma_step +: 3];
  end

  assign luma_segment = luma_index[2];

  assign luma_out_current = luma_out_valid && luma_out_tag[4] == luma_parity;
  assign luma_out_handed = luma_out_valid && luma_out_tag[4] != luma_parity;

  always_comb begin
    luma_merged = luma_window;
    if (luma_out_current) begin
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          if (luma_out_tag[3] ? luma_out_tag[2:0] == 3'(c) : luma_out_tag[2:0] == 3'(r))
            luma_merged[10*(8*r+c) +: 10] = luma_out_line[10*(luma_out_tag[3] ? r : c) +: 10];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (luma_issue_h) begin
        luma_line[10*s +: 10] = luma_merged[10*(8*s+int'(luma_index)) +: 10];
        luma_line0[10*s +: 10] = luma_merged[10*(8*s+4*luma_segment) +: 10];
        luma_line3[10*s +: 10] = luma_merged[10*(8*s+4*luma_segment+3) +: 10];
      end else begin
        luma_line[10*s +: 10] = luma_merged[10*(8*int'(luma_index)+s) +: 10];
        luma_line0[10*s +: 10] = luma_merged[10*(8*4*luma_segment+s) +: 10];
        luma_line3[10*s +: 10] = luma_merged[10*(8*(4*luma_segment+3)+s) +: 10];
      end
    end
  end

  // the filter's first stage adds ahead of its registers, so its inputs come straight from flops
  logic        luma_in_valid;
  logic [79:0] luma_in_line;
  logic [79:0] luma_in_line0;
  logic [79:0] luma_in_line3;
  logic [1:0]  luma_in_bs;
  logic [8:0]  luma_in_beta;
  logic [6:0]  luma_in_tc;
  logic [4:0]  luma_in_tag;

  always_ff @(posedge clk) begin
    if (reset)
      luma_in_valid <= 1'b0;
    else
      luma_in_valid <= luma_issue;
  end

  always_ff @(posedge clk) begin
    luma_in_line <= luma_line;
    luma_in_line0 <= luma_line0;
    luma_in_line3 <= luma_line3;
    luma_in_bs <= luma_enables[{luma_issue_h, luma_segment}] ? luma_bs[luma_segment] : 2'd0;
    luma_in_beta <= luma_beta[luma_segment];
    luma_in_tc <= luma_tc[luma_segment];
    luma_in_tag <= {luma_parity, luma_issue_h, luma_index};
  end

  ilf_luma_filter #(
    .TAG_BITS (5)
  ) u_luma_filter (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (luma_in_valid),
    .in_line   (luma_in_line),
    .in_line0  (luma_in_line0),
    .in_line3  (luma_in_line3),
    .in_bs     (luma_in_bs),
    .in_beta   (luma_in_beta),
    .in_tc     (luma_in_tc),
    .in_tag    (luma_in_tag),
    .out_valid (luma_out_valid),
    .out_line  (luma_out_line),
    .out_tag   (luma_out_tag)
  );

  ilf_clock_gate u_luma_window_clock_gate (
    .clk       (clk),
    .enable    (luma_load | luma_out_current),
    .scan_en   (scan_en),
    .gated_clk (luma_window_clock)
  );

  logic [639:0] luma_loaded;

  always_comb begin
    luma_loaded = '0;
    for (int q = 0; q < 4; q++)
      luma_loaded |= {640{luma_choice[q]}} & masked(stage_luma[q], 1'b0, luma_masks[q]);
  end

  always_ff @(posedge luma_window_clock) begin
    if (luma_load)
      luma_window <= luma_loaded;
    else
      luma_window <= luma_merged;
  end

  // chroma pipe
  logic         chroma_slot_valid;
  logic         chroma_entry_valid;
  logic [18:0]  chroma_entry;
  logic [29:0]  chroma_entry_context;
  logic [5:0]   chroma_presence;
  logic [1:0]   chroma_claimed;
  logic [1:0]   chroma_remaining;
  logic         chroma_found;
  logic         chroma_last_claim;
  logic         chroma_component_next;
  logic         chroma_side_ready;
  logic         chroma_start;

  logic         chroma_active;
  logic         chroma_component;
  logic [4:0]   chroma_step;
  logic [1:0]   chroma_passes;
  logic [7:0]   chroma_enables;
  logic [2:0]   chroma_type;
  logic         chroma_table;
  logic [2:0]   chroma_a;
  logic [2:0]   chroma_b;
  logic [1:0]   chroma_done;
  logic         chroma_finish;

  logic [119:0] chroma_records;
  logic [6:0]   chroma_tc [2][4];
  logic         chroma_fetch;
  logic         chroma_fetch_second;
  logic         chroma_evaluate;
  logic         chroma_evaluate_pass;
  logic [1:0]   chroma_evaluate_index;
  logic [29:0]  chroma_bs_record;
  logic [1:0]   chroma_bs_value;
  logic [8:0]   chroma_beta_value;
  logic [6:0]   chroma_tc_luma;
  logic [6:0]   chroma_tc_cb;
  logic [6:0]   chroma_tc_cr;
  logic [4:0]   chroma_offset;

  logic         chroma_issue;
  logic         chroma_issue_h;
  logic [2:0]   chroma_index;
  logic [39:0]  chroma_line;
  logic [6:0]   chroma_line_tc;
  logic         chroma_first_h;

  assign chroma_slot_valid = chroma_slot != slot_write;
  assign chroma_entry_context = contexts[30*slot_context(chroma_entry) +: 30];

  always_ff @(posedge clk) begin
    if (!chroma_entry_valid)
      chroma_entry <= slots[chroma_slot[1:0]];
  end

  assign chroma_presence = slot_presence(chroma_entry);
  assign chroma_remaining = chroma_presence[5:4] & ~chroma_claimed;
  assign chroma_found = chroma_entry_valid && chroma_remaining != 2'd0;
  assign chroma_component_next = !chroma_remaining[0];
  assign chroma_last_claim = chroma_remaining != 2'b11;

  assign chroma_side_ready = slot_type(chroma_entry) != AREA || side_blocks[3*slot_table(chroma_entry) +: 3] >= 3'd3;
  assign chroma_start = !chroma_active && chroma_found && staged[4+chroma_component_next]
                        && !chroma_done[chroma_component_next] && chroma_side_ready;

  assign chroma_first_h = !chroma_passes[0];
  assign chroma_finish = chroma_active && (chroma_passes == 2'b00
                                           || (chroma_passes != 2'b11 && chroma_step == 5'd15)
                                           || chroma_step == 5'd23);

  always_ff @(posedge clk) begin
    if (reset) begin
      chroma_slot <= 3'd0;
      chroma_entry_valid <= 1'b0;
      chroma_claimed <= 2'd0;
      chroma_active <= 1'b0;
      chroma_step <= 5'd0;
      chroma_done <= 2'b00;
    end else begin
      if ((chroma_start && chroma_last_claim) || (chroma_entry_valid && chroma_remaining == 2'd0)) begin
        chroma_entry_valid <= 1'b0;
        chroma_slot <= chroma_slot + 3'd1;
      end else if (!chroma_entry_valid && chroma_slot_valid) begin
        chroma_entry_valid <= 1'b1;
      end

      if (!chroma_entry_valid)
        chroma_claimed <= 2'd0;
      else if (chroma_start)
        chroma_claimed <= chroma_claimed | {chroma_component_next, !chroma_component_next};

      if (chroma_start)
        chroma_active <= 1'b1;
      else if (chroma_finish)
        chroma_active <= 1'b0;

      if (chroma_start)
        chroma_step <= 5'd0;
      else if (chroma_active)
        chroma_step <= chroma_step + 5'd1;

      for (int c = 0; c < 2; c++) begin
        if (chroma_finish && chroma_component == 1'(c))
          chroma_done[c] <= 1'b1;
        else if (output_take_chroma && taken[4+c])
          chroma_done[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_start) begin
      chroma_component <= chroma_component_next;
      chroma_passes <= slot_passes(chroma_entry);
      chroma_enables <= chroma_segments({1'b0, slot_a(chroma_entry)}, {1'b0, slot_b(chroma_entry)}, chroma_entry_context);
      chroma_type <= slot_type(chroma_entry);
      chroma_table <= slot_table(chroma_entry);
      chroma_a <= slot_a(chroma_entry);
      chroma_b <= slot_b(chroma_entry);
      chroma_offset <= chroma_component_next ? chroma_entry_context[29:25] : chroma_entry_context[24:20];
    end
  end

  // step and passes of the next cycle, for the selects that are held in flops
  logic [4:0]   chroma_step_next;
  logic [1:0]   chroma_passes_next;

  assign chroma_step_next = chroma_start ? 5'd0 : chroma_active ? chroma_step + 5'd1 : chroma_step;
  assign chroma_passes_next = chroma_start ? slot_passes(chroma_entry) : chroma_passes;

  // record fetch in steps 0 and 1, and 5 and 6
  always_comb begin
    chroma_fetch = 1'b0;
    chroma_fetch_second = 1'b0;
    if (chroma_active && chroma_passes != 2'b00) begin
      if (chroma_step == 5'd0 || chroma_step == 5'd1) begin
        chroma_fetch = 1'b1;
        chroma_fetch_second = chroma_step[0];
      end else if (chroma_passes == 2'b11 && (chroma_step == 5'd5 || chroma_step == 5'd6)) begin
        chroma_fetch = 1'b1;
        chroma_fetch_second = chroma_step == 5'd6;
      end
    end
  end

  // a record is selected into a register in steps 1-4 (6-9), evaluated a step later and stored a step after that
  always_comb begin
    chroma_evaluate = 1'b0;
    chroma_evaluate_pass = chroma_first_h;
    chroma_evaluate_index = 2'(chroma_step - 5'd1);
    if (chroma_active && chroma_passes != 2'b00 && chroma_step >= 5'd1 && chroma_step <= 5'd4) begin
      chroma_evaluate = 1'b1;
    end else if (chroma_active && chroma_passes == 2'b11 && chroma_step >= 5'd6 && chroma_step <= 5'd9) begin
      chroma_evaluate = 1'b1;
      chroma_evaluate_pass = 1'b1;
      chroma_evaluate_index = 2'(chroma_step - 5'd6);
    end
  end

  logic       chroma_evaluated;
  logic       chroma_evaluated_pass;
  logic [1:0] chroma_evaluated_index;
  logic       chroma_stored;
  logic       chroma_stored_pass;
  logic [1:0] chroma_stored_index;
  logic [6:0] chroma_stored_tc;

  always_ff @(posedge clk) begin
    if (reset) begin
      chroma_evaluated <= 1'b0;
      chroma_stored <= 1'b0;
    end else begin
      chroma_evaluated <= chroma_evaluate;
      chroma_stored <= chroma_evaluated;
    end
  end

  always_ff @(posedge clk) begin
    chroma_evaluated_pass <= chroma_evaluate_pass;
    chroma_evaluated_index <= chroma_evaluate_index;
    chroma_bs_record <= chroma_records[30*chroma_evaluate_index +: 30];
    chroma_stored_pass <= chroma_evaluated_pass;
    chroma_stored_index <= chroma_evaluated_index;
    chroma_stored_tc <= chroma_tc_cb;
  end

  // pair A is the upper or left luma window of the area, pair B the lower or right one. the select is worked out
  // for the next step and held in flops, since the ingress mux behind it ends in chroma_records.
  logic [2:0] chroma_type_next;
  logic       chroma_table_next;
  logic [2:0] chroma_a_next;
  logic [2:0] chroma_b_next;
  logic       chroma_second_next;
  logic       chroma_pass_next;

  always_comb begin
    chroma_type_next = chroma_start ? slot_type(chroma_entry) : chroma_type;
    chroma_table_next = chroma_start ? slot_table(chroma_entry) : chroma_table;
    chroma_a_next = chroma_start ? slot_a(chroma_entry) : chroma_a;
    chroma_b_next = chroma_start ? slot_b(chroma_entry) : chroma_b;
    chroma_second_next = chroma_step_next == 5'd1 || chroma_step_next == 5'd6;
    chroma_pass_next = chroma_step_next >= 5'd5 || !chroma_passes_next[0];
  end

  always_ff @(posedge clk) begin
    case (chroma_type_next)
      BOTTOM_CHROMA: chroma_record_select <= record_select(FROM_ABOVE, 1'b0, 2'd0, 1'b0, {chroma_a_next[1:0], 1'b0});
      RIGHT_CHROMA:  chroma_record_select <= record_select(FROM_RIGHT, 1'b0, 2'd0, 1'b1, {chroma_b_next[1:0], 1'b0});
      default:       chroma_record_select <= record_select(FROM_TABLE, chroma_table_next,
                                                           chroma_second_next ? (chroma_pass_next ? 2'd1 : 2'd2) : 2'd0,
                                                           chroma_pass_next, 3'd0);
    endcase
  end


  ilf_bs u_chroma_bs (
    .segment          (chroma_bs_record[7:0]),
    .qp_p             (chroma_bs_record[13:8]),
    .qp_q             (chroma_bs_record[20:15]),
    .intra_p          (chroma_bs_record[14]),
    .intra_q          (chroma_bs_record[21]),
    .beta_offset_div2 (chroma_bs_record[25:22]),
    .tc_offset_div2   (chroma_bs_record[29:26]),
    .cb_qp_offset     (chroma_offset),
    .cr_qp_offset     (chroma_offset),
    .bs               (chroma_bs_value),
    .beta             (chroma_beta_value),
    .tc               (chroma_tc_luma),
    .tc_cb            (chroma_tc_cb),
    .tc_cr            (chroma_tc_cr)
  );

  always_ff @(posedge clk) begin
    if (chroma_fetch && !chroma_fetch_second)
      chroma_records[59:0] <= chroma_record;
    if (chroma_fetch && chroma_fetch_second)
      chroma_records[119:60] <= chroma_record;
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 4; k++)
        if (chroma_stored && chroma_stored_pass == 1'(p) && chroma_stored_index == 2'(k))
          chroma_tc[p][k] <= chroma_stored_tc;
  end

  always_comb begin
    chroma_issue = 1'b0;
    chroma_issue_h = chroma_first_h;
    chroma_index = 3'(chroma_step - 5'd5);
    if (chroma_active && chroma_passes != 2'b00 && chroma_step >= 5'd5 && chroma_step <= 5'd12) begin
      chroma_issue = 1'b1;
    end else if (chroma_active && chroma_passes == 2'b11 && chroma_step >= 5'd13 && chroma_step <= 5'd20) begin
      chroma_issue = 1'b1;
      chroma_issue_h = 1'b1;
      chroma_index = 3'(chroma_step - 5'd13);
    end
  end

  // the line select is decoded a cycle ahead into one-hot flops, one per component, pass and line, because its
  // fanout over both staging windows would otherwise follow the step counter's decode
  logic       chroma_component_after;
  logic       chroma_h_next;
  logic [2:0] chroma_index_next;
  logic       chroma_pick [2][2][8];

  always_comb begin
    chroma_component_after = chroma_start ? chroma_component_next : chroma_component;
    chroma_h_next = !chroma_passes_next[0];
    chroma_index_next = 3'(chroma_step_next - 5'd5);
    if (chroma_step_next >= 5'd13) begin
      chroma_h_next = 1'b1;
      chroma_index_next = 3'(chroma_step_next - 5'd13);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++)
      for (int h = 0; h < 2; h++)
        for (int i = 0; i < 8; i++)
          chroma_pick[c][h][i] <= chroma_component_after == 1'(c) && chroma_h_next == 1'(h) && chroma_index_next == 3'(i);
  end

  always_comb begin
    chroma_line = '0;
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 2; c++)
        for (int i = 0; i < 8; i++) begin
          chroma_line[10*s +: 10] |= {10{chroma_pick[c][1][i]}} & stage_chroma[c][10*(8*s+i) +: 10];
          chroma_line[10*s +: 10] |= {10{chroma_pick[c][0][i]}} & stage_chroma[c][10*(8*i+s) +: 10];
        end
  end

  assign chroma_line_tc = chroma_enables[{chroma_issue_h, chroma_index[2:1]}]
                          ? chroma_tc[chroma_issue_h][chroma_index[2:1]] : 7'd0;

  logic        chroma_in_valid;
  logic [39:0] chroma_in_line;
  logic [6:0]  chroma_in_tc;
  logic [4:0]  chroma_in_tag;

  always_ff @(posedge clk) begin
    if (reset)
      chroma_in_valid <= 1'b0;
    else
      chroma_in_valid <= chroma_issue;
  end

  always_ff @(posedge clk) begin
    chroma_in_line <= chroma_line;
    chroma_in_tc <= chroma_line_tc;
    chroma_in_tag <= {chroma_component, chroma_issue_h, chroma_index};
  end

  ilf_chroma_filter #(
    .TAG_BITS (5)
  ) u_chroma_filter (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (chroma_in_valid),
    .in_line   (chroma_in_line),
    .in_tc     (chroma_in_tc),
    .in_tag    (chroma_in_tag),
    .out_valid (chroma_out_valid),
    .out_line  (chroma_out_line),
    .out_tag   (chroma_out_tag)
  );

  // output register
  logic         output_entry_valid;
  logic [18:0]  output_entry;
  logic [29:0]  output_entry_context;
  logic [18:0]  output_queued;
  logic [29:0]  output_queued_context;
  logic [3:0]   output_chroma_mask;
  logic [5:0]   output_sent;
  logic [5:0]   output_remaining;
  logic [5:0]   output_choice;
  logic         output_expect_luma;
  logic [1:0]   output_quadrant;
  logic         output_expect_chroma;
  logic         output_component_next;
  logic         output_slot_final;
  logic         output_rows_leaving;
  logic [639:0] output_data;
  logic         output_win;
  logic [3:0]   output_rows;
  logic         output_last;
  logic         output_clock;
  logic [3:0]   output_column_next;
  logic [3:0]   output_row_next;

  assign output_queued = slots[output_slot[1:0]];
  assign output_queued_context = contexts[30*slot_context(output_queued) +: 30];
  assign output_entry_context = contexts[30*slot_context(output_entry) +: 30];

  // both chroma windows of a slot share one position, so one mask serves them
  always_ff @(posedge clk) begin
    if (!output_entry_valid) begin
      output_entry <= output_queued;
      output_chroma_mask <= quarters(1'b1, {1'b0, slot_a(output_queued)}, {1'b0, slot_b(output_queued)},
                                     output_queued_context);
    end
  end

  // windows leave in presence order, luma quadrants first
  assign output_remaining = slot_presence(output_entry) & ~output_sent;
  assign output_choice[0] = output_remaining[0];
  for (genvar w = 1; w < 6; w++) begin : g_output_choice
    assign output_choice[w] = output_remaining[w] && output_remaining[w-1:0] == '0;
  end

  assign output_expect_luma = output_entry_valid && output_choice[3:0] != 4'd0;
  assign output_quadrant = {output_choice[3] || output_choice[2], output_choice[3] || output_choice[1]};
  assign output_expect_chroma = output_entry_valid && output_choice[5:4] != 2'd0;
  assign output_component_next = output_choice[5];
  assign output_slot_final = (output_remaining & ~output_choice) == 6'd0;

  // the register is refilled in the cycle it empties only when the window has already gone to the sao window,
  // which keeps win_ready off the take. row_ready comes from a flop.
  assign output_rows_leaving = output_rows == 4'd0 || (output_rows == 4'd1 && row_ready);
  assign output_release = output_valid && !output_pending && (!output_win || win_ready) && output_rows_leaving;
  assign output_free = !output_valid || (!output_pending && !output_win && output_rows_leaving);
  assign output_take_luma = output_free && output_expect_luma && luma_done;
  assign output_take_chroma = output_free && output_expect_chroma && chroma_done[output_component_next];
  assign output_take = output_take_luma || output_take_chroma;

  assign output_pop = output_take && output_slot_final;
  assign slot_done = output_pop;
  assign slot_done_data = output_entry;

  assign taken[3:0] = luma_load ? luma_choice : 4'd0;
  assign taken[4] = output_take_chroma && !output_component_next;
  assign taken[5] = output_take_chroma && output_component_next;

  assign output_column_next = output_take_luma ? luma_column(output_entry, output_quadrant)
                                               : {1'b0, slot_a(output_entry)};
  assign output_row_next = output_take_luma ? luma_row(output_entry, output_quadrant)
                                            : {1'b0, slot_b(output_entry)};

  always_ff @(posedge clk) begin
    if (reset) begin
      output_slot <= 3'd0;
      output_entry_valid <= 1'b0;
      output_sent <= 6'd0;
      output_valid <= 1'b0;
      output_win <= 1'b0;
      output_rows <= 4'd0;
    end else begin
      if (output_pop) begin
        output_slot <= output_slot + 3'd1;
        output_entry_valid <= 1'b0;
      end else if (!output_entry_valid && slot_count != 3'd0) begin
        output_entry_valid <= 1'b1;
      end

      if (!output_entry_valid)
        output_sent <= 6'd0;
      else if (output_take)
        output_sent <= output_sent | output_choice;

      if (output_take) begin
        output_valid <= 1'b1;
        output_win <= slot_to_win(output_entry);
        output_rows <= slot_to_dbk(output_entry) ? 4'd8 : 4'd0;
      end else begin
        if (output_release)
          output_valid <= 1'b0;
        if (win_valid && win_ready)
          output_win <= 1'b0;
        if (row_valid && row_ready)
          output_rows <= output_rows - 4'd1;
      end
    end
  end

  // output columns, also written by the late columns of a window handed over early. a late column lands only
  // while the register still holds its window, never in a cycle that takes the next one, so the data selects
  // use that flop-driven write and the expected window in place of the take itself.
  logic [639:0] output_load_data;

  assign output_load_data = output_expect_luma ? luma_merged
                                                 : masked(stage_chroma[output_component_next], 1'b1, output_chroma_mask);

  for (genvar c = 0; c < 8; c++) begin : g_output_column
    logic       late;
    logic       column_clock;
    logic [9:0] value [8];

    assign late = luma_out_handed && luma_out_tag[3] && luma_out_tag[2:0] == 3'(c);

    ilf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (output_take || late),
      .scan_en   (scan_en),
      .gated_clk (column_clock)
    );

    always_ff @(posedge column_clock) begin
      for (int r = 0; r < 8; r++)
        value[r] <= late ? luma_out_line[10*r +: 10] : output_load_data[10*(8*r+c) +: 10];
    end

    for (genvar r = 0; r < 8; r++) begin : g_row
      assign output_data[10*(8*r+c) +: 10] = value[r];
    end
  end

  ilf_clock_gate u_output_clock_gate (
    .clk       (clk),
    .enable    (output_take),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_last <= slot_last(output_entry) && output_slot_final;
    win_component <= output_take_luma ? 2'd0 : {output_component_next, !output_component_next};
    win_column <= output_column_next;
    win_row <= output_row_next;
    win_ctu <= {12'd0, output_entry_context[19:1], 1'b1};
  end

  // whole once column 7 is written back
  always_ff @(posedge clk) begin
    if (reset)
      output_pending <= 1'b0;
    else if (output_take_luma && luma_passes == 2'b11 && luma_cycle < 5'd22)
      output_pending <= 1'b1;
    else if (luma_out_handed && luma_out_tag[3:0] == 4'b1111)
      output_pending <= 1'b0;
  end

  assign win_valid = output_valid && output_win && !output_pending;
  assign win_data = output_data;
  assign row_valid = output_valid && output_rows != 4'd0 && !output_pending;
  assign row_data = output_data[80*int'(3'(4'd8 - output_rows)) +: 80];
  assign row_last = output_last && output_rows == 4'd1;

endmodule
