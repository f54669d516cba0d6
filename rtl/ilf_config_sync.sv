module ilf_config_sync (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic        cfg_refresh,
  input  logic [15:0] cfg_lambda_luma,
  input  logic [15:0] cfg_lambda_chroma,
  input  logic [1:0]  cfg_sao_enable,
  output logic [15:0] lambda_luma,
  output logic [15:0] lambda_chroma,
  output logic [1:0]  sao_enable,
  output logic        settings_valid,
  input  logic        ctu_done,
  input  logic        sequence_error,
  input  logic        clear_done,
  output logic        status_req,
  input  logic        status_ack,
  output logic [15:0] status_ctu_count,
  output logic [15:0] status_flags
);

  // crossing synchronizers
  logic cfg_req_sync;
  logic status_ack_sync;

  ilf_sync u_cfg_req_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (cfg_req),
    .sync_out (cfg_req_sync)
  );

  ilf_sync u_status_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  // settings: the ring holds its words while the request is high, so they are copied at once
  logic settings_copy;

  assign settings_copy = cfg_req_sync && !cfg_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_refresh <= 1'b1;
      settings_valid <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
      if (settings_copy) begin
        cfg_refresh <= 1'b0;
        settings_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (settings_copy) begin
      lambda_luma <= cfg_lambda_luma;
      lambda_chroma <= cfg_lambda_chroma;
      sao_enable <= cfg_sao_enable;
    end
  end

  // status counters
  logic [15:0] ctu_count;
  logic        error_flag;
  logic        status_changed;
  logic        status_load;

  assign status_load = status_changed && clear_done && !status_req && !status_ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctu_count <= 16'd0;
      error_flag <= 1'b0;
      status_changed <= 1'b1;
      status_req <= 1'b0;
    end else begin
      if (ctu_done) begin
        ctu_count <= ctu_count + 16'd1;
      end
      if (sequence_error) begin
        error_flag <= 1'b1;
      end
      status_changed <= ctu_done || (sequence_error && !error_flag) || (status_changed && !status_load);
      if (status_load) begin
        status_req <= 1'b1;
      end else if (status_ack_sync) begin
        status_req <= 1'b0;
      end
    end
  end

  // the held words have no reset, so a ring copy under way at a core reset still reads them whole
  logic held_error;

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_ctu_count <= ctu_count;
      held_error <= error_flag;
    end
  end

  assign status_flags = {15'd0, held_error};

endmodule
