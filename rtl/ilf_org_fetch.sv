module ilf_org_fetch (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        win_valid,
  input  logic        win_ready,
  input  logic [1:0]  win_component,
  input  logic [3:0]  win_column,
  input  logic [3:0]  win_row,
  input  logic [1:0]  win_height,

  output logic        org_req_valid,
  output logic [11:0] org_req_addr,
  input  logic        org_req_ready,
  input  logic [79:0] org_rsp_data,

  output logic        original_valid,
  output logic [79:0] original_data,
  input  logic        original_pop
);

  // window groups of an area in stream order: regular, right edge after a = 3, bottom in the
  // last area row, corner after the last area
  localparam logic [1:0] REGULAR = 2'd0;
  localparam logic [1:0] RIGHT = 2'd1;
  localparam logic [1:0] BOTTOM = 2'd2;
  localparam logic [1:0] CORNER = 2'd3;

  // the first window of a ctu can pass while the previous ctu's words are still being
  // requested, so its height is kept until the sequence is free
  logic        header_capture;
  logic        header_seen;
  logic        header_pending;
  logic [1:0]  header_height;

  // sequence of blocks in window order
  logic        active;
  logic        slot;
  logic [1:0]  height;
  logic [1:0]  area_column;
  logic [1:0]  area_row;
  logic [1:0]  phase;
  logic [2:0]  item;
  logic [2:0]  row;

  logic [3:0]  strip_rows;
  logic [1:0]  item_component;
  logic [3:0]  item_column;
  logic [3:0]  item_row;
  logic [2:0]  last_item;
  logic        has_block;
  logic        top;
  logic        bottom;
  logic [5:0]  first_y;
  logic [2:0]  last_row;
  logic [11:0] address;
  logic        ctu_done;
  logic [1:0]  next_area_column;
  logic [1:0]  next_area_row;
  logic [1:0]  next_phase;
  logic [2:0]  next_item;
  logic [2:0]  next_row;

  // requests and returns
  logic        request_valid;
  logic        sequence_clock;
  logic        request_clock;
  logic        can_issue;
  logic        issue;
  logic        step;
  logic [3:0]  issued;
  logic [3:0]  reserved;
  logic [2:0]  response_pipe;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  write_next;
  logic [3:0]  stored;
  logic        valid_after_hold;
  logic        valid_after_pop;
  logic [79:0] entry [8];

  assign header_capture = win_valid & ~header_seen & win_component == 2'd0 & win_column == 4'd0
                          & win_row == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_seen <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      header_seen <= (header_seen | header_capture) & ~(win_valid & win_ready);
      header_pending <= header_capture | (header_pending & active);
    end
  end

  always_ff @(posedge clk) begin
    if (header_capture)
      header_height <= win_height;
  end

  // window of the current item
  assign strip_rows = {2'd0, height} + 4'd1;

  always_comb begin
    item_component = 2'd0;
    item_column = 4'd8;
    item_row = {1'b0, area_row, 1'b0};
    case (phase)
      REGULAR: begin
        if (item < 3'd4) begin
          item_column = {1'b0, area_column, item[0]};
          item_row = {1'b0, area_row, item[1]};
        end else begin
          item_component = item == 3'd4 ? 2'd1 : 2'd2;
          item_column = {2'd0, area_column};
          item_row = {2'd0, area_row};
        end
      end
      RIGHT: begin
        if (item < 3'd2) begin
          item_row = {1'b0, area_row, item[0]};
        end else begin
          item_component = item == 3'd2 ? 2'd1 : 2'd2;
          item_column = 4'd4;
          item_row = {2'd0, area_row};
        end
      end
      BOTTOM: begin
        if (item < 3'd2) begin
          item_column = {1'b0, area_column, item[0]};
          item_row = {strip_rows[2:0], 1'b0};
        end else begin
          item_component = item == 3'd2 ? 2'd1 : 2'd2;
          item_column = {2'd0, area_column};
          item_row = strip_rows;
        end
      end
      default: begin
        if (item == 3'd0) begin
          item_row = {strip_rows[2:0], 1'b0};
        end else begin
          item_component = item == 3'd1 ? 2'd1 : 2'd2;
          item_column = 4'd4;
          item_row = strip_rows;
        end
      end
    endcase
  end

  assign last_item = phase == REGULAR ? 3'd5 : phase == CORNER ? 3'd2 : 3'd3;

  // the block left of the window: rows 8j-5 to 8j+2 (luma), 8j-3 to 8j+4 (chroma)
  assign has_block = item_column != 4'd0;
  assign top = item_row == 4'd0;
  assign bottom = phase[1];
  assign first_y = top ? 6'd0 : 6'({item_row, 3'd0} - (item_component == 2'd0 ? 7'd5 : 7'd3));

  always_comb begin
    if (item_component == 2'd0)
      last_row = top ? 3'd2 : bottom ? 3'd4 : 3'd7;
    else
      last_row = top ? 3'd4 : bottom ? 3'd2 : 3'd7;
  end

  assign address = {slot, item_component, first_y + {3'd0, row}, 3'(item_column - 4'd1)};

  // eight words may be requested and not yet used
  assign reserved = issued - read_pointer;
  assign can_issue = (~request_valid | org_req_ready) & reserved < 4'd8;
  assign issue = active & has_block & can_issue;
  assign step = active & (issue | ~has_block);
  assign ctu_done = (!has_block || row == last_row) && item == last_item && phase == CORNER;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      slot <= 1'b0;
    end else if (!active) begin
      active <= header_pending;
    end else if (step && ctu_done) begin
      active <= 1'b0;
      slot <= ~slot;
    end
  end

  // next position in the sequence, taken when a word is requested or an item has no block
  always_comb begin
    next_area_column = area_column;
    next_area_row = area_row;
    next_phase = phase;
    next_item = item;
    next_row = 3'd0;
    if (has_block && row != last_row) begin
      next_row = row + 3'd1;
    end else if (item != last_item) begin
      next_item = item + 3'd1;
    end else begin
      next_item = 3'd0;
      if (phase == REGULAR && area_column == 2'd3) begin
        next_phase = RIGHT;
      end else if ((phase == REGULAR || phase == RIGHT) && area_row == height) begin
        next_phase = BOTTOM;
      end else if (phase == BOTTOM && area_column == 2'd3) begin
        next_phase = CORNER;
      end else begin
        next_phase = REGULAR;
        next_area_column = area_column + 2'd1;
        if (area_column == 2'd3)
          next_area_row = area_row + 2'd1;
      end
    end
  end

  // org_req_ready arrives late, so the step reaches the sequence and request registers only
  // through their clock gates
  ilf_clock_gate u_sequence_clock_gate (
    .clk       (clk),
    .enable    (step | ~active),
    .scan_en   (scan_en),
    .gated_clk (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    if (!active) begin
      height <= header_height;
      area_column <= 2'd0;
      area_row <= 2'd0;
      phase <= REGULAR;
      item <= 3'd0;
      row <= 3'd0;
    end else begin
      area_column <= next_area_column;
      area_row <= next_area_row;
      phase <= next_phase;
      item <= next_item;
      row <= next_row;
    end
  end

  // request port
  always_ff @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else if (issue)
      request_valid <= 1'b1;
    else if (org_req_ready)
      request_valid <= 1'b0;
  end

  ilf_clock_gate u_request_clock_gate (
    .clk       (clk),
    .enable    (issue | reset),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    org_req_addr <= address;
    if (reset)
      issued <= 4'd0;
    else
      issued <= issued + 4'd1;
  end

  assign org_req_valid = request_valid & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_pipe <= 3'd0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      original_valid <= 1'b0;
    end else begin
      response_pipe <= {response_pipe[1:0], request_valid & org_req_ready};
      write_pointer <= write_next;
      read_pointer <= original_pop ? read_pointer + 4'd1 : read_pointer;
      original_valid <= original_pop ? valid_after_pop : valid_after_hold;
    end
  end

  assign write_next = response_pipe[2] ? write_pointer + 4'd1 : write_pointer;

  // the pop comes late through the lane handshake, so both outcomes are ready before it selects one
  assign stored = write_pointer - read_pointer;
  assign valid_after_hold = response_pipe[2] || stored != 4'd0;
  assign valid_after_pop = response_pipe[2] ? stored != 4'd0 : stored != 4'd1;

  // return buffer
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clock;
    logic [79:0] word;

    ilf_clock_gate u_entry_clock_gate (
      .clk       (clk),
      .enable    (response_pipe[2] & write_pointer[2:0] == 3'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= org_rsp_data;
    end

    assign entry[e] = word;
  end

  assign original_data = entry[read_pointer[2:0]];

endmodule
