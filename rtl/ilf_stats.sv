module ilf_stats (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               lane_valid,
  output logic               lane_ready,
  input  logic [1:0]         lane_component,
  input  logic [39:0]        lane_sample,
  input  logic [39:0]        lane_original,
  input  logic [319:0]       lane_neighbors,
  input  logic [15:0]        lane_available,
  input  logic               lane_last,
  input  logic [31:0]        lane_ctu,
  output logic               snap_valid,
  input  logic               snap_release,
  output logic [31:0]        snap_ctu,
  output logic [48*13-1:0]   eo_count,
  output logic [48*24-1:0]   eo_sum,
  input  logic               band_read,
  input  logic [5:0]         band_address,
  output logic [255:0]       band_data,
  output logic               band_data_valid,
  output logic               clear_done
);

  logic         accept;
  logic [47:0]  category;
  logic [63:0]  hit;
  logic [43:0]  difference;

  // accepted group
  logic         group_clock;
  logic [63:0]  group_hit;
  logic [43:0]  group_difference;
  logic [19:0]  group_band;
  logic [1:0]   group_component;
  logic [19:0]  group_ctu;
  logic         group_valid;
  logic         band_request;
  logic         chroma;

  // ctu close
  logic         ending;
  logic         close;
  logic         open_half;
  logic         increment_pending;
  logic         snapshot_valid;
  logic         snapshot_clock;
  logic [19:0]  snapshot_ctu;

  // zero writes and decision reads
  logic         clear_finished;
  logic         clearing;
  logic         clearing_next;
  logic [6:0]   zero_address;
  logic         decision_read_done;
  logic         zero_write;
  logic         band_data_clock;
  logic [255:0] read_data;
  logic         band_data_ready;

  // the reset is left out of lane_ready, which heads a chain through the sao window into the deblocking output
  // register. a group taken in the cycle before the first reset edge is harmless, because lane_ready is low from
  // that edge on and the clear that follows reloads every bin.
  assign lane_ready = clear_finished & ~ending & ~band_read;
  assign accept = lane_valid & lane_ready;

  // classification
  for (genvar k = 0; k < 4; k++) begin : g_lane
    for (genvar d = 0; d < 4; d++) begin : g_class
      ilf_eo_class u_eo_class (
        .sample     (lane_sample[10*k +: 10]),
        .neighbor_a (lane_neighbors[80*k+20*d +: 10]),
        .neighbor_b (lane_neighbors[80*k+20*d+10 +: 10]),
        .available  (lane_available[4*k+d]),
        .category   (category[12*k+3*d +: 3])
      );
    end

    assign difference[11*k +: 11] = {1'b0, lane_original[10*k +: 10]} - {1'b0, lane_sample[10*k +: 10]};

    // bin b = 4 * class + category - 1 of lane k at bit 16k + b
    for (genvar b = 0; b < 16; b++) begin : g_bin
      assign hit[16*k+b] = accept & (category[12*k+3*(b/4) +: 3] == 3'(b % 4 + 1));
    end
  end

  // group register
  ilf_clock_gate u_group_clock_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_difference <= difference;
    group_component <= lane_component;
    group_ctu <= lane_ctu[19:0];
    for (int k = 0; k < 4; k++)
      group_band[5*k +: 5] <= lane_sample[10*k+5 +: 5];
  end

  // bin hits load every cycle, so they read zero in any cycle without a new group
  always_ff @(posedge clk) begin
    group_hit <= hit;
  end

  // a decision read takes the lanes' read slot, so the band request waits and reads again
  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      band_request <= 1'b0;
    end else begin
      group_valid <= accept;
      band_request <= accept | (band_request & band_read);
    end
  end

  assign chroma = |group_component;

  ilf_eo_bank u_eo_bank (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .group_valid      (group_valid),
    .group_component  (group_component),
    .group_hit        (group_hit),
    .group_difference (group_difference),
    .close            (close),
    .clearing         (clearing),
    .clearing_next    (clearing_next),
    .pending          (increment_pending),
    .eo_count         (eo_count),
    .eo_sum           (eo_sum)
  );

  // close once the last group has left both pipelines and the decision has let go of the
  // snapshot, which also means the half that the next ctu will use has been cleared
  assign close = ending & ~group_valid & ~increment_pending & ~band_request & (~snapshot_valid | snap_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      ending <= 1'b0;
      open_half <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      ending <= (ending & ~close) | (accept & lane_last);
      open_half <= open_half ^ close;
      snapshot_valid <= close | (snapshot_valid & ~snap_release);
    end
  end

  ilf_clock_gate u_snapshot_clock_gate (
    .clk       (clk),
    .enable    (close),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_ctu <= group_ctu;
  end

  assign snap_valid = snapshot_valid & ~reset;
  assign snap_ctu = {12'd0, snapshot_ctu};

  // clear all 128 words after reset, then zero each word the cycle after the decision reads it
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_finished <= 1'b0;
      zero_address <= '0;
      decision_read_done <= 1'b0;
    end else if (!clear_finished) begin
      clear_finished <= zero_address == 7'd127;
      zero_address <= zero_address + 7'd1;
    end else begin
      decision_read_done <= band_read;
      if (band_read)
        zero_address <= {~open_half, band_address};
    end
  end

  assign clearing = ~clear_finished;
  assign clearing_next = reset | (clearing & zero_address != 7'd127);
  assign zero_write = clearing | decision_read_done;
  assign clear_done = clear_finished & ~reset;

  // band lanes, one macro each
  ilf_band_stats u_band_stats_0 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request_valid      (band_request),
    .request_address    ({open_half, chroma, group_band[4:0]}),
    .request_cr         (group_component[1]),
    .request_difference (group_difference[10:0]),
    .decision_read      (band_read),
    .decision_address   ({~open_half, band_address}),
    .zero_write         (zero_write),
    .zero_address       (zero_address),
    .read_data          (read_data[63:0])
  );

  ilf_band_stats u_band_stats_1 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request_valid      (band_request),
    .request_address    ({open_half, chroma, group_band[9:5]}),
    .request_cr         (group_component[1]),
    .request_difference (group_difference[21:11]),
    .decision_read      (band_read),
    .decision_address   ({~open_half, band_address}),
    .zero_write         (zero_write),
    .zero_address       (zero_address),
    .read_data          (read_data[127:64])
  );

  ilf_band_stats u_band_stats_2 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request_valid      (band_request),
    .request_address    ({open_half, chroma, group_band[14:10]}),
    .request_cr         (group_component[1]),
    .request_difference (group_difference[32:22]),
    .decision_read      (band_read),
    .decision_address   ({~open_half, band_address}),
    .zero_write         (zero_write),
    .zero_address       (zero_address),
    .read_data          (read_data[191:128])
  );

  ilf_band_stats u_band_stats_3 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request_valid      (band_request),
    .request_address    ({open_half, chroma, group_band[19:15]}),
    .request_cr         (group_component[1]),
    .request_difference (group_difference[43:33]),
    .decision_read      (band_read),
    .decision_address   ({~open_half, band_address}),
    .zero_write         (zero_write),
    .zero_address       (zero_address),
    .read_data          (read_data[255:192])
  );

  // decision data, two cycles after the request
  ilf_clock_gate u_band_data_clock_gate (
    .clk       (clk),
    .enable    (decision_read_done),
    .scan_en   (scan_en),
    .gated_clk (band_data_clock)
  );

  always_ff @(posedge band_data_clock) begin
    band_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      band_data_ready <= 1'b0;
    else
      band_data_ready <= decision_read_done;
  end

  assign band_data_valid = band_data_ready & ~reset;

endmodule
