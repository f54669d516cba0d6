module ilf #(
  parameter int DECISION_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [79:0]  rec_data,

  input  logic         side_valid,
  output logic         side_ready,
  input  logic [63:0]  side_data,

  output logic         org_req_valid,
  output logic [11:0]  org_req_addr,
  input  logic         org_req_ready,
  input  logic [79:0]  org_rsp_data,

  output logic         dbk_valid,
  output logic [79:0]  dbk_data,
  output logic         dbk_last,
  input  logic         dbk_ready,

  output logic         sao_valid,
  output logic [127:0] sao_data,
  input  logic         sao_ready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic reset;
  logic ring_reset;

  ilf_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .reset       (reset)
  );

  ilf_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .reset       (ring_reset)
  );

  // chains are stitched after placement
  assign scan_out = '0;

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
  logic         sequence_error;
  logic         core_ready;

  // deblocking to the sao window and output
  logic         win_valid;
  logic         win_ready;
  logic [1:0]   win_component;
  logic [3:0]   win_column;
  logic [3:0]   win_row;
  logic [639:0] win_data;
  logic [31:0]  win_ctu;
  logic         row_valid;
  logic         row_ready;
  logic [79:0]  row_data;
  logic         row_last;

  // original samples
  logic         original_valid;
  logic [79:0]  original_data;
  logic         original_pop;

  // lanes
  logic         lane_valid;
  logic         lane_ready;
  logic [1:0]   lane_component;
  logic [39:0]  lane_sample;
  logic [39:0]  lane_original;
  logic [319:0] lane_neighbors;
  logic [15:0]  lane_available;
  logic         lane_last;
  logic [31:0]  lane_ctu;

  // statistics to decision
  logic             snap_valid;
  logic             snap_release;
  logic [31:0]      snap_ctu;
  logic [48*13-1:0] eo_count;
  logic [48*24-1:0] eo_sum;
  logic             band_read;
  logic [5:0]       band_address;
  logic [255:0]     band_data;
  logic             band_data_valid;
  logic             clear_done;

  // decision to output
  logic         param_valid;
  logic [127:0] param_data;
  logic         param_ready;
  logic         ctu_done;

  // settings and status
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_refresh;
  logic [15:0]  cfg_lambda_luma;
  logic [15:0]  cfg_lambda_chroma;
  logic [1:0]   cfg_sao_enable;
  logic [15:0]  lambda_luma;
  logic [15:0]  lambda_chroma;
  logic [1:0]   sao_enable;
  logic         settings_valid;
  logic         status_req;
  logic         status_ack;
  logic [15:0]  status_ctu_count;
  logic [15:0]  status_flags;

  assign core_ready = settings_valid & clear_done;

  ilf_ingress u_ingress (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .rec_valid            (rec_valid),
    .rec_ready            (rec_ready),
    .rec_data             (rec_data),
    .side_valid           (side_valid),
    .side_ready           (side_ready),
    .side_data            (side_data),
    .sequence_error       (sequence_error),
    .beat_write           (beat_write),
    .beat_index           (beat_index),
    .beat_data            (beat_data),
    .above_luma_write     (above_luma_write),
    .above_luma_target    (above_luma_target),
    .above_luma_data      (above_luma_data),
    .above_chroma_write   (above_chroma_write),
    .above_chroma_target  (above_chroma_target),
    .above_chroma_data    (above_chroma_data),
    .column_write         (column_write),
    .column_kind          (column_kind),
    .column_row           (column_row),
    .column_components    (column_components),
    .column_data          (column_data),
    .staged               (staged),
    .taken                (taken),
    .slot_push            (slot_push),
    .slot_data            (slot_data),
    .slot_space           (slot_space),
    .slot_done            (slot_done),
    .slot_done_data       (slot_done_data),
    .side_blocks          (side_blocks),
    .luma_record_select   (luma_record_select),
    .luma_record          (luma_record),
    .chroma_record_select (chroma_record_select),
    .chroma_record        (chroma_record),
    .contexts             (contexts)
  );

  ilf_dbf u_dbf (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .beat_write           (beat_write),
    .beat_index           (beat_index),
    .beat_data            (beat_data),
    .above_luma_write     (above_luma_write),
    .above_luma_target    (above_luma_target),
    .above_luma_data      (above_luma_data),
    .above_chroma_write   (above_chroma_write),
    .above_chroma_target  (above_chroma_target),
    .above_chroma_data    (above_chroma_data),
    .column_write         (column_write),
    .column_kind          (column_kind),
    .column_row           (column_row),
    .column_components    (column_components),
    .column_data          (column_data),
    .staged               (staged),
    .taken                (taken),
    .slot_push            (slot_push),
    .slot_data            (slot_data),
    .slot_space           (slot_space),
    .slot_done            (slot_done),
    .slot_done_data       (slot_done_data),
    .side_blocks          (side_blocks),
    .luma_record_select   (luma_record_select),
    .luma_record          (luma_record),
    .chroma_record_select (chroma_record_select),
    .chroma_record        (chroma_record),
    .contexts             (contexts),
    .win_valid            (win_valid),
    .win_ready            (win_ready),
    .win_component        (win_component),
    .win_column           (win_column),
    .win_row              (win_row),
    .win_data             (win_data),
    .win_ctu              (win_ctu),
    .row_valid            (row_valid),
    .row_ready            (row_ready),
    .row_data             (row_data),
    .row_last             (row_last)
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

  ilf_stats u_stats (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_ready      (lane_ready),
    .lane_component  (lane_component),
    .lane_sample     (lane_sample),
    .lane_original   (lane_original),
    .lane_neighbors  (lane_neighbors),
    .lane_available  (lane_available),
    .lane_last       (lane_last),
    .lane_ctu        (lane_ctu),
    .snap_valid      (snap_valid),
    .snap_release    (snap_release),
    .snap_ctu        (snap_ctu),
    .eo_count        (eo_count),
    .eo_sum          (eo_sum),
    .band_read       (band_read),
    .band_address    (band_address),
    .band_data       (band_data),
    .band_data_valid (band_data_valid),
    .clear_done      (clear_done)
  );

  ilf_decision #(
    .DECISION_LANES (DECISION_LANES)
  ) u_decision (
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

  ilf_config_sync u_config_sync (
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

  ilf_ring_node u_ring_node (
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

endmodule
