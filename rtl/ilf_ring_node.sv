module ilf_ring_node (
  input  logic        ring_clk,
  input  logic        reset,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic        cfg_refresh,
  output logic [15:0] cfg_lambda_luma,
  output logic [15:0] cfg_lambda_chroma,
  output logic [1:0]  cfg_sao_enable,
  input  logic        status_req,
  output logic        status_ack,
  input  logic [15:0] status_ctu_count,
  input  logic [15:0] status_flags
);

  localparam logic [7:0]  LAMBDA_LUMA = 8'h00;
  localparam logic [7:0]  LAMBDA_CHROMA = 8'h01;
  localparam logic [7:0]  SAO_ENABLE = 8'h02;
  localparam logic [7:0]  CTU_COUNT = 8'h10;
  localparam logic [7:0]  STATUS = 8'h11;
  localparam logic [6:0]  HOP_DONE = 7'd127;
  localparam logic [15:0] LAMBDA_DEFAULT = 16'h0640;
  localparam logic [1:0]  ENABLE_DEFAULT = 2'b11;

  // crossing synchronizers
  logic cfg_ack_sync;
  logic cfg_refresh_sync;
  logic status_req_sync;

  ilf_sync u_cfg_ack_sync (
    .clk      (ring_clk),
    .reset    (reset),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  ilf_sync u_cfg_refresh_sync (
    .clk      (ring_clk),
    .reset    (reset),
    .async_in (cfg_refresh),
    .sync_out (cfg_refresh_sync)
  );

  ilf_sync u_status_req_sync (
    .clk      (ring_clk),
    .reset    (reset),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  // incoming word
  logic [6:0]  hop;
  logic        read;
  logic [7:0]  address;
  logic [15:0] data;
  logic        execute;
  logic        write_luma;
  logic        write_chroma;
  logic        write_enable;

  assign hop = ring_in_data[31:25];
  assign read = ring_in_data[24];
  assign address = ring_in_data[23:16];
  assign data = ring_in_data[15:0];
  assign execute = ring_in_valid && (hop == 7'd0);
  assign write_luma = execute && !read && (address == LAMBDA_LUMA);
  assign write_chroma = execute && !read && (address == LAMBDA_CHROMA);
  assign write_enable = execute && !read && (address == SAO_ENABLE);

  // registers
  logic [15:0] staged_lambda_luma;
  logic [15:0] staged_lambda_chroma;
  logic [1:0]  staged_sao_enable;
  logic [15:0] status_count;
  logic        status_error;
  logic [15:0] read_value;

  always_comb begin
    case (address)
      LAMBDA_LUMA:   read_value = staged_lambda_luma;
      LAMBDA_CHROMA: read_value = staged_lambda_chroma;
      SAO_ENABLE:    read_value = {14'd0, staged_sao_enable};
      CTU_COUNT:     read_value = status_count;
      STATUS:        read_value = {15'd0, status_error};
      default:       read_value = 16'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      staged_lambda_luma <= LAMBDA_DEFAULT;
      staged_lambda_chroma <= LAMBDA_DEFAULT;
      staged_sao_enable <= ENABLE_DEFAULT;
    end else begin
      if (write_luma) begin
        staged_lambda_luma <= data;
      end
      if (write_chroma) begin
        staged_lambda_chroma <= data;
      end
      if (write_enable) begin
        staged_sao_enable <= data[1:0];
      end
    end
  end

  // forwarding
  logic out_valid;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hop == 7'd0) begin
      ring_out_data <= {HOP_DONE, read, address, read ? read_value : data};
    end else if (hop == HOP_DONE) begin
      ring_out_data <= ring_in_data;
    end else begin
      ring_out_data <= {hop - 7'd1, ring_in_data[24:0]};
    end
  end

  assign ring_out_valid = out_valid && !reset;

  // settings handshake; a write only marks the staged copy for sending, so a write of the value the core
  // already holds is still sent, and a ring reset sends nothing
  logic settings_written;
  logic settings_load;

  assign settings_load = (settings_written || cfg_refresh_sync) && !cfg_req && !cfg_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      settings_written <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      settings_written <= write_luma || write_chroma || write_enable || (settings_written && !settings_load);
      if (settings_load) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // the held copy has no reset, so a ring reset during a transfer cannot change words that the core may be copying
  always_ff @(posedge ring_clk) begin
    if (settings_load) begin
      cfg_lambda_luma <= staged_lambda_luma;
      cfg_lambda_chroma <= staged_lambda_chroma;
      cfg_sao_enable <= staged_sao_enable;
    end
  end

  // status handshake
  logic status_load;

  assign status_load = status_req_sync && !status_ack;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      status_ack <= 1'b0;
      status_count <= 16'd0;
      status_error <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
      if (status_load) begin
        status_count <= status_ctu_count;
        status_error <= status_flags[0];
      end
    end
  end

endmodule
