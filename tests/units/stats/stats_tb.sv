module stats_tb;

  typedef struct {
    logic [1:0] component;
    logic [9:0] sample [4];
    logic [9:0] original [4];
    logic [9:0] neighbor [4][8];
    logic       available [4][4];
    logic       last;
  } group_t;

  typedef struct {
    int          edge_count [48];
    int          edge_sum [48];
    int          band_count [4][3][32];
    int          band_sum [4][3][32];
    logic [19:0] ctu;
  } ctu_t;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         reset_before = 1'b0;
  logic         scan_en = 1'b0;
  logic         lane_valid = 1'b0;
  logic         lane_ready;
  logic [1:0]   lane_component = '0;
  logic [39:0]  lane_sample = '0;
  logic [39:0]  lane_original = '0;
  logic [319:0] lane_neighbors = '0;
  logic [15:0]  lane_available = '0;
  logic         lane_last = 1'b0;
  logic [31:0]  lane_ctu = '0;
  logic         snap_valid;
  logic         snap_release = 1'b0;
  logic [31:0]  snap_ctu;
  logic [48*13-1:0] eo_count;
  logic [48*24-1:0] eo_sum;
  logic         band_read = 1'b0;
  logic [5:0]   band_address = '0;
  logic [255:0] band_data;
  logic         band_data_valid;
  logic         clear_done;

  ilf_stats dut (.*);

  always #500 clk = ~clk;

  // run settings
  int unsigned seed = 1;
  int ctu_target = 40;
  int reset_count = 2;
  int gap_percent = 20;
  int decision_speed = 70;

  // generator
  group_t group;
  int     groups_left;
  int     luma_left;
  int     cb_left;
  int     cr_left;
  int     hot_band;
  int     ctu_kind;
  logic [19:0] ctu_header;

  // reference
  ctu_t   building;
  ctu_t   closed [$];
  int     ctus_accepted;
  int     ctus_checked;
  int     errors;

  // decision
  int     decision_state;
  ctu_t   deciding;
  int     read_order [64];
  int     reads_issued;
  logic [63:0] expected_word [4][64];
  logic [255:0] pending_word [$];
  int     pending_cycle [$];
  logic [255:0] pending_entry;
  int     read_cycle [64];

  // coverage
  int     cycle;
  int     bypass_main_hits;
  int     bypass_cr_hits;
  int     squashed_reads;
  int     close_waits;
  int     close_stalls;
  int     rereads;
  int     clear_cycles;
  int     resets_done;
  int     reset_threshold [4];

  logic [3:0] zero_write_overlap;
  assign zero_write_overlap[0] = dut.zero_write & dut.u_band_stats_0.write_valid;
  assign zero_write_overlap[1] = dut.zero_write & dut.u_band_stats_1.write_valid;
  assign zero_write_overlap[2] = dut.zero_write & dut.u_band_stats_2.write_valid;
  assign zero_write_overlap[3] = dut.zero_write & dut.u_band_stats_3.write_valid;

  function automatic int random_below(int limit);
    return int'($urandom_range(limit - 1, 0));
  endfunction

  function automatic logic [9:0] near(logic [9:0] value);
    int offset;
    int result;
    offset = random_below(5) - 2;
    if (random_below(4) == 0)
      return 10'(random_below(1024));
    result = int'(value) + offset;
    if (result < 0)
      result = 0;
    if (result > 1023)
      result = 1023;
    return 10'(result);
  endfunction

  function automatic int category_of(logic [9:0] v, logic [9:0] a, logic [9:0] b);
    int e;
    e = (v > a ? 1 : 0) - (v < a ? 1 : 0) + (v > b ? 1 : 0) - (v < b ? 1 : 0);
    case (e)
      -2: return 1;
      -1: return 2;
      1: return 3;
      2: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic void clear_ctu(ref ctu_t item);
    for (int n = 0; n < 48; n++) begin
      item.edge_count[n] = 0;
      item.edge_sum[n] = 0;
    end
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 3; c++)
        for (int band = 0; band < 32; band++) begin
          item.band_count[k][c][band] = 0;
          item.band_sum[k][c][band] = 0;
        end
  endfunction

  // full ctus at the widest sums, full random ctus, and short ones that stress the close
  task automatic start_ctu();
    ctu_kind = random_below(10);
    if (ctu_kind == 0 || ctu_kind == 1 || ctu_kind == 2) begin
      luma_left = 1024;
      cb_left = 256;
      cr_left = 256;
    end else begin
      luma_left = random_below(12);
      cb_left = random_below(12);
      cr_left = random_below(12);
    end
    if (luma_left + cb_left + cr_left == 0)
      luma_left = 1;
    groups_left = luma_left + cb_left + cr_left;
    hot_band = random_below(32);
    ctu_header = 20'($urandom);
  endtask

  task automatic next_group();
    int pick;
    int value;
    if (groups_left == 0)
      start_ctu();
    pick = random_below(groups_left);
    if (pick < luma_left) begin
      group.component = 2'd0;
      luma_left--;
    end else if (pick < luma_left + cb_left) begin
      group.component = 2'd1;
      cb_left--;
    end else begin
      group.component = 2'd2;
      cr_left--;
    end
    groups_left--;
    group.last = groups_left == 0;
    for (int k = 0; k < 4; k++) begin
      if (ctu_kind == 0) begin
        group.sample[k] = 10'd0;
        group.original[k] = 10'd1023;
        for (int n = 0; n < 8; n++)
          group.neighbor[k][n] = 10'd1023;
        for (int d = 0; d < 4; d++)
          group.available[k][d] = 1'b1;
      end else if (ctu_kind == 1) begin
        group.sample[k] = 10'd1023;
        group.original[k] = 10'd0;
        for (int n = 0; n < 8; n++)
          group.neighbor[k][n] = 10'd0;
        for (int d = 0; d < 4; d++)
          group.available[k][d] = 1'b1;
      end else begin
        if (random_below(3) != 0)
          value = hot_band * 32 + random_below(32);
        else
          value = random_below(1024);
        group.sample[k] = 10'(value);
        group.original[k] = random_below(2) == 0 ? near(group.sample[k]) : 10'(random_below(1024));
        for (int n = 0; n < 8; n++)
          group.neighbor[k][n] = near(group.sample[k]);
        for (int d = 0; d < 4; d++)
          group.available[k][d] = random_below(8) != 0;
      end
    end
  endtask

  task automatic drive_group();
    lane_component <= group.component;
    lane_last <= group.last;
    lane_ctu <= {12'd0, ctu_header};
    for (int k = 0; k < 4; k++) begin
      lane_sample[10*k +: 10] <= group.sample[k];
      lane_original[10*k +: 10] <= group.original[k];
      for (int n = 0; n < 8; n++)
        lane_neighbors[80*k+10*n +: 10] <= group.neighbor[k][n];
      for (int d = 0; d < 4; d++)
        lane_available[4*k+d] <= group.available[k][d];
    end
  endtask

  task automatic account_group();
    int difference;
    int category;
    int band;
    for (int k = 0; k < 4; k++) begin
      difference = int'(group.original[k]) - int'(group.sample[k]);
      for (int d = 0; d < 4; d++) begin
        if (group.available[k][d]) begin
          category = category_of(group.sample[k], group.neighbor[k][2*d], group.neighbor[k][2*d+1]);
          if (category != 0) begin
            building.edge_count[16*group.component+4*d+category-1]++;
            building.edge_sum[16*group.component+4*d+category-1] += difference;
          end
        end
      end
      band = int'(group.sample[k]) >> 5;
      building.band_count[k][group.component][band]++;
      building.band_sum[k][group.component][band] += difference;
    end
    if (group.last) begin
      building.ctu = ctu_header;
      closed.push_back(building);
      clear_ctu(building);
      ctus_accepted++;
    end
  endtask

  function automatic logic [63:0] band_word(ref ctu_t item, input int lane, input int address);
    logic [23:0] luma_sum;
    logic [15:0] luma_count;
    logic [19:0] cb_sum;
    logic [11:0] cb_count;
    logic [19:0] cr_sum;
    logic [11:0] cr_count;
    if (address < 32) begin
      luma_sum = 24'(item.band_sum[lane][0][address]);
      luma_count = 16'(item.band_count[lane][0][address]);
      return {24'd0, luma_count, luma_sum};
    end
    cb_sum = 20'(item.band_sum[lane][1][address-32]);
    cb_count = 12'(item.band_count[lane][1][address-32]);
    cr_sum = 20'(item.band_sum[lane][2][address-32]);
    cr_count = 12'(item.band_count[lane][2][address-32]);
    return {cr_count, cr_sum, cb_count, cb_sum};
  endfunction

  task automatic check_snapshot();
    logic [12:0] count;
    logic [23:0] sum;
    if (closed.size() == 0) begin
      $display("ERROR cycle %0d: snapshot with no closed ctu", cycle);
      errors++;
      return;
    end
    deciding = closed.pop_front();
    if (snap_ctu !== {12'd0, deciding.ctu}) begin
      $display("ERROR cycle %0d: ctu %0d header %h, expected %h", cycle, ctus_checked, snap_ctu, deciding.ctu);
      errors++;
    end
    for (int n = 0; n < 48; n++) begin
      count = 13'(deciding.edge_count[n]);
      sum = 24'(deciding.edge_sum[n]);
      if (eo_count[13*n +: 13] !== count || eo_sum[24*n +: 24] !== sum) begin
        $display("ERROR cycle %0d: ctu %0d edge bin %0d count %0d sum %0d, expected %0d %0d", cycle, ctus_checked, n,
                 eo_count[13*n +: 13], $signed(eo_sum[24*n +: 24]), count, $signed(sum));
        errors++;
      end
    end
    for (int k = 0; k < 4; k++)
      for (int a = 0; a < 64; a++)
        expected_word[k][a] = band_word(deciding, k, a);
    for (int a = 0; a < 64; a++) begin
      read_order[a] = a;
      read_cycle[a] = -10;
    end
    read_order.shuffle();
    reads_issued = 0;
    ctus_checked++;
  endtask

  task automatic issue_read(int address);
    band_read <= 1'b1;
    band_address <= 6'(address);
    for (int k = 0; k < 4; k++)
      pending_entry[64*k +: 64] = expected_word[k][address];
    pending_word.push_back(pending_entry);
    pending_cycle.push_back(cycle + 1);
    for (int k = 0; k < 4; k++)
      expected_word[k][address] = '0;
    read_cycle[address] = cycle;
  endtask

  // decision: check the snapshot, read the 64 words in random order, release
  task automatic step_decision();
    int address;
    band_read <= 1'b0;
    snap_release <= 1'b0;
    case (decision_state)
      0: begin
        if (snap_valid && random_below(100) < decision_speed) begin
          check_snapshot();
          decision_state = 1;
        end
      end
      1: begin
        if (random_below(100) < decision_speed) begin
          address = read_order[reads_issued];
          issue_read(address);
          reads_issued++;
          if (reads_issued == 64) begin
            decision_state = 2;
            if (random_below(2) == 0) begin
              snap_release <= 1'b1;
              decision_state = 3;
            end
          end
        end else if (reads_issued > 0 && random_below(10) == 0) begin
          address = read_order[random_below(reads_issued)];
          if (cycle - read_cycle[address] >= 2) begin
            issue_read(address);
            rereads++;
          end
        end
      end
      2: begin
        if (random_below(100) < decision_speed) begin
          snap_release <= 1'b1;
          decision_state = 3;
        end
      end
      default: begin
        decision_state = 0;
      end
    endcase
  endtask

  task automatic check_band_data();
    if (band_data_valid) begin
      if (pending_word.size() == 0) begin
        $display("ERROR cycle %0d: band data with no read", cycle);
        errors++;
      end else begin
        pending_entry = pending_word.pop_front();
        if (cycle - pending_cycle.pop_front() != 2) begin
          $display("ERROR cycle %0d: band data not two cycles after its read", cycle);
          errors++;
        end
        for (int k = 0; k < 4; k++) begin
          if (band_data[64*k +: 64] !== pending_entry[64*k +: 64]) begin
            $display("ERROR cycle %0d: ctu %0d lane %0d band word %h, expected %h", cycle, ctus_checked - 1, k,
                     band_data[64*k +: 64], pending_entry[64*k +: 64]);
            errors++;
          end
        end
      end
    end else if (pending_word.size() != 0 && cycle - pending_cycle[0] >= 2) begin
      $display("ERROR cycle %0d: band data missing", cycle);
      errors++;
      pending_word.delete(0);
      pending_cycle.delete(0);
    end
  endtask

  task automatic restart();
    closed.delete();
    clear_ctu(building);
    pending_word.delete();
    pending_cycle.delete();
    decision_state = 0;
    groups_left = 0;
    ctus_accepted = ctus_checked;
    lane_valid <= 1'b0;
    band_read <= 1'b0;
    snap_release <= 1'b0;
    next_group();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ctus=%d", ctu_target));
    void'($value$plusargs("resets=%d", reset_count));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("speed=%d", decision_speed));
    void'($urandom(seed));
    clear_ctu(building);
    for (int r = 0; r < 4; r++)
      reset_threshold[r] = r < reset_count ? (r + 1) * ctu_target / (reset_count + 1) : ctu_target + 1;
    next_group();
  end

  always @(posedge clk) begin
    cycle++;
    reset_before <= reset;

    // protocol
    if (band_read && lane_ready) begin
      $display("ERROR cycle %0d: lanes ready during a decision read", cycle);
      errors++;
    end
    // lane_ready leaves the reset out, so it may still be high at the first edge in reset
    if ((reset && reset_before) || (!reset && !clear_done)) begin
      if (lane_ready) begin
        $display("ERROR cycle %0d: lanes ready before the clear has finished", cycle);
        errors++;
      end
    end

    // internal invariants
    for (int k = 0; k < 4; k++) begin
      if (!reset && zero_write_overlap[k]) begin
        $display("ERROR cycle %0d: lane %0d write meets a zero write", cycle, k);
        errors++;
      end
    end
    if (!reset && dut.u_eo_bank.clear && dut.u_eo_bank.increment_valid) begin
      $display("ERROR cycle %0d: edge bins cleared under a pending increment", cycle);
      errors++;
    end

    // coverage
    if (dut.u_band_stats_0.write_valid && dut.u_band_stats_0.take_bypass) begin
      if (dut.u_band_stats_0.write_chroma && dut.u_band_stats_0.write_cr)
        bypass_cr_hits++;
      else
        bypass_main_hits++;
    end
    if (dut.band_request && band_read)
      squashed_reads++;
    if (dut.ending && dut.snapshot_valid)
      close_waits++;
    if (lane_valid && !lane_ready && !band_read && clear_done)
      close_stalls++;

    if (reset) begin
      clear_cycles = 0;
      if (cycle > 3 && random_below(3) == 0)
        reset <= 1'b0;
    end else if (resets_done < 4 && ctus_accepted >= reset_threshold[resets_done] && random_below(300) == 0) begin
      reset <= 1'b1;
      resets_done++;
      restart();
    end else if (!clear_done) begin
      clear_cycles++;
    end else begin
      if (clear_cycles != 0) begin
        if (clear_cycles != 128) begin
          $display("ERROR cycle %0d: clear took %0d cycles", cycle, clear_cycles);
          errors++;
        end
        clear_cycles = 0;
      end

      // lanes
      if (lane_valid && lane_ready) begin
        account_group();
        next_group();
        lane_valid <= 1'b0;
      end
      if (!(lane_valid && !lane_ready) && ctus_accepted < ctu_target) begin
        if (random_below(100) >= gap_percent) begin
          lane_valid <= 1'b1;
          drive_group();
        end else begin
          lane_valid <= 1'b0;
        end
      end

      check_band_data();
      step_decision();

      if (ctus_checked == ctu_target && decision_state == 0 && pending_word.size() == 0) begin
        $display("stats_tb seed %0d: %0d ctus checked, %0d resets, %0d errors", seed, ctus_checked, resets_done, errors);
        $display("coverage: bypass main %0d, bypass cr %0d, squashed reads %0d, close waits %0d, rereads %0d",
                 bypass_main_hits, bypass_cr_hits, squashed_reads, close_waits, rereads);
        $display("lane stalls at ctu ends %0d over %0d cycles", close_stalls, cycle);
        if (errors == 0)
          $display("PASS");
        else
          $display("FAIL");
        $finish;
      end
    end

    if (cycle > 3000000) begin
      $display("ERROR: watchdog at cycle %0d, %0d ctus checked", cycle, ctus_checked);
      $display("FAIL");
      $finish;
    end
  end

endmodule
