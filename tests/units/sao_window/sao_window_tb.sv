module sao_window_tb;

  localparam int MAX_WINDOWS = 8192;
  localparam int MAX_GROUPS = 65536;
  localparam int MAX_CTUS = 64;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_en = 1'b0;

  logic         win_valid = 1'b0;
  logic         win_ready;
  logic [1:0]   win_component = '0;
  logic [3:0]   win_column = '0;
  logic [3:0]   win_row = '0;
  logic [639:0] win_data = '0;
  logic [31:0]  win_ctu = '0;

  logic         original_valid;
  logic [79:0]  original_data;
  logic         original_pop;

  logic         org_req_valid;
  logic [11:0]  org_req_addr;
  logic         org_req_ready = 1'b0;
  logic [79:0]  org_rsp_data = '0;

  logic         lane_valid;
  logic         lane_ready = 1'b0;
  logic [1:0]   lane_component;
  logic [39:0]  lane_sample;
  logic [39:0]  lane_original;
  logic [319:0] lane_neighbors;
  logic [15:0]  lane_available;
  logic         lane_last;
  logic [31:0]  lane_ctu;

  ilf_sao_window u_sao_window (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_component  (win_component),
    .win_column     (win_column),
    .win_row        (win_row),
    .win_data       (win_data),
    .win_ctu        (win_ctu),
    .original_valid (original_valid),
    .original_data  (original_data),
    .original_pop   (original_pop),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_component (lane_component),
    .lane_sample    (lane_sample),
    .lane_original  (lane_original),
    .lane_neighbors (lane_neighbors),
    .lane_available (lane_available),
    .lane_last      (lane_last),
    .lane_ctu       (lane_ctu)
  );

  ilf_org_fetch u_org_fetch (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_component  (win_component),
    .win_column     (win_column),
    .win_row        (win_row),
    .win_height     (win_ctu[17:16]),
    .org_req_valid  (org_req_valid),
    .org_req_addr   (org_req_addr),
    .org_req_ready  (org_req_ready),
    .org_rsp_data   (org_rsp_data),
    .original_valid (original_valid),
    .original_data  (original_data),
    .original_pop   (original_pop)
  );

  always #5 clk = ~clk;

  // case files
  logic [31:0]  meta [MAX_CTUS + 3];
  logic [669:0] windows [MAX_WINDOWS];
  logic [438:0] groups [MAX_GROUPS];
  logic [47:0]  model_bins [MAX_CTUS * 144];
  logic [79:0]  org [MAX_CTUS * 768];
  int           window_count;
  int           group_count;
  int           ctu_count;

  // run settings
  string        folder;
  int unsigned  seed = 1;
  int unsigned  random_state;
  int           window_gap = 0;
  int           lane_gap = 0;
  int           org_gap = 0;
  int           reset_after = -1;
  int           passes = 1;

  // progress
  longint       cycle = 0;
  int           window_index = 0;
  int           group_index = 0;
  int           ctu_index = 0;
  bit           window_taken = 1'b0;
  int           errors = 0;
  longint       last_progress = 0;
  longint       last_times [MAX_CTUS];

  // bins gathered from the lanes
  int           bin_count [144];
  int           bin_sum [144];

  // original port
  // due edge in the upper bits, word in the lower
  logic [143:0] responses [$];
  logic [143:0] response;
  int           slot_ctu [2];
  int           slot_words [2];
  bit           requested [2][768];
  int           requests = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int ctu_height(int ctu);
    return int'(meta[3 + ctu]);
  endfunction

  function automatic int category(logic [9:0] value, logic [9:0] a, logic [9:0] b);
    int edge_sum;
    edge_sum = (value > a ? 1 : value < a ? -1 : 0) + (value > b ? 1 : value < b ? -1 : 0);
    case (edge_sum)
      -2: return 1;
      -1: return 2;
      1: return 3;
      2: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic string describe(logic [118:0] fields);
    logic [118:0] expected;
    expected = groups[group_index][438:320];
    return {$sformatf("last %b/%b component %0d/%0d ctu %05x/%05x available %04x/%04x ", fields[118],
                      expected[118], fields[117:116], expected[117:116], fields[115:96], expected[115:96],
                      fields[95:80], expected[95:80]),
            $sformatf("original %010x/%010x sample %010x/%010x", fields[79:40], expected[79:40], fields[39:0],
                      expected[39:0])};
  endfunction

  task automatic restart();
    window_index = 0;
    group_index = 0;
    ctu_index = 0;
    window_taken = 1'b0;
    responses.delete();
    slot_ctu[0] = 0;
    slot_ctu[1] = 1;
    slot_words[0] = 0;
    slot_words[1] = 0;
    for (int s = 0; s < 2; s++)
      for (int n = 0; n < 768; n++)
        requested[s][n] = 1'b0;
    for (int n = 0; n < 144; n++) begin
      bin_count[n] = 0;
      bin_sum[n] = 0;
    end
  endtask

  // window stream, held while offered
  always @(negedge clk) begin
    if (reset) begin
      win_valid <= 1'b0;
    end else if (!win_valid || window_taken) begin
      window_taken = 1'b0;
      if (window_index < window_count && $urandom_range(99) >= window_gap) begin
        {win_ctu[19:0], win_component, win_column, win_row, win_data} <= windows[window_index];
        win_valid <= 1'b1;
      end else begin
        win_valid <= 1'b0;
        win_data <= {20{$urandom}};
      end
    end
    lane_ready <= $urandom_range(99) >= lane_gap;
    org_req_ready <= $urandom_range(99) >= org_gap;
    response = '0;
    if (responses.size() != 0)
      response = responses[0];
    if (responses.size() != 0 && response[143:80] == 64'(cycle + 1)) begin
      org_rsp_data <= response[79:0];
      response = responses.pop_front();
    end else
      org_rsp_data <= {$urandom, $urandom, $urandom};
  end

  always @(posedge clk) begin
    cycle++;
    if (!reset) begin
      if (win_valid && win_ready) begin
        window_index++;
        window_taken = 1'b1;
        last_progress = cycle;
      end
      if (org_req_valid && org_req_ready)
        take_request();
      if (lane_valid && lane_ready)
        check_group();
    end
  end

  task automatic take_request();
    int slot;
    int component;
    int row;
    int column;
    int ctu;
    int index;
    int height;

    slot = int'(org_req_addr[11]);
    component = int'(org_req_addr[10:9]);
    row = int'(org_req_addr[8:3]);
    column = int'(org_req_addr[2:0]);
    ctu = slot_ctu[slot];
    requests++;
    if (ctu >= ctu_count) begin
      fail($sformatf("request %03x beyond the last CTU", org_req_addr));
      return;
    end
    height = component == 0 ? ctu_height(ctu) : ctu_height(ctu) / 2;
    if (component == 3 || row >= height || column >= (component == 0 ? 8 : 4)) begin
      fail($sformatf("request %03x outside CTU %0d", org_req_addr, ctu));
      return;
    end
    index = component == 0 ? 8 * row + column : 512 + 128 * (component - 1) + 4 * row + column;
    if (requested[slot][index])
      fail($sformatf("word %0d of CTU %0d requested twice", index, ctu));
    requested[slot][index] = 1'b1;
    slot_words[slot]++;
    responses.push_back({64'(cycle + 3), org[768 * ctu + index]});

    // every word of the CTU once, so the slot moves on to the CTU two places later
    if (slot_words[slot] == 12 * ctu_height(ctu)) begin
      slot_ctu[slot] += 2;
      slot_words[slot] = 0;
      for (int n = 0; n < 768; n++)
        requested[slot][n] = 1'b0;
    end
  endtask

  task automatic check_group();
    logic [438:0] expected;
    logic [9:0]   value;
    logic [9:0]   original;
    logic [9:0]   a;
    logic [9:0]   b;
    int           difference;
    int           component;
    int           found;
    int           model_count;
    int           model_sum;

    if (group_index >= group_count) begin
      fail("lane group beyond the last");
      return;
    end
    expected = groups[group_index];
    last_progress = cycle;
    if ({lane_last, lane_component, lane_ctu[19:0], lane_available, lane_original, lane_sample}
        !== expected[438:320] || lane_ctu[31:20] !== 12'd0)
      fail($sformatf("group %0d: %s", group_index, describe({lane_last, lane_component, lane_ctu[19:0],
                                                             lane_available, lane_original, lane_sample})));
    for (int k = 0; k < 4; k++)
      for (int d = 0; d < 4; d++)
        if (expected[400 + 4 * k + d] && lane_neighbors[80*k+20*d +: 20] !== expected[80*k+20*d +: 20])
          fail($sformatf("group %0d lane %0d class %0d: neighbors %05x, expected %05x", group_index, k, d,
                         lane_neighbors[80*k+20*d +: 20], expected[80*k+20*d +: 20]));

    // bins
    component = int'(lane_component);
    for (int k = 0; k < 4; k++) begin
      value = lane_sample[10*k +: 10];
      original = lane_original[10*k +: 10];
      difference = int'(original) - int'(value);
      bin_count[48 * component + 16 + int'(value >> 5)]++;
      bin_sum[48 * component + 16 + int'(value >> 5)] += difference;
      for (int d = 0; d < 4; d++) begin
        a = lane_neighbors[80*k+20*d +: 10];
        b = lane_neighbors[80*k+20*d+10 +: 10];
        found = category(value, a, b);
        if (lane_available[4*k+d] && found != 0) begin
          bin_count[48 * component + 4 * d + found - 1]++;
          bin_sum[48 * component + 4 * d + found - 1] += difference;
        end
      end
    end
    group_index++;

    if (lane_last) begin
      for (int n = 0; n < 144; n++) begin
        model_count = int'(model_bins[144 * ctu_index + n][47:32]);
        model_sum = $signed(model_bins[144 * ctu_index + n][31:0]);
        if (bin_count[n] != model_count || bin_sum[n] != model_sum)
          fail($sformatf("CTU %0d bin %0d: count %0d sum %0d, model %0d %0d", ctu_index, n, bin_count[n],
                         bin_sum[n], model_count, model_sum));
        bin_count[n] = 0;
        bin_sum[n] = 0;
      end
      last_times[ctu_index] = cycle;
      ctu_index++;
    end
  endtask

  initial begin
    longint interval;

    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL: no +case");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window_gap=%d", window_gap));
    void'($value$plusargs("lane_gap=%d", lane_gap));
    void'($value$plusargs("org_gap=%d", org_gap));
    void'($value$plusargs("reset_after=%d", reset_after));
    random_state = seed;
    void'($urandom(random_state));

    $readmemh({folder, "/meta.hex"}, meta);
    window_count = int'(meta[0]);
    group_count = int'(meta[1]);
    ctu_count = int'(meta[2]);
    $readmemh({folder, "/windows.hex"}, windows, 0, window_count - 1);
    $readmemh({folder, "/lanes.hex"}, groups, 0, group_count - 1);
    $readmemh({folder, "/bins.hex"}, model_bins, 0, 144 * ctu_count - 1);
    $readmemh({folder, "/org.hex"}, org, 0, 768 * ctu_count - 1);

    // a core reset part way through, then the whole picture again
    if (reset_after >= 0)
      passes = 2;
    for (int pass = 0; pass < passes; pass++) begin
      bit interrupted;

      #1 reset = 1'b1;
      repeat (3) @(posedge clk);
      restart();
      #1 reset = 1'b0;
      last_progress = cycle;
      interrupted = 1'b0;
      while (ctu_index < ctu_count && cycle - last_progress < 5000) begin
        @(posedge clk);
        if (pass < passes - 1 && group_index >= reset_after) begin
          interrupted = 1'b1;
          break;
        end
      end
      if (!interrupted) begin
        if (ctu_index < ctu_count)
          fail($sformatf("stalled with %0d of %0d lane groups and %0d of %0d windows", group_index,
                         group_count, window_index, window_count));
        repeat (50) @(posedge clk);
        if (group_index != group_count || window_index != window_count || responses.size() != 0
            || slot_ctu[ctu_count % 2] != ctu_count || slot_ctu[1 - ctu_count % 2] != ctu_count + 1)
          fail($sformatf("at the end: %0d lane groups, %0d windows, %0d responses pending, slots at %0d and %0d",
                         group_index, window_index, responses.size(), slot_ctu[0], slot_ctu[1]));
      end
    end

    interval = ctu_count > 2 ? (last_times[ctu_count - 1] - last_times[1]) / (ctu_count - 2) : 0;
    $display("FIGURE lane_cycles_per_ctu %0d", interval);
    $display("%s: %0d CTUs, %0d lane groups, %0d requests, %0d cycles, seed %0d",
             errors == 0 ? "PASS" : "FAIL", ctu_count, group_count, requests, cycle, seed);
    $finish;
  end

endmodule
