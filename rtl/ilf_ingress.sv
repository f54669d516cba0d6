module ilf_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [79:0]  rec_data,
  input  logic         side_valid,
  output logic         side_ready,
  input  logic [63:0]  side_data,
  output logic         sequence_error,

  // staging writes to the deblocking unit
  output logic         beat_write,
  output logic [5:0]   beat_index,
  output logic [79:0]  beat_data,
  output logic         above_luma_write,
  output logic         above_luma_target,
  output logic [639:0] above_luma_data,
  output logic         above_chroma_write,
  output logic         above_chroma_target,
  output logic [319:0] above_chroma_data,
  output logic         column_write,
  output logic [1:0]   column_kind,
  output logic [3:0]   column_row,
  output logic [1:0]   column_components,
  output logic [39:0]  column_data,
  output logic [5:0]   staged,
  input  logic [5:0]   taken,

  // slot descriptors
  output logic         slot_push,
  output logic [18:0]  slot_data,
  input  logic         slot_space,
  input  logic         slot_done,
  input  logic [18:0]  slot_done_data,

  // side records and ctu contexts
  output logic [5:0]   side_blocks,
  input  logic [8:0]   luma_record_select,
  output logic [59:0]  luma_record,
  input  logic [8:0]   chroma_record_select,
  output logic [59:0]  chroma_record,
  output logic [59:0]  contexts
);

  localparam logic [2:0] AREA = 3'd0;
  localparam logic [2:0] RIGHT_VIRTUAL = 3'd1;
  localparam logic [2:0] BOTTOM_VIRTUAL = 3'd2;
  localparam logic [2:0] CORNER_VIRTUAL = 3'd3;
  localparam logic [2:0] BOTTOM_LUMA = 3'd4;
  localparam logic [2:0] BOTTOM_CHROMA = 3'd5;
  localparam logic [2:0] RIGHT_LUMA = 3'd6;
  localparam logic [2:0] RIGHT_CHROMA = 3'd7;

  // reconstructed beats, eight entries: a whole luma block, so the first block of a ctu can be taken while its
  // header, which may come with the block's last sample beat, is still on the way; rec_ready comes from a flop
  logic [79:0] rec_entry [8];
  logic [3:0]  rec_count;
  logic [2:0]  rec_read;
  logic [2:0]  rec_write;
  logic        rec_ready_flop;
  logic        rec_push;
  logic        rec_pop;
  logic [3:0]  rec_count_next;
  logic [79:0] head;

  assign rec_ready = rec_ready_flop & ~reset;
  assign rec_push = rec_valid & rec_ready;
  assign rec_count_next = rec_count + {3'd0, rec_push} - {3'd0, rec_pop};
  assign head = rec_entry[rec_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_count <= 4'd0;
      rec_read <= 3'd0;
      rec_write <= 3'd0;
      rec_ready_flop <= 1'b0;
    end else begin
      rec_count <= rec_count_next;
      if (rec_push)
        rec_write <= rec_write + 3'd1;
      if (rec_pop)
        rec_read <= rec_read + 3'd1;
      rec_ready_flop <= core_ready & (rec_count_next != 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (rec_push)
      rec_entry[rec_write] <= rec_data;
  end

  // side beats at half rate, enough for three beats a block
  logic        side_full;
  logic [63:0] side_beat;
  logic        side_ready_flop;
  logic        side_push;
  logic        side_pop;

  assign side_ready = side_ready_flop & ~reset;
  assign side_push = side_valid & side_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      side_full <= 1'b0;
      side_ready_flop <= 1'b0;
    end else begin
      side_full <= (side_full & ~side_pop) | side_push;
      side_ready_flop <= core_ready & ~((side_full & ~side_pop) | side_push);
    end
  end

  always_ff @(posedge clk) begin
    if (side_push)
      side_beat <= side_data;
  end

  // ctu contexts, header bits 44:26 with ctu_first forced and the chroma qp offsets
  logic [29:0] context_value [2];
  logic [1:0]  context_valid;
  logic [1:0]  tail_busy;

  assign contexts = {context_value[1], context_value[0]};

  // side information
  logic [1:0]  side_phase;
  logic [5:0]  side_block;
  logic        side_context;
  logic        side_table;
  logic [14:0] own;
  logic [29:0] side_table_record [2][16];
  logic [2:0]  block_count [2];
  logic [1:0]  table_busy;
  logic [29:0] above_record [8];
  logic [29:0] carry_record [2];
  logic [29:0] right_record [8];

  logic [1:0]  side_k;
  logic [1:0]  side_a;
  logic [1:0]  side_b;
  logic        side_first;
  logic        side_last_block;
  logic        side_wait;
  logic [29:0] vertical_top;
  logic [29:0] vertical_bottom;
  logic [29:0] horizontal_left;
  logic [29:0] horizontal_right;
  logic        allocate;

  assign side_k = side_block[1:0];
  assign side_a = side_block[3:2];
  assign side_b = side_block[5:4];
  assign side_first = side_block == 6'd0;
  assign side_last_block = side_block == {context_value[side_context][17:16], 4'b1111};

  // a ctu with a tail reads the above and right records after its areas, so the next ctu waits to overwrite them
  always_comb begin
    case (side_phase)
      2'd0:    side_wait = (side_first && context_valid[side_context]) || (side_k == 2'd0 && table_busy[side_table]);
      2'd1:    side_wait = side_block >= 6'd2 && tail_busy[~side_context];
      default: side_wait = 1'b0;
    endcase
  end

  assign side_pop = side_full && !side_wait;
  assign allocate = side_pop && side_phase == 2'd0 && side_k == 2'd0;

  assign vertical_top = {own[14:11], own[10:7], own[6], own[5:0], side_beat[38], side_beat[37:32], side_beat[7:0]};
  assign vertical_bottom = {own[14:11], own[10:7], own[6], own[5:0], side_beat[38], side_beat[37:32], side_beat[15:8]};
  assign horizontal_left = {own[14:11], own[10:7], own[6], own[5:0], side_beat[45], side_beat[44:39], side_beat[23:16]};
  assign horizontal_right = {own[14:11], own[10:7], own[6], own[5:0], side_beat[45], side_beat[44:39],
                             side_beat[31:24]};

  always_ff @(posedge clk) begin
    if (reset) begin
      side_phase <= 2'd0;
      side_block <= 6'd0;
      side_context <= 1'b0;
      side_table <= 1'b0;
      context_valid <= 2'b00;
      tail_busy <= 2'b00;
      table_busy <= 2'b00;
      block_count[0] <= 3'd0;
      block_count[1] <= 3'd0;
      sequence_error <= 1'b0;
    end else begin
      sequence_error <= side_pop && side_phase == 2'd0 && side_beat[25] != side_first;

      if (side_pop) begin
        side_phase <= side_phase == 2'd2 ? 2'd0 : side_phase + 2'd1;
        if (side_phase == 2'd2) begin
          side_block <= side_last_block ? 6'd0 : side_block + 6'd1;
          if (side_last_block)
            side_context <= ~side_context;
          if (side_k == 2'd3)
            side_table <= ~side_table;
        end
      end

      for (int c = 0; c < 2; c++) begin
        if (side_pop && side_phase == 2'd0 && side_first && side_context == 1'(c)) begin
          context_valid[c] <= 1'b1;
          tail_busy[c] <= side_beat[39] | side_beat[40];
        end else if (slot_done && slot_done_data[18] && slot_done_data[16] == 1'(c)) begin
          context_valid[c] <= 1'b0;
          tail_busy[c] <= 1'b0;
        end
      end

      for (int t = 0; t < 2; t++) begin
        if (allocate && side_table == 1'(t)) begin
          table_busy[t] <= 1'b1;
          block_count[t] <= 3'd0;
        end else begin
          if (slot_done && slot_done_data[2:0] == AREA && slot_done_data[15] == 1'(t)) begin
            table_busy[t] <= 1'b0;
            block_count[t] <= 3'd0;
          end else if (side_pop && side_phase == 2'd2 && side_table == 1'(t)) begin
            block_count[t] <= block_count[t] + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (side_pop && side_phase == 2'd0) begin
      own <= side_beat[14:0];
      if (side_first)
        context_value[side_context] <= {side_beat[24:15], side_beat[44:26], 1'b1};
    end
  end

  // record fields: segment 7:0, qp_p 13:8, intra_p 14, qp_q 20:15, intra_q 21, beta 25:22, tc 29:26
  // entry 4w+s of a table holds segment s (V0, V1, H0, H1) of the area's window w
  for (genvar t = 0; t < 2; t++) begin : g_table
    for (genvar e = 0; e < 16; e++) begin : g_entry
      logic        write;
      logic [29:0] data;
      logic        entry_clock;

      always_comb begin
        write = 1'b0;
        data = vertical_top;
        if (side_pop && side_table == 1'(t)) begin
          case (e)
            0: begin
              write = (allocate && side_b != 2'd0) || (side_phase == 2'd2 && side_k == 2'd0 && side_b == 2'd0);
              data = side_phase == 2'd2 ? side_beat[29:0] : above_record[{side_a, 1'b0}];
            end
            1: write = side_phase == 2'd1 && side_k == 2'd0;
            2: begin
              write = (allocate && side_a != 2'd0) || (side_phase == 2'd2 && side_k == 2'd0 && side_a == 2'd0);
              data = side_phase == 2'd2 ? side_beat[59:30] : carry_record[0];
            end
            3: begin
              write = side_phase == 2'd1 && side_k == 2'd0;
              data = horizontal_left;
            end
            4: begin
              write = (allocate && side_b != 2'd0) || (side_phase == 2'd2 && side_k == 2'd1 && side_b == 2'd0);
              data = side_phase == 2'd2 ? side_beat[29:0] : above_record[{side_a, 1'b1}];
            end
            5: write = side_phase == 2'd1 && side_k == 2'd1;
            6: begin
              write = side_phase == 2'd1 && side_k == 2'd0;
              data = horizontal_right;
            end
            7: begin
              write = side_phase == 2'd1 && side_k == 2'd1;
              data = horizontal_left;
            end
            8: begin
              write = side_phase == 2'd1 && side_k == 2'd0;
              data = vertical_bottom;
            end
            9: write = side_phase == 2'd1 && side_k == 2'd2;
            10: begin
              write = (allocate && side_a != 2'd0) || (side_phase == 2'd2 && side_k == 2'd2 && side_a == 2'd0);
              data = side_phase == 2'd2 ? side_beat[59:30] : carry_record[1];
            end
            11: begin
              write = side_phase == 2'd1 && side_k == 2'd2;
              data = horizontal_left;
            end
            12: begin
              write = side_phase == 2'd1 && side_k == 2'd1;
              data = vertical_bottom;
            end
            13: write = side_phase == 2'd1 && side_k == 2'd3;
            14: begin
              write = side_phase == 2'd1 && side_k == 2'd2;
              data = horizontal_right;
            end
            default: begin
              write = side_phase == 2'd1 && side_k == 2'd3;
              data = horizontal_left;
            end
          endcase
        end
      end

      ilf_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      logic [29:0] value;

      always_ff @(posedge entry_clock)
        value <= data;

      assign side_table_record[t][e] = value;
    end
  end

  // records carried to later areas
  for (genvar n = 0; n < 18; n++) begin : g_carried
    logic        write;
    logic [29:0] value;
    logic        record_clock;

    always_comb begin
      if (n < 8)
        write = side_k[1] && side_k[0] == 1'(n % 2) && side_a == 2'(n / 2);
      else if (n < 10)
        write = side_k[0] && side_k[1] == 1'(n % 2);
      else
        write = side_a == 2'd3 && side_k[0] && {side_b, side_k[1]} == 3'(n - 10);
      write = write && side_pop && side_phase == 2'd1;
    end

    ilf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (record_clock)
    );

    always_ff @(posedge record_clock)
      value <= n < 8 ? vertical_bottom : horizontal_right;

    if (n < 8) begin : g_above
      assign above_record[n] = value;
    end else if (n < 10) begin : g_carry
      assign carry_record[n-8] = value;
    end else begin : g_right
      assign right_record[n-10] = value;
    end
  end

  assign side_blocks = {block_count[1], block_count[0]};

  // record pairs
  function automatic logic [59:0] record_pair(input logic [8:0] select);
    case (select[1:0])
      2'd0:    return {side_table_record[select[2]][{select[4:3], select[5], 1'b1}],
                       side_table_record[select[2]][{select[4:3], select[5], 1'b0}]};
      2'd1:    return {30'd0, above_record[select[8:6]]};
      default: return {30'd0, right_record[select[8:6]]};
    endcase
  endfunction

  assign luma_record = record_pair(luma_record_select);
  assign chroma_record = record_pair(chroma_record_select);

  // slot fill
  logic        fill_active;
  logic [2:0]  fill_type;
  logic        fill_flush;
  logic [2:0]  fill_a;
  logic [2:0]  fill_b;
  logic        fill_component;
  logic        fill_context;
  logic        fill_table;
  logic [29:0] fill_header;
  logic [5:0]  fill_column;
  logic        fill_left_edge;
  logic        fill_top_edge;
  logic        fill_tile_right;
  logic        fill_bottom;
  logic [2:0]  fill_rows;
  logic [2:0]  fill_right_last;
  logic        fill_start;
  logic        fill_complete;

  assign fill_header = context_value[fill_context];
  assign fill_column = fill_header[6:1];
  assign fill_left_edge = fill_column == 6'd0;
  assign fill_top_edge = fill_header[13:7] == 7'd0;
  assign fill_tile_right = fill_header[14];
  assign fill_bottom = fill_header[15];
  assign fill_rows = {1'b0, fill_header[17:16]} + 3'd1;
  assign fill_right_last = fill_bottom ? fill_rows : fill_rows - 3'd1;

  logic area;
  logic right_virtual;
  logic bottom_virtual;
  logic corner_virtual;
  logic bottom_luma;
  logic bottom_chroma;
  logic right_luma;
  logic right_chroma;

  assign area = !fill_flush && fill_type == AREA;
  assign right_virtual = !fill_flush && fill_type == RIGHT_VIRTUAL;
  assign bottom_virtual = !fill_flush && fill_type == BOTTOM_VIRTUAL;
  assign corner_virtual = !fill_flush && fill_type == CORNER_VIRTUAL;
  assign bottom_luma = !fill_flush && fill_type == BOTTOM_LUMA;
  assign bottom_chroma = !fill_flush && fill_type == BOTTOM_CHROMA;
  assign right_luma = !fill_flush && fill_type == RIGHT_LUMA;
  assign right_chroma = !fill_flush && fill_type == RIGHT_CHROMA;

  logic [5:0] presence;

  always_comb begin
    presence = 6'b000000;
    if (area)
      presence = 6'b111111;
    if (right_virtual)
      presence = 6'b110101;
    if (bottom_virtual)
      presence = 6'b110011;
    if (corner_virtual)
      presence = 6'b110001;
    if (bottom_luma)
      presence = 6'b000011;
    if (right_luma)
      presence = fill_b < fill_rows ? 6'b000101 : 6'b000001;
    if (bottom_chroma || right_chroma)
      presence = fill_component ? 6'b100000 : 6'b010000;
  end

  // operations of the slot
  logic       above_available;
  logic       left_available;
  logic [2:0] luma_operations;
  logic [2:0] chroma_operations;
  logic [7:0] word;
  logic [3:0] runs;
  logic [6:0] run_base [4];
  logic [3:0] run_first [4];
  logic [3:0] run_last [4];

  assign above_available = fill_b != 3'd0 || !fill_top_edge;
  assign left_available = fill_a != 3'd0 || !fill_left_edge;

  always_comb begin
    luma_operations[0] = (area && above_available) || ((right_virtual || right_luma) && fill_b == 3'd0 && !fill_top_edge)
                         || bottom_virtual || bottom_luma;
    luma_operations[1] = (area && above_available) || bottom_virtual || bottom_luma;
    luma_operations[2] = area || fill_flush;
    chroma_operations[0] = (area && above_available) || (right_virtual && fill_b == 3'd0 && !fill_top_edge)
                           || bottom_virtual || (bottom_chroma && !fill_component)
                           || (right_chroma && !fill_component && fill_b == 3'd0 && !fill_top_edge);
    chroma_operations[1] = (area && above_available) || (right_virtual && fill_b == 3'd0 && !fill_top_edge)
                           || bottom_virtual || (bottom_chroma && fill_component)
                           || (right_chroma && fill_component && fill_b == 3'd0 && !fill_top_edge);
    chroma_operations[2] = area || fill_flush;
  end

  // a slot reads and writes one row-buffer word, so its address is a register set at the start
  always_ff @(posedge clk) begin
    if (fill_start)
      word <= {fill_column, 2'b00} + ((right_virtual || right_luma || right_chroma || fill_flush) ? 8'd4
                                                                                             : {5'd0, fill_a});
  end

  // left-column runs
  always_comb begin
    runs[0] = (right_virtual || right_luma || corner_virtual) && fill_b != 3'd0;
    runs[1] = (area && left_available) || ((right_virtual || right_luma) && fill_b < fill_rows) || fill_flush;
    runs[2] = (right_virtual || right_chroma || corner_virtual) && fill_b != 3'd0;
    runs[3] = (area && left_available) || ((right_virtual || right_chroma) && fill_b < fill_rows) || fill_flush;
    run_base[0] = {fill_b[2:0], 4'd0} - 7'd4;
    run_base[1] = {fill_b[2:0], 4'd0};
    run_base[2] = 7'd62 + {1'b0, fill_b[2:0], 3'd0};
    run_base[3] = 7'd64 + {1'b0, fill_b[2:0], 3'd0};
    run_first[0] = 4'd0;
    run_first[1] = fill_flush ? 4'd12 : 4'd0;
    run_first[2] = 4'd0;
    run_first[3] = fill_flush ? 4'd6 : 4'd0;
    run_last[0] = 4'd3;
    run_last[1] = area || fill_flush ? 4'd15 : 4'd11;
    run_last[2] = 4'd1;
    run_last[3] = area || fill_flush ? 4'd7 : 4'd5;
  end

  function automatic logic [2:0] next_run(input logic [3:0] enabled, input logic [2:0] from);
    next_run = 3'd4;
    for (int r = 3; r >= 0; r--) begin
      if (enabled[r] && 3'(r) >= from)
        next_run = 3'(r);
    end
  endfunction

  // progress
  logic [5:0] held;
  logic [5:0] delivered;
  logic [5:0] beat_count;
  logic [1:0] luma_position;
  logic       luma_pending;
  logic       luma_pending_target;
  logic [1:0] chroma_position;
  logic       chroma_pending;
  logic       chroma_pending_target;
  logic [2:0] run;
  logic [3:0] run_row;
  logic       run_pending;
  logic [2:0] run_pending_run;
  logic [3:0] run_pending_row;
  logic [2:0] done_run;
  logic [3:0] done_row;

  assign staged = held;

  function automatic logic [1:0] next_operation(input logic [2:0] enabled, input logic [1:0] from);
    next_operation = 2'd3;
    for (int op = 2; op >= 0; op--) begin
      if (enabled[op] && 2'(op) >= from)
        next_operation = 2'(op);
    end
  endfunction

  assign done_run = run_pending ? run_pending_run : run;
  assign done_row = run_pending ? run_pending_row : run_row;

  function automatic logic passed(input logic [2:0] at_run, input logic [3:0] at_row, input logic [2:0] r,
                                  input logic [3:0] k);
    return at_run > r || (at_run == r && at_row > k);
  endfunction

  logic luma_operation_done [2];
  logic chroma_operation_done [2];

  always_comb begin
    for (int op = 0; op < 2; op++) begin
      luma_operation_done[op] = !luma_operations[op]
                                || (luma_position > 2'(op) && !(luma_pending && luma_pending_target == 1'(op)));
      chroma_operation_done[op] = !chroma_operations[op]
                                  || (chroma_position > 2'(op) && !(chroma_pending && chroma_pending_target == 1'(op)));
    end
  end

  // beats of an area
  logic       beat_ready;
  logic [5:0] beat;
  logic       chroma_free;

  assign beat = beat_count;
  assign chroma_free = (!presence[4] || !held[4]) && (!presence[5] || !held[5]);

  always_comb begin
    case (beat[5:2])
      4'd0:    beat_ready = !held[0] && !held[1];
      4'd1:    beat_ready = !held[2] && !held[3];
      4'd2:    beat_ready = !held[1] && passed(done_run, done_row, 3'd1, 4'(beat - 6'd8));
      4'd3:    beat_ready = !held[3] && passed(done_run, done_row, 3'd1, 4'(beat - 6'd8));
      4'd4:    beat_ready = !held[2] && !held[3];
      4'd5:    beat_ready = 1'b1;
      4'd6:    beat_ready = !held[3] && passed(done_run, done_row, 3'd1, 4'(beat - 6'd16));
      4'd7:    beat_ready = passed(done_run, done_row, 3'd1, 4'(beat - 6'd16));
      4'd8:    beat_ready = !held[4] && passed(done_run, done_row, 3'd3, 4'(beat - 6'd32));
      4'd9:    beat_ready = (beat[1] || !held[4]) && passed(done_run, done_row, 3'd3, 4'(beat - 6'd32));
      4'd10:   beat_ready = !held[5] && passed(done_run, done_row, 3'd3, 4'(beat - 6'd40));
      default: beat_ready = (beat[1] || !held[5]) && passed(done_run, done_row, 3'd3, 4'(beat - 6'd40));
    endcase
  end

  assign rec_pop = fill_active && area && rec_count != 4'd0 && beat_count != 6'd48 && beat_ready;

  // memory operations this cycle
  logic [1:0] luma_operation;
  logic [1:0] chroma_operation;
  logic       luma_issue;
  logic       chroma_issue;
  logic [2:0] run_now;
  logic       run_issue;
  logic [6:0] run_address;

  assign luma_operation = next_operation(luma_operations, luma_position);
  assign chroma_operation = next_operation(chroma_operations, chroma_position);

  always_comb begin
    luma_issue = 1'b0;
    if (fill_active) begin
      case (luma_operation)
        2'd0:    luma_issue = !held[0];
        2'd1:    luma_issue = !held[1];
        2'd2:    luma_issue = (fill_flush || beat_count == 6'd48) && passed(done_run, done_row, 3'd1, 4'd15);
        default: luma_issue = 1'b0;
      endcase
    end
    chroma_issue = 1'b0;
    if (fill_active) begin
      case (chroma_operation)
        2'd0:    chroma_issue = !held[4];
        2'd1:    chroma_issue = !held[5];
        2'd2:    chroma_issue = (fill_flush || beat_count == 6'd48) && passed(done_run, done_row, 3'd3, 4'd7);
        default: chroma_issue = 1'b0;
      endcase
    end
  end

  assign run_now = run;
  assign run_address = run_base[run_now[1:0]] + {3'd0, run_row};

  always_comb begin
    run_issue = 1'b0;
    if (fill_active && run_now != 3'd4) begin
      case (run_now[1:0])
        2'd0:    run_issue = !held[0];
        2'd1:    run_issue = run_row < 4'd4 ? !held[0] : run_row < 4'd12 ? !held[2] : 1'b1;
        2'd2:    run_issue = chroma_free;
        default: run_issue = run_row < 4'd6 ? chroma_free : 1'b1;
      endcase
    end
  end

  // staging registers complete
  logic [5:0] complete;

  always_comb begin
    complete[0] = luma_operation_done[0] && passed(done_run, done_row, 3'd0, 4'd3)
                  && passed(done_run, done_row, 3'd1, 4'd3) && (!area || beat_count >= 6'd4);
    complete[1] = luma_operation_done[1] && (!area || beat_count >= 6'd12);
    complete[2] = passed(done_run, done_row, 3'd1, 4'd11) && (!area || beat_count >= 6'd20);
    complete[3] = !area || beat_count >= 6'd28;
    complete[4] = chroma_operation_done[0] && passed(done_run, done_row, 3'd2, 4'd1)
                  && passed(done_run, done_row, 3'd3, 4'd5) && (!area || beat_count >= 6'd38);
    complete[5] = chroma_operation_done[1] && passed(done_run, done_row, 3'd2, 4'd1)
                  && passed(done_run, done_row, 3'd3, 4'd5) && (!area || beat_count >= 6'd46);
    complete = complete & presence & ~delivered & ~held & {6{fill_active}};
  end

  assign fill_complete = fill_active && luma_operation == 2'd3 && !luma_pending && chroma_operation == 2'd3
                         && !chroma_pending && run == 3'd4 && !run_pending && (!area || beat_count == 6'd48)
                         && (delivered | complete) == presence;

  assign fill_start = !fill_active && context_valid[fill_context] && (fill_flush || slot_space);

  always_comb begin
    slot_data = '0;
    slot_data[2:0] = fill_type;
    slot_data[5:3] = fill_a;
    slot_data[8:6] = fill_b;
    slot_data[14:9] = presence;
    slot_data[15] = fill_table;
    slot_data[16] = fill_context;
    slot_data[17] = (area && fill_a == 3'd3 && fill_b == fill_rows - 3'd1 && !fill_bottom && !fill_tile_right)
                    || (bottom_chroma && fill_component && fill_a == 3'd3 && !fill_tile_right)
                    || (right_chroma && fill_component && fill_b == fill_right_last);
    slot_data[18] = (corner_virtual && !fill_bottom && !fill_tile_right)
                    || (bottom_chroma && fill_component && fill_a == 3'd3 && !fill_tile_right)
                    || (right_chroma && fill_component && fill_b == fill_right_last);
  end

  assign slot_push = fill_start && !fill_flush;

  // next slot
  logic [2:0] next_type;
  logic       next_flush;
  logic [2:0] next_a;
  logic [2:0] next_b;
  logic       next_component;
  logic       next_ctu;

  always_comb begin
    next_type = AREA;
    next_flush = 1'b0;
    next_a = 3'd0;
    next_b = 3'd0;
    next_component = 1'b0;
    next_ctu = 1'b0;
    if (fill_flush) begin
      next_ctu = 1'b1;
    end else begin
      case (fill_type)
        AREA: begin
          if (fill_a == 3'd3) begin
            next_type = RIGHT_VIRTUAL;
            next_a = 3'd4;
            next_b = fill_b;
          end else if (fill_b == fill_rows - 3'd1) begin
            next_type = BOTTOM_VIRTUAL;
            next_a = fill_a;
            next_b = fill_rows;
          end else begin
            next_a = fill_a + 3'd1;
            next_b = fill_b;
          end
        end
        RIGHT_VIRTUAL: begin
          if (fill_b == fill_rows - 3'd1) begin
            next_type = BOTTOM_VIRTUAL;
            next_a = 3'd3;
            next_b = fill_rows;
          end else begin
            next_b = fill_b + 3'd1;
          end
        end
        BOTTOM_VIRTUAL: begin
          if (fill_a == 3'd3) begin
            next_type = CORNER_VIRTUAL;
            next_a = 3'd4;
            next_b = fill_rows;
          end else begin
            next_a = fill_a + 3'd1;
            next_b = fill_rows - 3'd1;
          end
        end
        CORNER_VIRTUAL, BOTTOM_CHROMA: begin
          if (fill_type == BOTTOM_CHROMA && (fill_a != 3'd3 || !fill_component)) begin
            next_type = BOTTOM_CHROMA;
            next_a = fill_a == 3'd3 ? 3'd0 : fill_a + 3'd1;
            next_b = fill_rows;
            next_component = fill_component || fill_a == 3'd3;
          end else if (fill_type == CORNER_VIRTUAL && fill_bottom) begin
            next_type = BOTTOM_LUMA;
            next_b = fill_rows;
          end else if (fill_tile_right) begin
            next_type = RIGHT_LUMA;
            next_a = 3'd4;
          end else begin
            next_ctu = 1'b1;
          end
        end
        BOTTOM_LUMA: begin
          next_type = fill_a == 3'd3 ? BOTTOM_CHROMA : BOTTOM_LUMA;
          next_a = fill_a == 3'd3 ? 3'd0 : fill_a + 3'd1;
          next_b = fill_rows;
        end
        RIGHT_LUMA: begin
          next_type = fill_b == fill_right_last ? RIGHT_CHROMA : RIGHT_LUMA;
          next_a = 3'd4;
          next_b = fill_b == fill_right_last ? 3'd0 : fill_b + 3'd1;
        end
        default: begin
          next_type = RIGHT_CHROMA;
          next_a = 3'd4;
          next_b = fill_b == fill_right_last ? 3'd0 : fill_b + 3'd1;
          next_component = fill_component || fill_b == fill_right_last;
          if (fill_component && fill_b == fill_right_last) begin
            next_flush = 1'b1;
            next_b = fill_rows - 3'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_active <= 1'b0;
      fill_type <= AREA;
      fill_flush <= 1'b0;
      fill_a <= 3'd0;
      fill_b <= 3'd0;
      fill_component <= 1'b0;
      fill_context <= 1'b0;
      fill_table <= 1'b0;
    end else if (fill_start) begin
      fill_active <= 1'b1;
    end else if (fill_complete) begin
      fill_active <= 1'b0;
      fill_type <= next_type;
      fill_flush <= next_flush;
      fill_a <= next_a;
      fill_b <= next_b;
      fill_component <= next_component;
      if (next_ctu)
        fill_context <= ~fill_context;
      if (area)
        fill_table <= ~fill_table;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 6'd0;
      delivered <= 6'd0;
      beat_count <= 6'd0;
      luma_position <= 2'd0;
      luma_pending <= 1'b0;
      chroma_position <= 2'd0;
      chroma_pending <= 1'b0;
      run <= 3'd4;
      run_row <= 4'd0;
      run_pending <= 1'b0;
    end else begin
      held <= (held | complete) & ~taken;
      luma_pending <= luma_issue && luma_operation != 2'd2;
      chroma_pending <= chroma_issue && chroma_operation != 2'd2;
      run_pending <= run_issue;
      if (fill_start) begin
        delivered <= 6'd0;
        beat_count <= 6'd0;
        luma_position <= 2'd0;
        chroma_position <= 2'd0;
        run <= next_run(runs, 3'd0);
        run_row <= run_first[2'(next_run(runs, 3'd0))];
      end else begin
        delivered <= delivered | complete;
        if (rec_pop)
          beat_count <= beat_count + 6'd1;
        if (luma_issue)
          luma_position <= luma_operation + 2'd1;
        if (chroma_issue)
          chroma_position <= chroma_operation + 2'd1;
        if (run_issue) begin
          if (run_row == run_last[run_now[1:0]]) begin
            run <= next_run(runs, run_now + 3'd1);
            run_row <= run_first[2'(next_run(runs, run_now + 3'd1))];
          end else begin
            run_row <= run_row + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    luma_pending_target <= luma_operation[0];
    chroma_pending_target <= chroma_operation[0];
    run_pending_run <= run_now;
    run_pending_row <= run_row;
  end

  // row buffers and the left-column buffer
  logic [639:0] luma_read_data;
  logic [319:0] chroma_read_data;
  logic [639:0] line_luma;
  logic [319:0] line_chroma;
  logic [63:0]  column_read_data;
  logic         column_write_enable;
  logic [6:0]   column_write_address;
  logic [63:0]  column_write_data;
  logic [63:0]  column_write_mask;

  for (genvar m = 0; m < 5; m++) begin : g_rows_luma
    ilf_sram_1rw #(
      .WORDS (256),
      .BITS  (128)
    ) u_macro (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (luma_issue),
      .write      (luma_operation == 2'd2),
      .address    (word),
      .write_data (line_luma[128*m +: 128]),
      .read_data  (luma_read_data[128*m +: 128])
    );
  end

  for (genvar m = 0; m < 3; m++) begin : g_rows_chroma
    localparam int BITS = m == 2 ? 64 : 128;

    ilf_sram_1rw #(
      .WORDS (256),
      .BITS  (BITS)
    ) u_macro (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (chroma_issue),
      .write      (chroma_operation == 2'd2),
      .address    (word),
      .write_data (line_chroma[128*m +: BITS]),
      .read_data  (chroma_read_data[128*m +: BITS])
    );
  end

  ilf_regfile_1r1w u_left_cols (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (run_issue),
    .read_address  (run_address),
    .read_data     (column_read_data),
    .write_enable  (column_write_enable),
    .write_address (column_write_address),
    .write_data    (column_write_data),
    .write_mask    (column_write_mask)
  );

  // right columns of the area
  always_comb begin
    column_write_enable = rec_pop && (beat[5:3] == 3'd1 || beat[5:3] == 3'd3 || beat[5]);
    if (beat[5]) begin
      column_write_address = {1'b1, 1'b0, fill_b[1:0], beat[2:0]};
      column_write_data = {24'd0, head[79:60], head[79:60]};
    end else begin
      column_write_address = {1'b0, fill_b[1:0], beat[4], beat[2:0]};
      column_write_data = {24'd0, head[79:40]};
    end
    column_write_mask = 64'h0;
    if (!beat[5])
      column_write_mask[39:0] = {40{1'b1}};
    else if (!beat[3])
      column_write_mask[19:0] = {20{1'b1}};
    else
      column_write_mask[39:20] = {20{1'b1}};
  end

  // line-store word
  for (genvar r = 0; r < 4; r++) begin : g_line_luma
    logic left_clock;
    logic middle_clock;
    logic right_clock;

    ilf_clock_gate u_left_clock_gate (
      .clk       (clk),
      .enable    (run_pending && run_pending_run == 3'd1 && run_pending_row == 4'(12 + r)),
      .scan_en   (scan_en),
      .gated_clk (left_clock)
    );

    ilf_clock_gate u_middle_clock_gate (
      .clk       (clk),
      .enable    (rec_pop && beat == 6'(20 + r)),
      .scan_en   (scan_en),
      .gated_clk (middle_clock)
    );

    ilf_clock_gate u_right_clock_gate (
      .clk       (clk),
      .enable    (rec_pop && beat == 6'(28 + r)),
      .scan_en   (scan_en),
      .gated_clk (right_clock)
    );

    logic [39:0] left;
    logic [79:0] middle;
    logic [39:0] right;

    always_ff @(posedge left_clock)
      left <= column_read_data[39:0];

    always_ff @(posedge middle_clock)
      middle <= head;

    always_ff @(posedge right_clock)
      right <= head[39:0];

    assign line_luma[160*r +: 160] = {right, middle, left};
  end

  for (genvar r = 0; r < 2; r++) begin : g_line_chroma
    logic left_clock;
    logic blue_clock;
    logic red_clock;

    ilf_clock_gate u_left_clock_gate (
      .clk       (clk),
      .enable    (run_pending && run_pending_run == 3'd3 && run_pending_row == 4'(6 + r)),
      .scan_en   (scan_en),
      .gated_clk (left_clock)
    );

    ilf_clock_gate u_blue_clock_gate (
      .clk       (clk),
      .enable    (rec_pop && beat == 6'(38 + r)),
      .scan_en   (scan_en),
      .gated_clk (blue_clock)
    );

    ilf_clock_gate u_red_clock_gate (
      .clk       (clk),
      .enable    (rec_pop && beat == 6'(46 + r)),
      .scan_en   (scan_en),
      .gated_clk (red_clock)
    );

    logic [39:0] left;
    logic [59:0] blue;
    logic [59:0] red;

    always_ff @(posedge left_clock)
      left <= column_read_data[39:0];

    always_ff @(posedge blue_clock)
      blue <= head[59:0];

    always_ff @(posedge red_clock)
      red <= head[59:0];

    assign line_chroma[80*r +: 80] = {blue, left[19:0]};
    assign line_chroma[160+80*r +: 80] = {red, left[39:20]};
  end

  // staging writes
  assign beat_write = rec_pop;
  assign beat_index = beat;
  assign beat_data = head;
  assign above_luma_write = luma_pending;
  assign above_luma_target = luma_pending_target;
  assign above_luma_data = luma_read_data;
  assign above_chroma_write = chroma_pending;
  assign above_chroma_target = chroma_pending_target;
  assign above_chroma_data = chroma_read_data;
  assign column_write = run_pending && !(run_pending_run == 3'd1 && run_pending_row >= 4'd12)
                        && !(run_pending_run == 3'd3 && run_pending_row >= 4'd6);
  assign column_kind = run_pending_run[1:0];
  assign column_row = run_pending_row;
  assign column_components = presence[5:4];
  assign column_data = column_read_data[39:0];

endmodule
