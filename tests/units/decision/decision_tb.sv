module decision_tb;

  parameter int LANES = 2;
  localparam int MAX_CTUS = 4096;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             scan_en = 1'b0;
  logic             snap_valid = 1'b0;
  logic [31:0]      snap_ctu = '0;
  logic [48*13-1:0] eo_count = '0;
  logic [48*24-1:0] eo_sum = '0;
  logic             band_read;
  logic [5:0]       band_address;
  logic [255:0]     band_data = '0;
  logic             band_data_valid = 1'b0;
  logic             snap_release;
  logic [15:0]      lambda_luma = '0;
  logic [15:0]      lambda_chroma = '0;
  logic [1:0]       sao_enable = '0;
  logic             param_valid;
  logic [127:0]     param_data;
  logic             param_ready;
  logic             sao_valid;
  logic [127:0]     sao_data;
  logic             sao_ready = 1'b0;
  logic             ctu_done;

  ilf_decision #(
    .DECISION_LANES (LANES)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .snap_valid      (snap_valid),
    .snap_ctu        (snap_ctu),
    .eo_count        (eo_count),
    .eo_sum          (eo_sum),
    .band_read       (band_read),
    .band_address    (band_address),
    .band_data       (band_data),
    .band_data_valid (band_data_valid),
    .snap_release    (snap_release),
    .lambda_luma     (lambda_luma),
    .lambda_chroma   (lambda_chroma),
    .sao_enable      (sao_enable),
    .param_valid     (param_valid),
    .param_data      (param_data),
    .param_ready     (param_ready)
  );

  ilf_sao_out u_sao_out (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .param_valid (param_valid),
    .param_data  (param_data),
    .param_ready (param_ready),
    .sao_valid   (sao_valid),
    .sao_data    (sao_data),
    .sao_ready   (sao_ready),
    .ctu_done    (ctu_done)
  );

  always #1 clk = ~clk;

  // vectors
  logic [31:0]  meta [1];
  logic [55:0]  ctu_word [MAX_CTUS];
  logic [39:0]  edge_word [MAX_CTUS*48];
  logic [255:0] band_word [MAX_CTUS*64];
  logic [127:0] expect_word [MAX_CTUS];

  // run state
  int unsigned  seed = 1;
  int           ready_percent = 70;
  int           ctus;
  int           errors = 0;
  int           cycle = 0;
  logic [255:0] band_memory [64];
  logic         band_taken [64];
  int           reads_in_ctu = 0;
  logic [127:0] expected [$];
  logic [127:0] optional_word;
  logic         optional_valid = 1'b0;
  int           words_checked = 0;
  int           done_pulses = 0;
  int           words_left_port = 0;
  logic [255:0] return_data;
  logic         return_valid = 1'b0;
  int           start_cycle = -1;
  int           longest = 0;
  longint       total_cycles = 0;
  int           decisions = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 10)
      $fatal(1, "too many errors");
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // as in ilf_stats: the macro answers the edge after band_read, and band_data is registered once more
  always @(posedge clk) begin
    band_data_valid <= return_valid;
    band_data <= return_data;
    return_valid <= 1'b0;
    if (!reset && band_read) begin
      if (!snap_valid)
        fail("band read without a snapshot");
      if (band_taken[band_address])
        fail($sformatf("band word %0d read twice", band_address));
      return_data <= band_memory[band_address];
      return_valid <= 1'b1;
      band_taken[band_address] = 1'b1;
      band_memory[band_address] = '0;
      reads_in_ctu++;
    end
    if (reset) begin
      return_valid <= 1'b0;
      band_data_valid <= 1'b0;
    end
  end

  // output port
  always @(posedge clk) begin
    if (reset) begin
      if (sao_valid)
        fail("sao_valid during reset");
    end else begin
      if (ctu_done)
        done_pulses++;
      if (sao_valid && sao_ready) begin
        words_left_port++;
        if (expected.size() == 0 && optional_valid && sao_data === optional_word) begin
          optional_valid <= 1'b0;
        end else if (expected.size() == 0) begin
          fail("unexpected sao word");
        end else begin
          if (sao_data !== expected[0])
            fail($sformatf("sao word %0d: got %032x expected %032x", words_checked, sao_data, expected[0]));
          void'(expected.pop_front());
          words_checked++;
        end
      end
    end
  end

  always @(negedge clk)
    sao_ready <= ($urandom % 100) < ready_percent;

  // decision time, from the start of a decision to its word offered
  logic offered = 1'b0;

  always @(posedge clk) begin
    offered <= param_valid;
    if (reset) begin
      start_cycle <= -1;
    end else begin
      if (dut.start)
        start_cycle <= cycle;
      if (param_valid && !offered && start_cycle >= 0) begin
        if (cycle - start_cycle > longest)
          longest = cycle - start_cycle;
        total_cycles += longint'(cycle) - longint'(start_cycle);
        decisions++;
      end
    end
  end

  task automatic scramble_snapshot();
    for (int n = 0; n < 48; n++) begin
      eo_count[13*n +: 13] = 13'($urandom);
      eo_sum[24*n +: 24] = 24'($urandom);
    end
    snap_ctu = $urandom;
  endtask

  task automatic present(int index);
    logic [55:0] word;
    word = ctu_word[index];
    snap_ctu = {12'd0, word[19:0]};
    sao_enable = word[21:20];
    lambda_chroma = word[37:22];
    lambda_luma = word[53:38];
    for (int n = 0; n < 48; n++) begin
      eo_count[13*n +: 13] = edge_word[48*index+n][36:24];
      eo_sum[24*n +: 24] = edge_word[48*index+n][23:0];
    end
    for (int a = 0; a < 64; a++) begin
      band_memory[a] = band_word[64*index+a];
      band_taken[a] = 1'b0;
    end
    reads_in_ctu = 0;
    snap_valid = 1'b1;
  endtask

  task automatic apply_reset();
    @(negedge clk);
    reset = 1'b1;
    snap_valid = 1'b0;
    scramble_snapshot();
    expected.delete();
    optional_valid = 1'b0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    words_left_port = 0;
    done_pulses = 0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($urandom(seed));
    $readmemh("vectors/meta.hex", meta);
    ctus = meta[0];
    $readmemh("vectors/ctu.hex", ctu_word, 0, ctus - 1);
    $readmemh("vectors/edge.hex", edge_word, 0, 48 * ctus - 1);
    $readmemh("vectors/band.hex", band_word, 0, 64 * ctus - 1);
    $readmemh("vectors/expect.hex", expect_word, 0, ctus - 1);
    scramble_snapshot();

    for (int i = 0; i < ctus; i++) begin
      logic [55:0] word;
      int gap;
      word = ctu_word[i];
      if (word[54]) begin
        wait (expected.size() == 0);
        if (done_pulses != words_left_port) begin
          repeat (2) @(negedge clk);
          if (done_pulses != words_left_port)
            fail($sformatf("ctu_done pulses %0d for %0d words", done_pulses, words_left_port));
        end
        apply_reset();
      end

      gap = $urandom % 4;
      repeat (gap) @(negedge clk);
      if (word[55]) begin
        wait (expected.size() == 0);
        @(negedge clk);
      end
      present(i);
      if (!word[55]) begin
        expected.push_back(expect_word[i]);
      end else begin
        optional_word = expect_word[i];
        optional_valid = 1'b1;
      end

      // the settings inputs are a pending copy, so they may change once the decision has started
      @(posedge clk iff band_read);
      @(negedge clk);
      lambda_luma = 16'($urandom);
      lambda_chroma = 16'($urandom);
      sao_enable = 2'($urandom);

      // a ctu dropped by the next reset, at any point of its decision
      if (word[55]) begin
        int wait_cycles;
        logic released;
        wait_cycles = $urandom % 300;
        released = 1'b0;
        for (int c = 0; c < wait_cycles && !released; c++) begin
          @(posedge clk);
          released = snap_release;
        end
        @(negedge clk);
        if (released) begin
          snap_valid = 1'b0;
          scramble_snapshot();
        end
        continue;
      end

      @(posedge clk iff snap_release);
      if (reads_in_ctu != 64)
        fail($sformatf("snapshot released after %0d band reads", reads_in_ctu));
      @(negedge clk);
      snap_valid = 1'b0;
      scramble_snapshot();
      @(posedge clk);
      if (snap_release)
        fail("snap_release longer than one cycle");
    end

    wait (expected.size() == 0);
    repeat (4) @(negedge clk);
    if (done_pulses != words_left_port)
      fail($sformatf("ctu_done pulses %0d for %0d words", done_pulses, words_left_port));
    $display("FIGURE decision_cycles_longest %0d", longest);
    $display("FIGURE decision_cycles_mean %0d", decisions != 0 ? int'(total_cycles / longint'(decisions)) : 0);
    if (errors == 0)
      $display("PASS lanes %0d: %0d words checked", LANES, words_checked);
    else
      $display("FAIL lanes %0d: %0d errors", LANES, errors);
    $finish;
  end

  initial begin
    #(2 * 2000000);
    $fatal(1, "watchdog");
  end

endmodule
