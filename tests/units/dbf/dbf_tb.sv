module dbf_tb;

  localparam int MAX_REC = 65536;
  localparam int MAX_SIDE = 16384;
  localparam int MAX_DBK = 65536;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_en = 1'b0;
  logic         core_ready = 1'b0;

  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [79:0]  rec_data = '0;
  logic         side_valid = 1'b0;
  logic         side_ready;
  logic [63:0]  side_data = '0;
  logic         sequence_error;

  logic         dbk_valid;
  logic [79:0]  dbk_data;
  logic         dbk_last;
  logic         dbk_ready = 1'b0;

  logic         win_valid;
  logic         win_ready = 1'b0;
  logic [1:0]   win_component;
  logic [3:0]   win_column;
  logic [3:0]   win_row;
  logic [639:0] win_data;
  logic [31:0]  win_ctu;

  // ingress to deblocking
  logic         beat_write;
  logic [5:0]   beat_index;
  logic [79:0]  beat_data;
  logic         above_luma_write;
  logic         above_luma_target;
  logic [639:0] above_luma_data;
  logic         above_chroma_write;
  logic         above_chroma_target;
  logic [319:0] above_chroma_data;
  logic         column_write;
  logic [1:0]   column_kind;
  logic [3:0]   column_row;
  logic [1:0]   column_components;
  logic [39:0]  column_data;
  logic [5:0]   staged;
  logic [5:0]   taken;
  logic         slot_push;
  logic [18:0]  slot_data;
  logic         slot_space;
  logic         slot_done;
  logic [18:0]  slot_done_data;
  logic [5:0]   side_blocks;
  logic [8:0]   luma_record_select;
  logic [59:0]  luma_record;
  logic [8:0]   chroma_record_select;
  logic [59:0]  chroma_record;
  logic [59:0]  contexts;
  logic         row_valid;
  logic         row_ready;
  logic [79:0]  row_data;
  logic         row_last;

  ilf_ingress u_ingress (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .side_valid          (side_valid),
    .side_ready          (side_ready),
    .side_data           (side_data),
    .sequence_error      (sequence_error),
    .beat_write          (beat_write),
    .beat_index          (beat_index),
    .beat_data           (beat_data),
    .above_luma_write    (above_luma_write),
    .above_luma_target   (above_luma_target),
    .above_luma_data     (above_luma_data),
    .above_chroma_write  (above_chroma_write),
    .above_chroma_target (above_chroma_target),
    .above_chroma_data   (above_chroma_data),
    .column_write        (column_write),
    .column_kind         (column_kind),
    .column_row          (column_row),
    .column_components   (column_components),
    .column_data         (column_data),
    .staged              (staged),
    .taken               (taken),
    .slot_push           (slot_push),
    .slot_data           (slot_data),
    .slot_space          (slot_space),
    .slot_done           (slot_done),
    .slot_done_data      (slot_done_data),
    .side_blocks         (side_blocks),
    .luma_record_select  (luma_record_select),
    .luma_record         (luma_record),
    .chroma_record_select(chroma_record_select),
    .chroma_record       (chroma_record),
    .contexts            (contexts)
  );

  ilf_dbf u_dbf (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .beat_write          (beat_write),
    .beat_index          (beat_index),
    .beat_data           (beat_data),
    .above_luma_write    (above_luma_write),
    .above_luma_target   (above_luma_target),
    .above_luma_data     (above_luma_data),
    .above_chroma_write  (above_chroma_write),
    .above_chroma_target (above_chroma_target),
    .above_chroma_data   (above_chroma_data),
    .column_write        (column_write),
    .column_kind         (column_kind),
    .column_row          (column_row),
    .column_components   (column_components),
    .column_data         (column_data),
    .staged              (staged),
    .taken               (taken),
    .slot_push           (slot_push),
    .slot_data           (slot_data),
    .slot_space          (slot_space),
    .slot_done           (slot_done),
    .slot_done_data      (slot_done_data),
    .side_blocks         (side_blocks),
    .luma_record_select  (luma_record_select),
    .luma_record         (luma_record),
    .chroma_record_select(chroma_record_select),
    .chroma_record       (chroma_record),
    .contexts            (contexts),
    .win_valid           (win_valid),
    .win_ready           (win_ready),
    .win_component       (win_component),
    .win_column          (win_column),
    .win_row             (win_row),
    .win_data            (win_data),
    .win_ctu             (win_ctu),
    .row_valid           (row_valid),
    .row_ready           (row_ready),
    .row_data            (row_data),
    .row_last            (row_last)
  );

  ilf_dbk_out u_dbk_out (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .row_valid (row_valid),
    .row_ready (row_ready),
    .row_data  (row_data),
    .row_last  (row_last),
    .dbk_valid (dbk_valid),
    .dbk_data  (dbk_data),
    .dbk_last  (dbk_last),
    .dbk_ready (dbk_ready)
  );

  always #5 clk = ~clk;

  // case files
  logic [31:0] meta [64];
  logic [79:0] rec [MAX_REC];
  logic [63:0] side [MAX_SIDE];
  logic [83:0] dbk [MAX_DBK];
  int          rec_count;
  int          side_count;
  int          dbk_count;
  int          ctu_count;

  // run settings
  string       folder;
  string       window_file = "";
  int          dump = 0;
  int unsigned seed = 1;
  int          rec_gap = 0;
  int          side_gap = 0;
  int          dbk_gap = 0;
  int          win_gap = 0;
  int          reset_after = -1;
  int          side_lead = 0;
  bit          intervals = 1'b0;
  int          pictures = 1;
  int          edge_hold = 0;
  int          edge_ports = 3;
  int          edge_at = 0;
  bit          flush_probe = 1'b0;

  // progress
  longint      cycle = 0;
  int          rec_index = 0;
  int          side_index = 0;
  int          dbk_index = 0;
  int          windows = 0;
  int          ctus_done = 0;
  int          errors = 0;
  longint      last_progress = 0;
  longint      ctu_end [64];
  bit          rec_taken = 1'b0;
  bit          side_taken = 1'b0;
  int          flushes = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic restart();
    rec_index = 0;
    side_index = 0;
    dbk_index = 0;
    ctus_done = 0;
    windows = 0;
    rec_taken = 1'b0;
    side_taken = 1'b0;
    flushes = 0;
    if (window_file != "") begin
      if (dump != 0)
        $fclose(dump);
      dump = $fopen(window_file, "w");
    end
  endtask

  // the side stream runs at most side_lead blocks ahead, and the last sample beat of a block waits for its side beats
  function automatic int sample_block(int index);
    return index / 48 * 4 + (index % 48 < 32 ? (index % 48) / 8 : 3);
  endfunction

  // indices run over all pictures of the run, so blocks are counted from the first picture
  function automatic int picture_block(int index);
    return index / rec_count * (side_count / 3) + sample_block(index % rec_count);
  endfunction

  function automatic bit side_allowed();
    return side_index / 3 <= picture_block(rec_index) + side_lead;
  endfunction

  function automatic bit rec_allowed();
    return !(rec_index % 48 < 32 && rec_index % 8 == 7 && side_index < 3 * (picture_block(rec_index) + 1));
  endfunction

  // tile-right flush probe
  // The flush fill waits on its context and reads its header, and the last right chroma slot releases that
  // context. A due flush must find its context valid, and the release must come after the flush has started.
  localparam logic [2:0] RIGHT_LUMA = 3'd6;
  localparam logic [2:0] RIGHT_CHROMA = 3'd7;
  int          hold_left = 0;
  int          holds = 0;
  longint      flush_due_at = -1;
  longint      flush_start_at = -1;
  longint      flush_wait_max = 0;
  longint      flush_length_max = 0;
  longint      release_margin_min = 64'h7fffffffffffffff;
  longint      release_margin_max = 0;
  int          released_during_flush = 0;
  int          next_header_waiting = 0;
  int          next_blocks_max = 0;
  logic [29:0] right_header = '0;
  logic        right_context = 1'b0;
  logic [29:0] valid_header [2];
  logic [1:0]  was_valid = 2'b00;
  bit          flush_running = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      hold_left = 0;
      flush_due_at = -1;
      flush_start_at = -1;
      flush_running = 1'b0;
      was_valid = 2'b00;
    end else begin
      // a context's header holds from its first side beat to its release
      for (int c = 0; c < 2; c++) begin
        if (was_valid[c] && u_ingress.context_valid[c] && u_ingress.context_value[c] != valid_header[c])
          fail($sformatf("context %0d header changed while valid: %08x to %08x", c, valid_header[c],
                         u_ingress.context_value[c]));
        if (!was_valid[c] || !u_ingress.context_valid[c])
          valid_header[c] = u_ingress.context_value[c];
      end
      was_valid = u_ingress.context_valid;

      if (slot_push && edge_hold > 0 && (edge_at == 0 ? slot_data[2:0] == RIGHT_LUMA && slot_data[8:6] == 3'd0
                                                      : slot_data[2:0] == RIGHT_CHROMA && slot_data[18])) begin
        hold_left = $urandom_range(edge_hold);
        holds++;
      end
      if (slot_push && slot_data[2:0] == RIGHT_CHROMA && slot_data[18]) begin
        right_context = slot_data[16];
        right_header = contexts[30*slot_data[16] +: 30];
      end

      // due: the fill is idle with the flush as its next slot
      if (u_ingress.fill_flush && !u_ingress.fill_active) begin
        if (flush_due_at < 0)
          flush_due_at = cycle;
        if (!u_ingress.context_valid[u_ingress.fill_context])
          fail($sformatf("flush due since cycle %0d waits on context %0d, which is not valid", flush_due_at,
                         u_ingress.fill_context));
      end
      if (u_ingress.fill_start && u_ingress.fill_flush) begin
        flushes++;
        flush_start_at = cycle;
        flush_running = 1'b1;
        if (cycle - flush_due_at > flush_wait_max)
          flush_wait_max = cycle - flush_due_at;
        if (u_ingress.fill_context != right_context || u_ingress.fill_header != right_header)
          fail($sformatf("flush reads context %0d header %08x after right windows of context %0d header %08x",
                         u_ingress.fill_context, u_ingress.fill_header, right_context, right_header));
        // how far the side stream has got into the next CTU while this one flushes
        if (u_ingress.side_context != u_ingress.fill_context) begin
          if (int'(u_ingress.side_block) > next_blocks_max)
            next_blocks_max = int'(u_ingress.side_block);
          if (u_ingress.side_full && u_ingress.side_wait)
            next_header_waiting++;
        end
      end
      if (flush_running && u_ingress.fill_complete) begin
        flush_running = 1'b0;
        flush_due_at = -1;
        if (cycle - flush_start_at > flush_length_max)
          flush_length_max = cycle - flush_start_at;
      end
      if (slot_done && slot_done_data[2:0] == RIGHT_CHROMA && slot_done_data[18]) begin
        if (flush_start_at < 0 || u_ingress.fill_flush && !u_ingress.fill_active)
          fail($sformatf("context %0d released before its flush started", slot_done_data[16]));
        else begin
          if (flush_running)
            released_during_flush++;
          if (cycle - flush_start_at < release_margin_min)
            release_margin_min = cycle - flush_start_at;
          if (cycle - flush_start_at > release_margin_max)
            release_margin_max = cycle - flush_start_at;
        end
        flush_start_at = -1;
      end
    end
  end

  always @(negedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
      side_valid <= 1'b0;
    end else begin
      if (!rec_valid || rec_taken) begin
        rec_taken = 1'b0;
        if (rec_index < pictures * rec_count && rec_allowed() && $urandom_range(99) >= rec_gap) begin
          rec_data <= rec[rec_index % rec_count];
          rec_valid <= 1'b1;
        end else begin
          rec_valid <= 1'b0;
          rec_data <= {$urandom, $urandom, $urandom};
        end
      end
      if (!side_valid || side_taken) begin
        side_taken = 1'b0;
        if (side_index < pictures * side_count && side_allowed() && $urandom_range(99) >= side_gap) begin
          side_data <= side[side_index % side_count];
          side_valid <= 1'b1;
        end else begin
          side_valid <= 1'b0;
          side_data <= {$urandom, $urandom};
        end
      end
    end
    dbk_ready <= $urandom_range(99) >= dbk_gap;
    win_ready <= $urandom_range(99) >= win_gap;
    if (hold_left > 0) begin
      hold_left--;
      if (edge_ports[0])
        dbk_ready <= 1'b0;
      if (edge_ports[1])
        win_ready <= 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (!reset) begin
      if (rec_valid && rec_ready) begin
        rec_index++;
        rec_taken = 1'b1;
        last_progress = cycle;
      end
      if (side_valid && side_ready) begin
        side_index++;
        side_taken = 1'b1;
        last_progress = cycle;
      end
      if (dbk_valid && dbk_ready) begin
        if (dbk_index >= pictures * dbk_count)
          fail("dbk beat past the end of the case");
        else if ({dbk_last, dbk_data} != dbk[dbk_index % dbk_count][80:0])
          fail($sformatf("dbk beat %0d: %021x, expected %021x", dbk_index, {dbk_last, dbk_data},
                         dbk[dbk_index % dbk_count][80:0]));
        if (dbk_last && ctus_done < 64)
          ctu_end[ctus_done++] = cycle;
        dbk_index++;
        last_progress = cycle;
      end
      if (win_valid && win_ready) begin
        if (dump != 0)
          $fdisplay(dump, "%0d %0d %0d %05x %0160x", win_component, win_column, win_row, win_ctu[19:0], win_data);
        windows++;
        last_progress = cycle;
      end
      if (sequence_error)
        fail("sequence error");
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL: no +case");
      $finish;
    end
    void'($value$plusargs("windows=%s", window_file));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rec_gap=%d", rec_gap));
    void'($value$plusargs("side_gap=%d", side_gap));
    void'($value$plusargs("dbk_gap=%d", dbk_gap));
    void'($value$plusargs("win_gap=%d", win_gap));
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("side_lead=%d", side_lead));
    intervals = $test$plusargs("intervals");
    void'($value$plusargs("pictures=%d", pictures));
    void'($value$plusargs("edge_hold=%d", edge_hold));
    void'($value$plusargs("edge_ports=%d", edge_ports));
    void'($value$plusargs("edge_at=%d", edge_at));
    flush_probe = $test$plusargs("flush_probe");
    void'($urandom(seed));

    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/rec.hex"}, rec);
    $readmemh({folder, "/side.hex"}, side);
    $readmemh({folder, "/dbk.hex"}, dbk);
    ctu_count = int'(meta[0]);
    rec_count = int'(meta[1]);
    side_count = int'(meta[2]);
    dbk_count = int'(meta[3]);
    restart();

    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);
    core_ready <= 1'b1;

    if (reset_after >= 0) begin
      repeat (reset_after) @(posedge clk);
      reset <= 1'b1;
      core_ready <= 1'b0;
      repeat (3) @(posedge clk);
      restart();
      reset <= 1'b0;
      core_ready <= 1'b1;
    end

    last_progress = cycle;
    while (dbk_index < pictures * dbk_count && cycle - last_progress < 20000)
      @(posedge clk);
    repeat (200) @(posedge clk);

    if (dbk_index != pictures * dbk_count)
      fail($sformatf("stalled with %0d of %0d dbk beats, %0d of %0d rec beats, %0d of %0d side beats", dbk_index,
                     pictures * dbk_count, rec_index, pictures * rec_count, side_index, pictures * side_count));
    if (dbk_index == pictures * dbk_count
        && (u_ingress.fill_active || u_ingress.fill_flush || u_ingress.context_valid != 2'b00))
      fail($sformatf("ingress not idle at the end: fill_active %0d fill_flush %0d context_valid %b",
                     u_ingress.fill_active, u_ingress.fill_flush, u_ingress.context_valid));
    // every CTU row of every picture ends in a flush
    if (flush_probe && dbk_index == pictures * dbk_count && flushes != pictures * int'(meta[6]))
      fail($sformatf("%0d flushes, expected %0d", flushes, pictures * int'(meta[6])));
    if (flush_probe)
      $display("FLUSH %0d flushes, %0d holds; due to start at most %0d cycles; flush %0d cycles at most; release %0d to %0d cycles after the start, %0d during the flush; next CTU side at block %0d at most, held by side_wait at %0d",
               flushes, holds, flush_wait_max, flush_length_max, release_margin_min, release_margin_max,
               released_during_flush, next_blocks_max, next_header_waiting);
    if (dump != 0)
      $fclose(dump);
    if (intervals)
      for (int k = 1; k < ctus_done; k++)
        $display("ctu %0d: %0d cycles", k, ctu_end[k] - ctu_end[k-1]);
    if (ctus_done == pictures * ctu_count && ctu_count > 2)
      $display("FIGURE dbf_ctu_interval_cycles %0d", (ctu_end[ctu_count-1] - ctu_end[0]) / (ctu_count - 1));
    if (errors == 0)
      $display("PASS %s: %0d dbk beats, %0d windows, %0d cycles", folder, dbk_index, windows, cycle);
    else
      $display("FAIL %s: %0d errors", folder, errors);
    $finish;
  end

endmodule
