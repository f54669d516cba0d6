`timescale 1ns/1ps

module ilf_tb;

  localparam int REC_DEPTH = 1 << 17;
  localparam int SIDE_DEPTH = 1 << 15;
  localparam int ORG_DEPTH = 1 << 17;
  localparam int DBK_DEPTH = 1 << 17;
  localparam int SAO_DEPTH = 1 << 12;
  localparam int META_DEPTH = 256;
  localparam int CTU_WORDS = 768;
  localparam int CTU_LIMIT = ORG_DEPTH / CTU_WORDS;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int CYCLE_LIMIT = 1200000;
  localparam int RING_TIMEOUT_CYCLES = 12000;
  // the band clear after a core reset takes 128 cycles; a few are left for the cycles before the clear starts
  localparam int CLEAR_CYCLES = 120;
  localparam int SETTLE_CYCLES = 200;
  // well past the band clear, so a core that does not wait for its settings raises rec_ready in this time
  localparam int RING_HOLD_CYCLES = 400;

  localparam logic [7:0] LAMBDA_LUMA = 8'h00;
  localparam logic [7:0] LAMBDA_CHROMA = 8'h01;
  localparam logic [7:0] SAO_ENABLE = 8'h02;
  localparam logic [7:0] CTU_COUNT = 8'h10;
  localparam logic [7:0] STATUS = 8'h11;
  localparam logic [15:0] LAMBDA_DEFAULT = 16'h0640;
  localparam logic [15:0] ENABLE_DEFAULT = 16'h0003;
  localparam logic [6:0] HOP_DONE = 7'd127;

  // ring_clk starts at an odd offset, so its edges drift slowly across the clk edges instead of meeting them
  localparam real RING_HALF_PERIOD = 2.5;
  localparam real RING_PHASE = 1.309;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rec_valid = 1'b0;
  logic [79:0] rec_data = '0;
  logic rec_ready;
  logic side_valid = 1'b0;
  logic [63:0] side_data = '0;
  logic side_ready;
  logic org_req_valid;
  logic [11:0] org_req_addr;
  logic org_req_ready = 1'b0;
  logic [79:0] org_rsp_data = '0;
  logic dbk_valid;
  logic [79:0] dbk_data;
  logic dbk_last;
  logic dbk_ready = 1'b0;
  logic sao_valid;
  logic [127:0] sao_data;
  logic sao_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ilf dut (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .side_valid(side_valid),
    .side_data(side_data),
    .side_ready(side_ready),
    .org_req_valid(org_req_valid),
    .org_req_addr(org_req_addr),
    .org_req_ready(org_req_ready),
    .org_rsp_data(org_rsp_data),
    .dbk_valid(dbk_valid),
    .dbk_data(dbk_data),
    .dbk_last(dbk_last),
    .dbk_ready(dbk_ready),
    .sao_valid(sao_valid),
    .sao_data(sao_data),
    .sao_ready(sao_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  real period_ns = 0.83333;
  real clk_high_ns = 0.417;
  real clk_low_ns = 0.416;
  bit clocks_on = 1'b0;
  bit stalls = 1'b0;
  // 1: side beats of a luma block follow its sample beat 6, and beat 7 waits for them. 2: as 1, but beat 7 joins
  // the third side beat, so both are taken at one edge
  int late_side = 0;

  // case contents
  logic [31:0] meta [META_DEPTH];
  logic [79:0] rec_beats [REC_DEPTH];
  logic [63:0] side_beats [SIDE_DEPTH];
  logic [79:0] org_words [ORG_DEPTH];
  logic [83:0] dbk_beats [DBK_DEPTH];
  logic [127:0] sao_words [SAO_DEPTH];
  int ctu_total = 0;
  int rec_total = 0;
  int side_total = 0;
  int dbk_total = 0;
  int set_total = 1;
  int ctu_columns = 1;
  int ctu_rows = 1;
  int bottom_height = 64;

  // random numbers
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [79:0] random_beat();
    return {random_word(), random_word(), random_word()};
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // failure
  int edge_count = 0;

  task automatic fail(string message);
    $display("BENCH FAIL %s (test %s, case %s, clk edge %0d, time %0t)", message, test_name, case_name, edge_count, $time);
    $finish;
  endtask

  // case geometry
  function automatic int ctu_height(int ctu);
    return (ctu / ctu_columns == ctu_rows - 1) ? bottom_height : 64;
  endfunction

  function automatic int ctu_org_words(int ctu);
    return 12 * ctu_height(ctu);
  endfunction

  function automatic int ctu_first_rec(int ctu);
    int beats = 0;
    for (int k = 0; k < ctu; k++)
      beats += 12 * ctu_height(k);
    return beats;
  endfunction

  // clocks
  initial begin
    wait (clocks_on);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_HALF_PERIOD);
    end
  end

  // both reset synchronizers are modelled here, so the bench knows the edges at which each domain enters and
  // leaves reset without looking inside the block
  bit core_sync_first = 1'b1;
  bit core_sync_second = 1'b1;
  bit core_in_reset = 1'b1;
  int core_release_edge = 0;

  always @(posedge clk) begin
    edge_count++;
    core_sync_second = core_sync_first;
    core_sync_first = !rst_n;
    if (core_in_reset && !core_sync_second)
      core_release_edge = edge_count;
    core_in_reset = core_sync_second;
  end

  int ring_edge_count = 0;
  bit ring_sync_first = 1'b1;
  bit ring_sync_second = 1'b1;
  bit ring_in_reset = 1'b1;
  bit ring_flops_cleared = 1'b1;

  always @(posedge ring_clk) begin
    ring_edge_count++;
    ring_flops_cleared = ring_in_reset;
    ring_sync_second = ring_sync_first;
    ring_sync_first = !ring_rst_n;
    ring_in_reset = ring_sync_second;
  end

  // traffic state of one pass through the picture
  bit traffic_on = 1'b0;
  bit valid_through_reset = 1'b1;
  bit hold_sao_ready = 1'b0;
  bit pass_cleared = 1'b0;
  bit ring_hold = 1'b0;
  int passes = 0;
  int rec_index = 0;
  int side_index = 0;
  int dbk_index = 0;
  int sao_index = 0;
  bit rec_offered = 1'b0;
  bit side_offered = 1'b0;
  int slot_ctu [2] = '{0, 1};
  int org_count [CTU_LIMIT];
  int org_data_edge [CTU_LIMIT];
  int sao_offer_edge [CTU_LIMIT];
  int sao_set [CTU_LIMIT];
  bit org_requested [ORG_DEPTH];
  logic [79:0] response_word [8];
  int response_edge [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  bit sao_offer_noted = 1'b0;
  int progress_edge = 0;

  bit rec_transfer_now = 1'b0;
  bit org_transfer_now = 1'b0;

  bit held_dbk = 1'b0;
  bit held_sao = 1'b0;
  bit held_org = 1'b0;
  logic [80:0] held_dbk_beat = '0;
  logic [127:0] held_sao_word = '0;
  logic [11:0] held_org_address = '0;

  // settings sets seen in the SAO words
  int sets_written = 0;
  int set_floor = 0;
  logic [127:0] last_sao_word = '0;

  // stall pattern
  int rec_percent = 100;
  int side_percent = 100;
  int org_percent = 100;
  int dbk_percent = 100;
  int sao_percent = 100;
  int burst_port = -1;
  int burst_left = 0;

  function automatic bit pass_done();
    return rec_index == rec_total && side_index == side_total && dbk_index == dbk_total && sao_index == ctu_total;
  endfunction

  // late side information
  int late_blocks = 0;
  int same_edge_blocks = 0;

  function automatic bit rec_may_offer();
    int block = 4 * (rec_index / 48) + rec_index % 48 / 8;
    if (late_side == 0 || rec_index % 48 >= 32 || rec_index % 8 != 7)
      return 1'b1;
    if (late_side == 2 && side_index == 3 * block + 2)
      return side_offered && side_ready;
    return side_index >= 3 * block + 3;
  endfunction

  function automatic bit side_may_offer();
    int block = side_index / 3;
    return late_side == 0 || rec_index >= 48 * (block / 4) + 8 * (block % 4) + 7;
  endfunction

  function automatic bit chance(int percent, int port);
    if (burst_left > 0 && burst_port == port)
      return 1'b0;
    return random_below(100) < percent;
  endfunction

  task automatic clear_pass();
    rec_index = 0;
    side_index = 0;
    dbk_index = 0;
    sao_index = 0;
    rec_offered = 1'b0;
    side_offered = 1'b0;
    slot_ctu[0] = 0;
    slot_ctu[1] = 1;
    for (int k = 0; k < CTU_LIMIT; k++) begin
      org_count[k] = 0;
      org_data_edge[k] = -1;
      sao_offer_edge[k] = -1;
      sao_set[k] = -1;
    end
    for (int i = 0; i < ctu_total * CTU_WORDS; i++)
      org_requested[i] = 1'b0;
    for (int i = 0; i < 8; i++)
      response_edge[i] = -1;
    sao_offer_noted = 1'b0;
    held_dbk = 1'b0;
    held_sao = 1'b0;
    held_org = 1'b0;
    passes++;
  endtask

  // original word requests
  task automatic take_request(logic [11:0] address, int accept_edge);
    int slot = int'(address[11]);
    int component = int'(address[10:9]);
    int row = int'(address[8:3]);
    int column = int'(address[2:0]);
    int ctu = slot_ctu[slot];
    int height;
    int offset;
    int due;

    if (ctu >= ctu_total) begin
      fail($sformatf("org request %h in slot %0d after the last CTU of the picture", address, slot));
      return;
    end
    height = ctu_height(ctu);

    if (component == 0 && row < height)
      offset = 8 * row + column;
    else if ((component == 1 || component == 2) && row < height / 2 && column < 4)
      offset = 512 + 128 * (component - 1) + 4 * row + column;
    else begin
      fail($sformatf("org request %h (component %0d row %0d column %0d) outside CTU %0d of height %0d", address, component, row, column, ctu, height));
      return;
    end

    if (org_requested[ctu * CTU_WORDS + offset]) begin
      fail($sformatf("org request %h asks again for word %0d of CTU %0d", address, offset, ctu));
      return;
    end
    org_requested[ctu * CTU_WORDS + offset] = 1'b1;
    org_count[ctu]++;

    due = accept_edge + 3;
    response_word[due % 8] = org_words[ctu * CTU_WORDS + offset];
    response_edge[due % 8] = due;

    if (org_count[ctu] == ctu_org_words(ctu)) begin
      org_data_edge[ctu] = due;
      slot_ctu[slot] += 2;
    end
  endtask

  // output checks
  task automatic take_dbk();
    logic [83:0] expected;
    if (dbk_index >= dbk_total) begin
      fail($sformatf("dbk beat %h beyond the %0d expected", dbk_data, dbk_total));
      return;
    end
    expected = dbk_beats[dbk_index];
    if (dbk_data !== expected[79:0] || dbk_last !== expected[80])
      fail($sformatf("dbk beat %0d: data %h last %b, expected data %h last %b", dbk_index, dbk_data, dbk_last, expected[79:0], expected[80]));
    dbk_index++;
  endtask

  task automatic note_sao_offer();
    if (sao_offer_noted || sao_index >= ctu_total)
      return;
    sao_offer_noted = 1'b1;
    sao_offer_edge[sao_index] = edge_count;
    if (org_count[sao_index] != ctu_org_words(sao_index) || org_data_edge[sao_index] >= edge_count)
      fail($sformatf("SAO word of CTU %0d offered with %0d of its %0d original words returned", sao_index, org_count[sao_index], ctu_org_words(sao_index)));
  endtask

  task automatic take_sao();
    int chosen = -1;
    if (sao_index >= ctu_total) begin
      fail($sformatf("SAO word %h beyond the %0d CTUs of the picture", sao_data, ctu_total));
      return;
    end
    for (int s = set_floor; s < sets_written && chosen < 0; s++)
      if (sao_data === sao_words[set_total * sao_index + s])
        chosen = s;
    if (chosen < 0) begin
      fail($sformatf("SAO word of CTU %0d is %h, expected %h (settings set %0d)", sao_index, sao_data, sao_words[set_total * sao_index + set_floor], set_floor));
      return;
    end
    set_floor = chosen;
    sao_set[sao_index] = chosen;
    last_sao_word = sao_data;
    sao_index++;
    sao_offer_noted = 1'b0;
  endtask

  // core side, once per cycle at the falling edge
  always @(negedge clk) begin
    if (clocks_on)
      core_cycle();
  end

  task automatic core_cycle();
    int next_edge = edge_count + 1;

    if (edge_count > CYCLE_LIMIT)
      fail("the run exceeds its cycle limit");

    // reset gating
    if (core_in_reset) begin
      if (edge_count >= 3 && (rec_ready || side_ready || org_req_valid || dbk_valid || sao_valid))
        fail($sformatf("core in reset but rec_ready %b side_ready %b org_req_valid %b dbk_valid %b sao_valid %b", rec_ready, side_ready, org_req_valid, dbk_valid, sao_valid));
      if (!pass_cleared)
        clear_pass();
      pass_cleared = 1'b1;
      progress_edge = edge_count;
    end else begin
      pass_cleared = 1'b0;
      if (edge_count - core_release_edge < CLEAR_CYCLES && (rec_ready || side_ready))
        fail($sformatf("ready %0d cycles after core reset release, before the band clear can have ended", edge_count - core_release_edge));
      if (ring_hold && (rec_ready || side_ready))
        fail($sformatf("rec_ready %b side_ready %b after a core reset while the ring is held in reset", rec_ready, side_ready));
    end

    // offered outputs hold until taken
    if (!core_in_reset) begin
      if (held_dbk && (!dbk_valid || {dbk_last, dbk_data} !== held_dbk_beat))
        fail($sformatf("dbk beat changed while not taken: %b %h after %h", dbk_valid, {dbk_last, dbk_data}, held_dbk_beat));
      if (held_sao && (!sao_valid || sao_data !== held_sao_word))
        fail($sformatf("SAO word changed while not taken: %b %h after %h", sao_valid, sao_data, held_sao_word));
      if (held_org && (!org_req_valid || org_req_addr !== held_org_address))
        fail($sformatf("org request changed while not taken: %b %h after %h", org_req_valid, org_req_addr, held_org_address));
    end

    // stall bursts
    if (burst_left > 0)
      burst_left--;
    else if (stalls && random_below(1024) == 0) begin
      burst_port = random_below(5);
      burst_left = 64 + random_below(1024);
    end

    // input beats
    if (!rec_offered && traffic_on && rec_index < rec_total && (valid_through_reset || !core_in_reset) && rec_may_offer() && chance(rec_percent, 0))
      rec_offered = 1'b1;
    rec_valid = rec_offered;
    rec_data = rec_offered ? rec_beats[rec_index] : random_beat();

    if (!side_offered && traffic_on && side_index < side_total && (valid_through_reset || !core_in_reset) && side_may_offer() && chance(side_percent, 1))
      side_offered = 1'b1;
    side_valid = side_offered;
    side_data = side_offered ? side_beats[side_index] : {random_word(), random_word()};

    // readies
    org_req_ready = chance(org_percent, 2);
    dbk_ready = chance(dbk_percent, 3);
    sao_ready = !hold_sao_ready && chance(sao_percent, 4);

    // transfers at the next rising edge
    // Before the third edge the synchronizer has not yet brought the first reset in, so outputs are still
    // those of the power-up state and nothing is taken.
    if (edge_count < 3) begin
      org_rsp_data = random_beat();
      return;
    end
    rec_transfer_now = rec_valid && rec_ready;
    org_transfer_now = org_req_valid && org_req_ready;
    if (late_side != 0 && side_valid && side_ready && side_index % 3 == 2) begin
      late_blocks++;
      if (rec_transfer_now && rec_index % 48 < 32 && rec_index % 8 == 7)
        same_edge_blocks++;
    end
    if (rec_transfer_now) begin
      rec_index++;
      rec_offered = 1'b0;
      progress_edge = edge_count;
    end
    if (side_valid && side_ready) begin
      side_index++;
      side_offered = 1'b0;
      progress_edge = edge_count;
    end
    if (org_transfer_now) begin
      take_request(org_req_addr, next_edge);
      progress_edge = edge_count;
    end
    if (dbk_valid && dbk_ready) begin
      take_dbk();
      progress_edge = edge_count;
    end
    if (sao_valid)
      note_sao_offer();
    if (sao_valid && sao_ready) begin
      take_sao();
      progress_edge = edge_count;
    end

    held_dbk = dbk_valid && !dbk_ready;
    held_dbk_beat = {dbk_last, dbk_data};
    held_sao = sao_valid && !sao_ready;
    held_sao_word = sao_data;
    held_org = org_req_valid && !org_req_ready;
    held_org_address = org_req_addr;

    // original data sampled at the next edge
    if (response_edge[next_edge % 8] == next_edge)
      org_rsp_data = response_word[next_edge % 8];
    else
      org_rsp_data = random_beat();

    // watchdog
    if (traffic_on && !pass_done() && edge_count - progress_edge > WATCHDOG_CYCLES)
      fail($sformatf("no progress for %0d cycles: rec %0d/%0d side %0d/%0d dbk %0d/%0d sao %0d/%0d org words of CTU %0d %0d/%0d, rec_ready %b side_ready %b",
                     WATCHDOG_CYCLES, rec_index, rec_total, side_index, side_total, dbk_index, dbk_total, sao_index, ctu_total,
                     sao_index, org_count[sao_index], ctu_org_words(sao_index), rec_ready, side_ready));
  endtask

  // register ring
  logic [31:0] ring_queue [$];
  int ring_issued = 0;
  int ring_done = 0;
  bit ring_sent = 1'b0;
  logic [31:0] ring_sent_word = '0;
  bit background_on = 1'b0;
  int background_step = 0;
  logic [15:0] staged [3] = '{LAMBDA_DEFAULT, LAMBDA_DEFAULT, ENABLE_DEFAULT};
  bit ring_model_cleared = 1'b1;
  bit count_range_check = 1'b1;
  int count_floor = 0;
  int count_value = -1;

  function automatic logic [31:0] ring_word(logic [6:0] hop, logic read, logic [7:0] address, logic [15:0] data);
    return {hop, read, address, data};
  endfunction

  function automatic logic [15:0] register_value(logic [7:0] address);
    case (address)
      LAMBDA_LUMA: return staged[0];
      LAMBDA_CHROMA: return staged[1];
      SAO_ENABLE: return staged[2];
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [7:0] unused_address(logic [2:0] pick);
    case (pick)
      3'd0: return 8'h03;
      3'd1: return 8'h0f;
      3'd2: return 8'h12;
      3'd3: return 8'h20;
      3'd4: return 8'h7f;
      3'd5: return 8'h80;
      3'd6: return 8'hc3;
      default: return 8'hff;
    endcase
  endfunction

  function automatic logic [31:0] background_word();
    logic [31:0] noise = random_word();
    logic [7:0] unused = unused_address(noise[31:29]);
    logic [7:0] setting = 8'(noise[17:16] % 3);
    background_step++;
    case (background_step % 10)
      0: return ring_word(7'd0, 1'b1, CTU_COUNT, noise[15:0]);
      1: return ring_word(7'd0, 1'b1, STATUS, noise[15:0]);
      2: return {7'(1 + (background_step / 10) % 126), noise[24:0]};
      3: return ring_word(7'd0, 1'b1, LAMBDA_LUMA, noise[15:0]);
      4: return ring_word(HOP_DONE, 1'b0, setting, noise[15:0]);
      5: return ring_word(7'd0, 1'b1, LAMBDA_CHROMA, noise[15:0]);
      6: return ring_word(7'd0, 1'b1, unused, noise[15:0]);
      7: return ring_word(7'd0, 1'b1, SAO_ENABLE, noise[15:0]);
      8: return ring_word(7'd0, 1'b0, unused, noise[15:0]);
      default: return ring_word(7'(1 + noise[31:25] % 126), noise[24], setting, noise[15:0]);
    endcase
  endfunction

  task automatic check_ring_word(logic [31:0] word);
    logic [6:0] hop = word[31:25];
    logic [31:0] expected;

    if (!ring_out_valid) begin
      fail($sformatf("ring word %h was not forwarded", word));
      return;
    end

    if (hop == 7'd0 && word[24] && word[23:16] == CTU_COUNT) begin
      if (ring_out_data[31:16] !== {HOP_DONE, word[24:16]})
        fail($sformatf("CTU_COUNT read %h came back as %h", word, ring_out_data));
      count_value = int'(ring_out_data[15:0]);
      if (count_range_check && (count_value < count_floor || count_value > sao_index))
        fail($sformatf("CTU_COUNT reads %0d, expected %0d to %0d", count_value, count_floor, sao_index));
      if (count_range_check)
        count_floor = count_value;
      return;
    end

    if (hop == HOP_DONE)
      expected = word;
    else if (hop != 7'd0)
      expected = {hop - 7'd1, word[24:0]};
    else if (word[24])
      expected = {HOP_DONE, word[24:16], register_value(word[23:16])};
    else
      expected = {HOP_DONE, word[24:0]};
    if (ring_out_data !== expected)
      fail($sformatf("ring word %h came back as %h, expected %h", word, ring_out_data, expected));

    if (hop == 7'd0 && !word[24] && word[23:16] < 8'd3)
      staged[word[23:16]] = word[15:0];
  endtask

  always @(negedge ring_clk) begin
    if (clocks_on)
      ring_cycle();
  end

  task automatic ring_cycle();
    // ring reset returns the registers to their defaults
    if (ring_in_reset) begin
      if (!ring_model_cleared) begin
        staged[0] = LAMBDA_DEFAULT;
        staged[1] = LAMBDA_DEFAULT;
        staged[2] = ENABLE_DEFAULT;
        count_floor = 0;
      end
      ring_model_cleared = 1'b1;
    end else
      ring_model_cleared = 1'b0;

    // word sampled at the last rising edge
    if (ring_edge_count >= 3) begin
      if (ring_in_reset || ring_flops_cleared || !ring_sent) begin
        if (ring_out_valid)
          fail($sformatf("ring_out_valid with %h, but no word entered the node at the last ring edge (ring in reset %b, word sent %b)", ring_out_data, ring_in_reset || ring_flops_cleared, ring_sent));
      end else
        check_ring_word(ring_sent_word);
    end
    if (ring_sent)
      ring_done++;

    // background traffic
    if (background_on && ring_queue.size() == 0 && ring_edge_count % 2 == 0) begin
      ring_queue.push_back(background_word());
      ring_issued++;
    end

    // next word
    if (ring_queue.size() > 0) begin
      ring_sent = 1'b1;
      ring_sent_word = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = ring_sent_word;
    end else begin
      ring_sent = 1'b0;
      ring_in_valid = 1'b0;
      ring_in_data = random_word();
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    ring_queue.push_back(ring_word(7'd0, 1'b0, address, data));
    ring_issued++;
  endtask

  task automatic ring_read(logic [7:0] address);
    ring_queue.push_back(ring_word(7'd0, 1'b1, address, random_word()));
    ring_issued++;
  endtask

  task automatic ring_flush();
    int waited = 0;
    while (ring_done != ring_issued) begin
      @(negedge clk);
      waited++;
      if (waited > RING_TIMEOUT_CYCLES)
        fail($sformatf("ring words did not come back: %0d issued, %0d returned", ring_issued, ring_done));
    end
  endtask

  task automatic read_settings();
    ring_read(LAMBDA_LUMA);
    ring_read(LAMBDA_CHROMA);
    ring_read(SAO_ENABLE);
  endtask

  task automatic write_set(int set);
    ring_write(LAMBDA_LUMA, meta[8 + 3 * set][15:0]);
    ring_write(LAMBDA_CHROMA, meta[9 + 3 * set][15:0]);
    ring_write(SAO_ENABLE, meta[10 + 3 * set][15:0]);
    read_settings();
    sets_written = set + 1;
  endtask

  task automatic poll_ctu_count(int expected);
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_read(CTU_COUNT);
      ring_flush();
      if (count_value == expected)
        return;
      repeat (24) @(negedge clk);
    end
    fail($sformatf("CTU_COUNT reads %0d, expected %0d", count_value, expected));
  endtask

  // sequencing helpers
  task automatic wait_cycle();
    @(negedge clk);
    #(0.1 * period_ns);
  endtask

  task automatic wait_pass();
    while (!pass_done())
      wait_cycle();
  endtask

  // rst_n falls fall_fraction of a period after the calling point, which sits 0.1 of a period after a falling
  // edge, and rises rise_fraction of a period after a falling edge. no caller puts either on a rising edge.
  task automatic core_reset(real fall_fraction, int low_cycles, real rise_fraction);
    if (pass_done())
      fail("the picture ended before the core reset point");
    #(fall_fraction * period_ns);
    rst_n = 1'b0;
    $display("core reset after clk edge %0d: rec beat %0d, dbk beat %0d, SAO word %0d", edge_count, rec_index, dbk_index, sao_index);
    repeat (low_cycles) @(negedge clk);
    #(rise_fraction * period_ns);
    rst_n = 1'b1;
    wait (!core_in_reset);
    wait_cycle();
  endtask

  // case files
  function automatic bit case_exists(string name);
    int file = $fopen({"tests/cases/", name, "/meta.hex"}, "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    int rec_expected = 0;
    int side_expected = 0;

    // stalls, reset, ringreset and lateside replay the inter picture and sameedge the edges picture, unless a case
    // of their own exists. a later picture of a run names its case before loading it.
    if (case_name == "" && !$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
      if (!case_exists(case_name))
        case (test_name)
          "stalls", "reset", "ringreset", "lateside": case_name = "inter";
          "sameedge": case_name = "edges";
          default: case_name = "workload";
        endcase
    end
    if (!case_exists(case_name)) begin
      fail($sformatf("no case files in tests/cases/%s", case_name));
      return;
    end
    folder = {"tests/cases/", case_name, "/"};

    for (int i = 0; i < META_DEPTH; i++)
      meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    ctu_total = int'(meta[0]);
    rec_total = int'(meta[1]);
    side_total = int'(meta[2]);
    dbk_total = int'(meta[3]);
    set_total = int'(meta[4]);
    ctu_columns = int'(meta[5]);
    ctu_rows = int'(meta[6]);
    bottom_height = int'(meta[7]);

    if (ctu_total < 1 || ctu_total > CTU_LIMIT || ctu_total != ctu_columns * ctu_rows || rec_total > REC_DEPTH || side_total > SIDE_DEPTH
        || dbk_total > DBK_DEPTH || set_total < 1 || set_total * ctu_total > SAO_DEPTH || 8 + 3 * set_total > META_DEPTH
        || bottom_height < 16 || bottom_height > 64 || bottom_height % 16 != 0) begin
      fail($sformatf("meta.hex of %s does not fit the bench: %0d CTUs (%0d x %0d), %0d rec, %0d side, %0d dbk, %0d sets, bottom height %0d",
                     case_name, ctu_total, ctu_columns, ctu_rows, rec_total, side_total, dbk_total, set_total, bottom_height));
      return;
    end
    for (int k = 0; k < ctu_total; k++) begin
      rec_expected += 12 * ctu_height(k);
      side_expected += 3 * ctu_height(k);
    end
    if (rec_total != rec_expected || side_total != side_expected) begin
      fail($sformatf("meta.hex of %s gives %0d rec and %0d side beats, the geometry %0d and %0d", case_name, rec_total, side_total, rec_expected, side_expected));
      return;
    end

    $readmemh({folder, "rec.hex"}, rec_beats, 0, rec_total - 1);
    $readmemh({folder, "side.hex"}, side_beats, 0, side_total - 1);
    $readmemh({folder, "org.hex"}, org_words, 0, ctu_total * CTU_WORDS - 1);
    $readmemh({folder, "dbk.hex"}, dbk_beats, 0, dbk_total - 1);
    $readmemh({folder, "sao.hex"}, sao_words, 0, set_total * ctu_total - 1);
  endtask

  // power-up, ring first
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(0.9);
    ring_rst_n = 1'b1;

    // the first two reads reach the node while it is still in reset and must be dropped
    repeat (4)
      ring_read(LAMBDA_LUMA);
    write_set(0);
    ring_flush();
    background_on = 1'b1;
    @(negedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    wait (!core_in_reset);
    wait_cycle();
  endtask

  // runs
  task automatic reset_run();
    int ctu_one = ctu_first_rec(ctu_total > 1 ? 1 : 0) + 6 * ctu_height(ctu_total > 1 ? 1 : 0);

    traffic_on = 1'b1;
    count_range_check = 1'b0;

    // mid CTU 1, falling with a rec beat taken at the first edge
    do
      wait_cycle();
    while (!(rec_index >= ctu_one && rec_transfer_now) && !pass_done());
    core_reset(0.0, 5, 0.55);
    read_settings();

    // during the band clear, with the access raised in the first cycle after release
    repeat (40)
      wait_cycle();
    valid_through_reset = 1'b0;
    core_reset(0.35, 4, 0.83);
    valid_through_reset = 1'b1;

    // SAO word of CTU 0 waiting on sao_ready
    hold_sao_ready = 1'b1;
    do
      wait_cycle();
    while (!(sao_offer_noted && edge_count - sao_offer_edge[0] >= 40) && !pass_done());
    core_reset(0.6, 6, 0.2);
    hold_sao_ready = 1'b0;
    read_settings();

    // after the first SAO word, just after an org request is taken
    do
      wait_cycle();
    while (!(sao_index >= 1 && org_transfer_now) && !pass_done());
    core_reset(0.82, 4, 0.47);
    read_settings();

    if (passes != 5)
      fail($sformatf("%0d passes started, expected 5", passes));
    wait_pass();
  endtask

  task automatic ring_reset_run();
    traffic_on = 1'b1;

    while (rec_index < ctu_first_rec(ctu_total / 2) + 200 && !pass_done())
      wait_cycle();
    if (pass_done())
      fail("the picture ended before the ring reset point");
    background_on = 1'b0;
    ring_flush();
    @(negedge ring_clk);
    #(1.1);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(0.9);
    ring_rst_n = 1'b1;

    // as at power-up, two reads are dropped and the rest return the defaults
    repeat (6)
      ring_read(LAMBDA_LUMA);
    ring_flush();
    read_settings();
    ring_read(STATUS);
    ring_read(CTU_COUNT);
    ring_flush();
    background_on = 1'b1;

    // ring held in reset across a core reset
    while (rec_index < ctu_first_rec(ctu_total - 1) + 200 && !pass_done())
      wait_cycle();
    if (pass_done())
      fail("the picture ended before the second ring reset point");
    background_on = 1'b0;
    ring_flush();
    @(negedge ring_clk);
    #(1.1);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    wait_cycle();
    core_reset(0.3, 5, 0.6);
    ring_hold = 1'b1;
    repeat (RING_HOLD_CYCLES)
      wait_cycle();
    @(posedge ring_clk);
    #(0.9);
    ring_rst_n = 1'b1;
    ring_hold = 1'b0;

    // the core's fresh copy brings the defaults, and set 0 follows long before the first decision
    repeat (6)
      ring_read(LAMBDA_LUMA);
    ring_flush();
    write_set(0);
    ring_flush();
    background_on = 1'b1;

    if (passes != 2)
      fail($sformatf("%0d passes started, expected 2", passes));
    wait_pass();
  endtask

  // the next case after a core reset, under its own set 0
  task automatic next_picture(string name);
    close_picture();
    traffic_on = 1'b0;
    case_name = name;
    load_case();
    set_floor = 0;
    write_set(0);
    ring_flush();

    // the ring keeps the old CTU count until the core has sent its own after the band clear
    count_range_check = 1'b0;
    wait_cycle();
    rst_n = 1'b0;
    repeat (4)
      @(negedge clk);
    #(0.5 * period_ns);
    rst_n = 1'b1;
    wait (!core_in_reset);
    wait_cycle();
    poll_ctu_count(0);
    count_floor = 0;
    count_range_check = 1'b1;

    traffic_on = 1'b1;
    wait_pass();
  endtask

  task automatic settings_run();
    int boundary;

    if (set_total < 2 || ctu_total < 3)
      fail($sformatf("case %s has %0d settings sets and %0d CTUs, too few for the settings run", case_name, set_total, ctu_total));
    traffic_on = 1'b1;

    // write each later set shortly after a decision has started. the three writes become separate transfers, and
    // a decision starting inside that short window would see a mix of two sets.
    for (int set = 1; set < set_total; set++) begin
      boundary = (ctu_total - 1) * set / set_total;
      if (boundary < 1)
        boundary = 1;
      while (!(sao_index >= boundary && org_data_edge[boundary] >= 0 && edge_count > org_data_edge[boundary]) && !pass_done())
        wait_cycle();
      repeat (SETTLE_CYCLES)
        wait_cycle();
      write_set(set);
    end

    wait_pass();
    if (last_sao_word !== sao_words[set_total * (ctu_total - 1) + set_total - 1])
      fail($sformatf("the last CTU was not decided under the last settings set %0d", set_total - 1));
  endtask

  // closing checks
  task automatic close_picture();
    for (int k = 0; k < ctu_total; k++)
      if (org_count[k] != ctu_org_words(k))
        fail($sformatf("CTU %0d requested %0d original words, expected %0d", k, org_count[k], ctu_org_words(k)));

    // any further beat, word or request fails in its check
    repeat (200)
      wait_cycle();

    poll_ctu_count(ctu_total);
    $display("case %s: %0d CTUs, %0d rec, %0d side, %0d dbk beats, %0d original words, %0d ring words, %0d passes, %0d cycles",
             case_name, ctu_total, rec_total, side_total, dbk_total, ctu_first_rec(ctu_total), ring_done, passes, edge_count);
  endtask

  task automatic finish_run();
    string sets = "";
    int decision = 0;
    real interval;

    close_picture();
    ring_read(STATUS);
    read_settings();
    ring_flush();

    if (late_side != 0) begin
      $display("late side information: %0d of %0d luma blocks, %0d with the last side beat and the last sample beat at one edge",
               late_blocks, side_total / 3, same_edge_blocks);
      if (late_side == 2 && same_edge_blocks == 0) begin
        fail("no luma block took its last side beat and its last sample beat at one edge");
        return;
      end
    end

    if (set_total > 1) begin
      for (int k = 0; k < ctu_total; k++)
        sets = {sets, $sformatf(" %0d", sao_set[k])};
      $display("settings set per CTU:%s", sets);
    end

    if (test_name == "workload") begin
      for (int k = 0; k < ctu_total; k++)
        if (sao_offer_edge[k] - org_data_edge[k] > decision)
          decision = sao_offer_edge[k] - org_data_edge[k];
      if (ctu_total > 2)
        interval = real'(sao_offer_edge[ctu_total - 1] - sao_offer_edge[1]) / real'(ctu_total - 2);
      else
        interval = real'(sao_offer_edge[ctu_total - 1]);
      $display("FIGURE ctu_interval_cycles %0d", $rtoi(interval + 0.5));
      $display("FIGURE decision_cycles %0d", decision);
    end

    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    int period_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_low_ns = real'(period_ps / 2) / 1000.0;
    clk_high_ns = real'(period_ps - period_ps / 2) / 1000.0;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;
    repeat (8)
      void'(random_word());

    stalls = test_name == "stalls";
    if (stalls) begin
      rec_percent = 40 + random_below(50);
      side_percent = 40 + random_below(50);
      org_percent = 40 + random_below(50);
      dbk_percent = 40 + random_below(50);
      sao_percent = 20 + random_below(70);
      $display("stall pattern: rec %0d%% side %0d%% org %0d%% dbk %0d%% sao %0d%% offered or ready", rec_percent, side_percent, org_percent, dbk_percent, sao_percent);
    end

    if (test_name == "lateside")
      late_side = 1;
    else if (test_name == "sameedge")
      late_side = 2;

    load_case();
    clocks_on = 1'b1;
    power_up();

    case (test_name)
      "workload", "inter", "stalls", "wrongsign", "merge", "lateside", "sameedge": begin
        traffic_on = 1'b1;
        wait_pass();
      end
      "edges": begin
        traffic_on = 1'b1;
        wait_pass();
        next_picture("neighbors");
      end
      "reset": reset_run();
      "ringreset": ring_reset_run();
      "settings": settings_run();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
