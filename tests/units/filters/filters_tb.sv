`timescale 1ns/1ps

module filters_tb;

  localparam int MAXIMUM = 200000;
  localparam int LUMA_LATENCY = 3;
  localparam int CHROMA_LATENCY = 2;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.4165 clk = ~clk;

  logic [31:0]  count [3];
  logic [71:0]  bs_vector [MAXIMUM];
  logic [339:0] luma_vector [MAXIMUM];
  logic [87:0]  chroma_vector [MAXIMUM];
  string        folder;
  int           errors = 0;

  // boundary strength
  logic [39:0] bs_inputs;
  logic [1:0]  bs;
  logic [8:0]  beta;
  logic [6:0]  tc;
  logic [6:0]  tc_cb;
  logic [6:0]  tc_cr;

  ilf_bs u_bs (
    .segment          (bs_inputs[7:0]),
    .qp_p             (bs_inputs[13:8]),
    .qp_q             (bs_inputs[19:14]),
    .intra_p          (bs_inputs[20]),
    .intra_q          (bs_inputs[21]),
    .beta_offset_div2 (bs_inputs[25:22]),
    .tc_offset_div2   (bs_inputs[29:26]),
    .cb_qp_offset     (bs_inputs[34:30]),
    .cr_qp_offset     (bs_inputs[39:35]),
    .bs               (bs),
    .beta             (beta),
    .tc               (tc),
    .tc_cb            (tc_cb),
    .tc_cr            (tc_cr)
  );

  // luma
  logic        luma_in_valid;
  logic [15:0] luma_in_tag;
  logic [79:0] luma_in_line;
  logic [79:0] luma_in_line0;
  logic [79:0] luma_in_line3;
  logic [1:0]  luma_in_bs;
  logic [8:0]  luma_in_beta;
  logic [6:0]  luma_in_tc;
  logic        luma_out_valid;
  logic [79:0] luma_out_line;
  logic [15:0] luma_out_tag;

  ilf_luma_filter #(.TAG_BITS(16)) u_luma (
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

  // chroma
  logic        chroma_in_valid;
  logic [15:0] chroma_in_tag;
  logic [39:0] chroma_in_line;
  logic [6:0]  chroma_in_tc;
  logic        chroma_out_valid;
  logic [39:0] chroma_out_line;
  logic [15:0] chroma_out_tag;

  ilf_chroma_filter #(.TAG_BITS(16)) u_chroma (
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

  // expected valid pattern and tags, each filter's latency behind its inputs
  logic [LUMA_LATENCY-1:0]   luma_sent;
  logic [CHROMA_LATENCY-1:0] chroma_sent;
  logic [15:0]               luma_sent_tag [LUMA_LATENCY];
  logic [15:0]               chroma_sent_tag [CHROMA_LATENCY];
  int                        luma_checked = 0;
  int                        chroma_checked = 0;

  always @(posedge clk) begin
    if (reset) begin
      luma_sent <= '0;
      chroma_sent <= '0;
    end else begin
      luma_sent <= {luma_sent[LUMA_LATENCY-2:0], luma_in_valid};
      chroma_sent <= {chroma_sent[CHROMA_LATENCY-2:0], chroma_in_valid};
      luma_sent_tag[0] <= luma_in_tag;
      chroma_sent_tag[0] <= chroma_in_tag;
      for (int k = 1; k < LUMA_LATENCY; k++)
        luma_sent_tag[k] <= luma_sent_tag[k - 1];
      for (int k = 1; k < CHROMA_LATENCY; k++)
        chroma_sent_tag[k] <= chroma_sent_tag[k - 1];
    end
  end

  always @(negedge clk) begin
    if (!reset) begin
      if (luma_out_valid !== luma_sent[LUMA_LATENCY-1]) begin
        $display("ERROR luma out_valid %b expected %b", luma_out_valid, luma_sent[LUMA_LATENCY-1]);
        errors++;
      end else if (luma_out_valid) begin
        if (luma_out_tag !== luma_sent_tag[LUMA_LATENCY-1]) begin
          $display("ERROR luma tag %0d expected %0d", luma_out_tag, luma_sent_tag[LUMA_LATENCY-1]);
          errors++;
        end else if (luma_out_line !== luma_vector[luma_out_tag][319:240]) begin
          $display("ERROR luma vector %0d line %h expected %h", luma_out_tag, luma_out_line,
                   luma_vector[luma_out_tag][319:240]);
          errors++;
        end
        luma_checked++;
      end
      if (chroma_out_valid !== chroma_sent[CHROMA_LATENCY-1]) begin
        $display("ERROR chroma out_valid %b expected %b", chroma_out_valid, chroma_sent[CHROMA_LATENCY-1]);
        errors++;
      end else if (chroma_out_valid) begin
        if (chroma_out_tag !== chroma_sent_tag[CHROMA_LATENCY-1]) begin
          $display("ERROR chroma tag %0d expected %0d", chroma_out_tag, chroma_sent_tag[CHROMA_LATENCY-1]);
          errors++;
        end else if (chroma_out_line !== chroma_vector[chroma_out_tag][79:40]) begin
          $display("ERROR chroma vector %0d line %h expected %h", chroma_out_tag, chroma_out_line,
                   chroma_vector[chroma_out_tag][79:40]);
          errors++;
        end
        chroma_checked++;
      end
    end
  end

  initial begin
    int seed;
    int bs_checked;
    int luma_next;
    int chroma_next;
    int luma_dropped;
    int chroma_dropped;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/filters/vectors";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({folder, "/count.hex"}, count);
    $readmemh({folder, "/bs.hex"}, bs_vector, 0, count[0] - 1);
    $readmemh({folder, "/luma.hex"}, luma_vector, 0, count[1] - 1);
    $readmemh({folder, "/chroma.hex"}, chroma_vector, 0, count[2] - 1);

    // boundary strength, one vector at a time
    bs_checked = 0;
    for (int n = 0; n < count[0]; n++) begin
      bs_inputs = bs_vector[n][39:0];
      #1;
      if ({tc_cr, tc_cb, tc, beta, bs} !== bs_vector[n][71:40]) begin
        $display("ERROR bs vector %0d got bs %0d beta %0d tc %0d tc_cb %0d tc_cr %0d expected %h", n, bs, beta, tc,
                 tc_cb, tc_cr, bs_vector[n][71:40]);
        errors++;
      end
      bs_checked++;
    end

    // filters with random gaps, a reset in the middle
    luma_in_valid = 1'b0;
    chroma_in_valid = 1'b0;
    luma_in_tag = '0;
    chroma_in_tag = '0;
    repeat (3) @(posedge clk);
    #0.1 reset = 1'b0;
    luma_next = 0;
    chroma_next = 0;
    luma_dropped = 0;
    chroma_dropped = 0;
    while (luma_next < count[1] || chroma_next < count[2]) begin
      @(posedge clk);
      #0.1;
      luma_in_valid = (luma_next < count[1]) && ($urandom_range(0, 9) != 0);
      if (luma_in_valid) begin
        luma_in_tag = 16'(luma_next);
        luma_in_line = luma_vector[luma_next][79:0];
        luma_in_line0 = luma_vector[luma_next][159:80];
        luma_in_line3 = luma_vector[luma_next][239:160];
        luma_in_bs = luma_vector[luma_next][321:320];
        luma_in_beta = luma_vector[luma_next][330:322];
        luma_in_tc = luma_vector[luma_next][337:331];
        luma_next++;
      end else begin
        luma_in_line = 80'(64'($urandom) << 16);
        luma_in_tag = 16'($urandom);
      end
      chroma_in_valid = (chroma_next < count[2]) && ($urandom_range(0, 9) != 0);
      if (chroma_in_valid) begin
        chroma_in_tag = 16'(chroma_next);
        chroma_in_line = chroma_vector[chroma_next][39:0];
        chroma_in_tc = chroma_vector[chroma_next][86:80];
        chroma_next++;
      end else begin
        chroma_in_line = 40'($urandom);
        chroma_in_tag = 16'($urandom);
      end
      if (luma_next == count[1] / 2 && luma_in_valid) begin
        // one reset with lines in flight: nothing may come out of it
        @(posedge clk);
        #0.6;
        luma_dropped = $countones(luma_sent[LUMA_LATENCY-2:0]);
        chroma_dropped = $countones(chroma_sent[CHROMA_LATENCY-2:0]);
        reset = 1'b1;
        luma_in_valid = 1'b1;
        chroma_in_valid = 1'b1;
        repeat (3) @(posedge clk);
        #0.1;
        reset = 1'b0;
        luma_in_valid = 1'b0;
        chroma_in_valid = 1'b0;
      end
    end
    @(posedge clk);
    #0.1;
    luma_in_valid = 1'b0;
    chroma_in_valid = 1'b0;
    repeat (LUMA_LATENCY + 2) @(posedge clk);

    if (luma_checked + luma_dropped != count[1] || chroma_checked + chroma_dropped != count[2]) begin
      $display("ERROR checked %0d luma and %0d chroma lines of %0d and %0d", luma_checked, chroma_checked, count[1],
               count[2]);
      errors++;
    end
    $display("bs vectors %0d, luma lines %0d, chroma lines %0d, dropped by reset %0d and %0d", bs_checked, luma_checked,
             chroma_checked, luma_dropped, chroma_dropped);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
