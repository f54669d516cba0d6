`timescale 1ns/1ps

module ring_tb;

  localparam logic [7:0]  LAMBDA_LUMA = 8'h00;
  localparam logic [7:0]  LAMBDA_CHROMA = 8'h01;
  localparam logic [7:0]  SAO_ENABLE = 8'h02;
  localparam logic [7:0]  CTU_COUNT = 8'h10;
  localparam logic [7:0]  STATUS = 8'h11;
  localparam logic [6:0]  HOP_DONE = 7'd127;
  localparam logic [33:0] DEFAULTS = {16'h0640, 16'h0640, 2'b11};
  localparam int          CLEAR_CYCLES = 130;

  // clocks: ring_clk starts at an odd offset, so its edges drift across the clk edges
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real  core_period = 0.833;

  initial begin
    if ($value$plusargs("core_period=%f", core_period)) begin
      $display("core period %0.3f ns", core_period);
    end
    forever #(core_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.237;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // resets through the synchronizers of the top
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic reset;
  logic ring_reset;

  ilf_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .reset       (reset)
  );

  ilf_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .reset       (ring_reset)
  );

  // units
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_refresh;
  logic [15:0] cfg_lambda_luma;
  logic [15:0] cfg_lambda_chroma;
  logic [1:0]  cfg_sao_enable;
  logic        status_req;
  logic        status_ack;
  logic [15:0] status_ctu_count;
  logic [15:0] status_flags;
  logic [15:0] lambda_luma;
  logic [15:0] lambda_chroma;
  logic [1:0]  sao_enable;
  logic        settings_valid;
  logic        ctu_done = 1'b0;
  logic        sequence_error = 1'b0;
  logic        clear_done = 1'b0;

  ilf_ring_node u_node (
    .ring_clk          (ring_clk),
    .reset             (ring_reset),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_refresh       (cfg_refresh),
    .cfg_lambda_luma   (cfg_lambda_luma),
    .cfg_lambda_chroma (cfg_lambda_chroma),
    .cfg_sao_enable    (cfg_sao_enable),
    .status_req        (status_req),
    .status_ack        (status_ack),
    .status_ctu_count  (status_ctu_count),
    .status_flags      (status_flags)
  );

  ilf_config_sync u_config (
    .clk               (clk),
    .reset             (reset),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_refresh       (cfg_refresh),
    .cfg_lambda_luma   (cfg_lambda_luma),
    .cfg_lambda_chroma (cfg_lambda_chroma),
    .cfg_sao_enable    (cfg_sao_enable),
    .lambda_luma       (lambda_luma),
    .lambda_chroma     (lambda_chroma),
    .sao_enable        (sao_enable),
    .settings_valid    (settings_valid),
    .ctu_done          (ctu_done),
    .sequence_error    (sequence_error),
    .clear_done        (clear_done),
    .status_req        (status_req),
    .status_ack        (status_ack),
    .status_ctu_count  (status_ctu_count),
    .status_flags      (status_flags)
  );

  int errors = 0;
  bit checking = 1'b0;

  task automatic fail(string message);
    $display("ERROR at %0t: %s", $realtime, message);
    errors++;
  endtask

  // register model of the ring side
  logic [33:0] staged = DEFAULTS;
  bit          staged_seen [logic [33:0]];
  logic [31:0] ring_queue [$];
  bit          ring_sent = 1'b0;
  logic [31:0] ring_sent_word;
  bit          reset_before_edge = 1'b1;
  int          ring_words = 0;
  int          ring_reads = 0;
  logic [15:0] last_count_read;
  logic [15:0] last_status_read;
  bit          ring_background = 1'b0;

  // core status history: every pair the core has held, and the ring defaults
  bit          status_seen [logic [16:0]];

  function automatic logic [15:0] setting_value(logic [7:0] address);
    case (address)
      LAMBDA_LUMA:   return staged[33:18];
      LAMBDA_CHROMA: return staged[17:2];
      SAO_ENABLE:    return {14'd0, staged[1:0]};
      default:       return 16'd0;
    endcase
  endfunction

  task automatic check_word(logic [31:0] word, bit reset_at_edge);
    logic [6:0]  hop = word[31:25];
    logic        read = word[24];
    logic [7:0]  address = word[23:16];
    logic [31:0] expected;

    if (reset_at_edge || ring_reset) begin
      if (ring_out_valid) begin
        fail($sformatf("ring_out_valid during ring reset with %h", ring_out_data));
      end
      return;
    end
    if (!ring_out_valid) begin
      fail($sformatf("word %h not forwarded", word));
      return;
    end
    ring_words++;
    if (hop == HOP_DONE) begin
      expected = word;
    end else if (hop != 7'd0) begin
      expected = {hop - 7'd1, word[24:0]};
    end else if (read && (address == CTU_COUNT || address == STATUS)) begin
      if (ring_out_data[31:16] !== {HOP_DONE, word[24:16]}) begin
        fail($sformatf("status read %h came back as %h", word, ring_out_data));
      end
      if (address == CTU_COUNT) begin
        last_count_read = ring_out_data[15:0];
      end else begin
        last_status_read = ring_out_data[15:0];
        if (ring_out_data[15:1] != 15'd0) begin
          fail($sformatf("STATUS read %h", ring_out_data[15:0]));
        end
      end
      ring_reads++;
      return;
    end else if (read) begin
      expected = {HOP_DONE, word[24:16], setting_value(address)};
      ring_reads++;
    end else begin
      expected = {HOP_DONE, word[24:0]};
    end
    if (ring_out_data !== expected) begin
      fail($sformatf("word %h came back as %h, expected %h", word, ring_out_data, expected));
    end
    if (hop == 7'd0 && !read) begin
      case (address)
        LAMBDA_LUMA:   staged[33:18] = word[15:0];
        LAMBDA_CHROMA: staged[17:2] = word[15:0];
        SAO_ENABLE:    staged[1:0] = word[1:0];
        default:       ;
      endcase
    end
  endtask

  // the word presented at one falling edge is taken at the next rising edge and checked at the falling edge after
  always @(negedge ring_clk) begin
    if (ring_sent) begin
      check_word(ring_sent_word, reset_before_edge);
    end else if (ring_out_valid) begin
      fail("ring_out_valid without a word");
    end
    if (reset_before_edge || ring_reset) begin
      staged = DEFAULTS;
    end
    staged_seen[staged] = 1'b1;
    reset_before_edge = ring_reset;
    if (ring_queue.size() > 0) begin
      ring_sent = 1'b1;
      ring_sent_word = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = ring_sent_word;
    end else if (ring_background) begin
      ring_sent = 1'b1;
      ring_sent_word = quiet_word();
      ring_in_valid = 1'b1;
      ring_in_data = ring_sent_word;
    end else begin
      ring_sent = 1'b0;
      ring_in_valid = 1'b0;
      ring_in_data = $urandom();
    end
  end

  // reads and words for other nodes, which leave the settings alone
  function automatic logic [31:0] quiet_word();
    logic [31:0] noise = $urandom();
    if (noise[0]) begin
      return {7'd0, 1'b1, 5'd0, noise[3:1], noise[31:16]};
    end
    return {7'(1 + 32'(noise[7:1]) % 127), noise[24:0]};
  endfunction

  function automatic logic [31:0] word(logic [6:0] hop, logic read, logic [7:0] address, logic [15:0] data);
    return {hop, read, address, data};
  endfunction

  task automatic ring_flush();
    while (ring_queue.size() > 0 || (ring_sent && !ring_background)) begin
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
  endtask

  task automatic read_all();
    ring_queue.push_back(word(7'd0, 1'b1, LAMBDA_LUMA, 16'($urandom())));
    ring_queue.push_back(word(7'd0, 1'b1, LAMBDA_CHROMA, 16'($urandom())));
    ring_queue.push_back(word(7'd0, 1'b1, SAO_ENABLE, 16'($urandom())));
    ring_queue.push_back(word(7'd0, 1'b1, CTU_COUNT, 16'($urandom())));
    ring_queue.push_back(word(7'd0, 1'b1, STATUS, 16'($urandom())));
  endtask

  function automatic logic [31:0] random_word();
    logic [31:0] noise = $urandom();
    logic [7:0] address;
    case (noise[2:0])
      3'd0: address = LAMBDA_LUMA;
      3'd1: address = LAMBDA_CHROMA;
      3'd2: address = SAO_ENABLE;
      3'd3: address = CTU_COUNT;
      3'd4: address = STATUS;
      3'd5: address = 8'h03;
      3'd6: address = 8'h12;
      default: address = 8'(noise[31:24]);
    endcase
    case (noise[5:3])
      3'd0, 3'd1, 3'd2, 3'd3: return word(7'd0, noise[6], address, 16'($urandom()));
      3'd4: return word(HOP_DONE, noise[6], address, 16'($urandom()));
      3'd5: return word(7'd1, noise[6], address, 16'($urandom()));
      3'd6: return word(7'd126, noise[6], address, 16'($urandom()));
      default: return word(7'(1 + 32'(noise[15:9]) % 126), noise[6], address, 16'($urandom()));
    endcase
  endfunction

  // settings seen by the core: always a whole staged copy, taken within three cycles of the synchronized request
  logic [33:0] core_settings;
  logic [33:0] core_settings_before;
  int          request_age = -1;

  assign core_settings = {lambda_luma, lambda_chroma, sao_enable};

  always @(posedge clk) begin
    core_settings_before <= core_settings;
    if (checking && settings_valid && core_settings !== core_settings_before && !staged_seen.exists(core_settings)) begin
      fail($sformatf("core settings %h were never staged", core_settings));
    end
    if (u_config.cfg_req_sync && request_age < 0) begin
      request_age = 0;
    end else if (!u_config.cfg_req_sync) begin
      request_age = -1;
    end else if (request_age >= 0) begin
      request_age++;
    end
    if (request_age == 3 && core_settings !== {cfg_lambda_luma, cfg_lambda_chroma, cfg_sao_enable}) begin
      fail("settings not copied within three cycles of the synchronized request");
    end
  end

  // the held words of either side must stay still while the other side is in the handshake, reset included
  logic [33:0] ring_held_previous;
  bit          core_busy_previous = 1'b0;
  logic [16:0] core_held_previous;
  bit          ring_busy_previous = 1'b0;

  always @(posedge ring_clk) begin
    if (checking && core_busy_previous && ring_held_previous !== {cfg_lambda_luma, cfg_lambda_chroma, cfg_sao_enable}) begin
      fail("ring held settings changed while the core may be copying them");
    end
    ring_held_previous = {cfg_lambda_luma, cfg_lambda_chroma, cfg_sao_enable};
    core_busy_previous = u_config.cfg_req_sync || cfg_ack;
    if (checking && !ring_reset && !status_seen.exists({u_node.status_count, u_node.status_error})) begin
      fail($sformatf("ring status copy %h %b was never held by the core", u_node.status_count, u_node.status_error));
    end
  end

  always @(posedge clk) begin
    if (checking && ring_busy_previous && core_held_previous !== {status_ctu_count, status_flags[0]}) begin
      fail("core held status changed while the ring may be copying it");
    end
    core_held_previous = {status_ctu_count, status_flags[0]};
    ring_busy_previous = u_node.status_req_sync || status_ack;
    if (checking && status_flags[15:1] !== 15'd0) begin
      fail("status flags beyond bit 0");
    end
    if (checking) begin
      status_seen[{status_ctu_count, status_flags[0]}] = 1'b1;
    end
  end

  // core side traffic: a pulse per SAO word, the band clear after each reset
  bit ctu_traffic = 1'b0;
  bit ctu_force = 1'b0;
  int ctu_expected = 0;
  bit error_expected = 1'b0;
  int clear_count = 0;

  always @(posedge clk) begin
    if (reset) begin
      ctu_expected = 0;
      error_expected = 1'b0;
      clear_count = 0;
    end else begin
      if (ctu_done) begin
        ctu_expected++;
      end
      if (sequence_error) begin
        error_expected = 1'b1;
      end
      if (clear_count < CLEAR_CYCLES) begin
        clear_count++;
      end
    end
  end

  always @(negedge clk) begin
    clear_done <= !reset && clear_count >= CLEAR_CYCLES;
    ctu_done <= ctu_force || (ctu_traffic && ($urandom_range(0, 7) == 0));
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_settled();
    int waited = 0;
    while ((cfg_req || cfg_ack || u_node.settings_written || core_settings !== staged || !settings_valid) && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (core_settings !== staged || !settings_valid) begin
      fail($sformatf("core settings %h do not settle to the staged %h", core_settings, staged));
    end
  endtask

  task automatic check_count();
    wait (clear_done);
    ring_cycles(30);
    ring_queue.push_back(word(7'd0, 1'b1, CTU_COUNT, 16'($urandom())));
    ring_queue.push_back(word(7'd0, 1'b1, STATUS, 16'($urandom())));
    ring_flush();
    if (last_count_read != 16'(ctu_expected) || last_status_read[0] != error_expected) begin
      fail($sformatf("CTU_COUNT %0d STATUS %h, expected %0d and %b", last_count_read, last_status_read, ctu_expected,
                     error_expected));
    end
  endtask

  task automatic core_reset(int low_cycles);
    #0.13 rst_n = 1'b0;
    core_cycles(low_cycles);
    #0.29 rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int low_cycles);
    #0.71 ring_rst_n = 1'b0;
    ring_cycles(low_cycles);
    #1.3 ring_rst_n = 1'b1;
  endtask

  initial begin
    logic [33:0] previous;
    logic [33:0] written;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    status_seen[17'd0] = 1'b1;

    // both resets for four ring cycles, then the first copy of the defaults
    ring_cycles(4);
    #0.3 rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (!ring_reset && !reset);
    checking = 1'b1;
    wait (settings_valid);
    if (core_settings !== DEFAULTS) begin
      fail($sformatf("first copy %h is not the defaults", core_settings));
    end
    read_all();
    ring_flush();

    // back-to-back words of every kind, then a read of every register
    ctu_traffic = 1'b1;
    for (int n = 0; n < 400; n++) begin
      ring_queue.push_back(random_word());
    end
    ring_flush();
    read_all();
    ring_flush();
    wait_settled();
    ctu_traffic = 1'b0;
    check_count();
    @(negedge clk);
    sequence_error = 1'b1;
    @(negedge clk);
    sequence_error = 1'b0;
    check_count();
    ctu_traffic = 1'b1;
    for (int n = 0; n < 40; n++) begin
      ring_queue.push_back(word(7'd0, 1'b0, 8'(n % 3), 16'($urandom())));
    end
    ring_flush();
    wait_settled();
    ctu_traffic = 1'b0;
    check_count();
    $display("back to back: %0d words, %0d reads, CTU_COUNT %0d", ring_words, ring_reads, last_count_read);

    // ring reset alone once settled: the core keeps its settings, the ring returns to its defaults
    ctu_traffic = 1'b1;
    ring_queue.push_back(word(7'd0, 1'b0, LAMBDA_LUMA, 16'h1234));
    ring_queue.push_back(word(7'd0, 1'b0, LAMBDA_CHROMA, 16'h0567));
    ring_queue.push_back(word(7'd0, 1'b0, SAO_ENABLE, 16'h0002));
    ring_flush();
    wait_settled();
    previous = core_settings;
    ring_background = 1'b1;
    ring_reset_pulse(4);
    wait (!ring_reset);
    ring_background = 1'b0;
    ring_queue.push_back(word(7'd0, 1'b1, LAMBDA_LUMA, 16'h0));
    read_all();
    ring_flush();
    ring_cycles(100);
    if (core_settings !== previous) begin
      fail($sformatf("ring reset changed the core settings from %h to %h", previous, core_settings));
    end

    // ring reset during a settings transfer, at a range of delays after the write
    for (int delay = 0; delay < 12; delay++) begin
      previous = core_settings;
      ring_queue.push_back(word(7'd0, 1'b0, 8'(delay % 3), 16'($urandom())));
      ring_flush();
      written = staged;
      ring_background = 1'b1;
      ring_cycles(delay);
      ring_reset_pulse(3);
      ring_cycles(60);
      ring_background = 1'b0;
      ring_flush();
      if (core_settings !== previous && core_settings !== written) begin
        fail($sformatf("after a ring reset %0d cycles into a transfer the core holds %h, not %h or %h", delay,
                       core_settings, previous, written));
      end
      if (cfg_req || cfg_ack) begin
        fail("a ring reset started a settings transfer");
      end
    end
    ring_queue.push_back(word(7'd0, 1'b0, LAMBDA_CHROMA, 16'h0abc));
    ring_flush();
    wait_settled();
    ctu_traffic = 1'b0;
    check_count();
    $display("ring resets: %0d words, CTU_COUNT %0d", ring_words, last_count_read);

    // core reset alone: the ring keeps its registers and the core fetches them again; a pulse in the first cycle
    // after release is counted
    ctu_traffic = 1'b1;
    previous = staged;
    core_reset(5);
    wait (!reset);
    ctu_force = 1'b1;
    @(negedge clk);
    #0.01 ctu_force = 1'b0;
    wait (settings_valid);
    if (core_settings !== previous) begin
      fail($sformatf("core fetched %h after its reset, the ring holds %h", core_settings, previous));
    end
    ctu_traffic = 1'b0;
    check_count();
    read_all();
    ring_flush();

    // core reset during status copies, at a range of delays after the request
    ctu_traffic = 1'b1;
    for (int delay = 0; delay < 24; delay++) begin
      wait (status_req);
      core_cycles(delay);
      core_reset(3);
      ring_queue.push_back(word(7'd0, 1'b0, 8'(delay % 3), 16'($urandom())));
      core_cycles(200 + $urandom_range(0, 40));
    end
    ctu_traffic = 1'b0;
    wait_settled();
    check_count();

    // ring reset during a status copy; the core must answer the falling acknowledge while the ring is still in
    // reset, which holds at the real clocks but not with the core below the ring clock
    ctu_traffic = 1'b1;
    for (int delay = 0; delay < 6 && core_period < 5.0; delay++) begin
      wait (status_req);
      ring_background = 1'b1;
      ring_cycles(delay);
      ring_reset_pulse(3);
      ring_background = 1'b0;
      core_cycles(300);
    end
    ctu_traffic = 1'b0;
    check_count();
    $display("core resets: %0d words, CTU_COUNT %0d, %0d status words held", ring_words, last_count_read,
             status_seen.size());

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
