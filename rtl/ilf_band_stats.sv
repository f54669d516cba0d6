// kept as a synthesis partition of its own: the mapper takes the macro data as arriving at
// the clock edge, and flattened into the block it would relax this loop to the depth of the
// longest cone elsewhere, which the 240 ps read does not leave room for
(* keep_hierarchy *)
module ilf_band_stats (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic [6:0]  request_address,
  input  logic        request_cr,
  input  logic [10:0] request_difference,
  input  logic        decision_read,
  input  logic [6:0]  decision_address,
  input  logic        zero_write,
  input  logic [6:0]  zero_address,
  output logic [63:0] read_data
);

  // write stage
  logic        write_valid;
  logic [6:0]  write_address;
  logic        write_cr;
  logic [10:0] write_difference;

  // operand selects, one-hot, registered so that only one gate level sits after the macro
  logic        take_luma;
  logic        take_cb;
  logic        take_cr;
  logic        take_bypass;
  logic        take_low;

  // value of the word written at the last edge, as operands
  logic [31:0] bypass_main;
  logic [27:0] bypass_cr;
  logic [20:0] bypass_sum;
  logic [10:0] bypass_count;

  logic        same_word;
  logic        write_chroma;
  logic        write_cb_half;
  logic        write_cr_half;

  logic [20:0] operand_sum;
  logic [10:0] operand_count;
  logic [20:0] new_sum;
  logic [10:0] new_count;
  logic [31:0] source_cb;
  logic [27:0] source_cr;

  logic [63:0] luma_word;
  logic [31:0] chroma_half;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  logic        read_enable;
  logic [6:0]  read_address;
  logic        macro_write;
  logic [6:0]  macro_write_address;

  // same-word check against the write at the coming edge
  assign same_word = request_valid & write_valid & (request_address == write_address);

  // read port
  assign read_enable = decision_read | (request_valid & ~same_word);
  assign read_address = decision_read ? decision_address : request_address;

  always_ff @(posedge clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= request_valid & ~decision_read;
  end

  always_ff @(posedge clk) begin
    write_address <= request_address;
    write_cr <= request_cr;
    write_difference <= request_difference;
    take_luma <= ~same_word & ~request_address[5];
    take_cb <= ~same_word & request_address[5] & ~request_cr;
    take_cr <= ~same_word & request_address[5] & request_cr;
    take_bypass <= same_word;
  end

  assign write_chroma = write_address[5];
  assign take_low = take_luma | take_cb;

  // bypass operand, ready long before the macro data
  assign bypass_sum = (write_chroma & write_cr) ? {{2{bypass_cr[18]}}, bypass_cr[18:0]} : bypass_main[20:0];
  assign bypass_count = (write_chroma & write_cr) ? {2'd0, bypass_cr[27:19]} : bypass_main[31:21];

  // a lane holds a quarter of a ctu, so a luma sum fits 21 bits and a chroma sum 19,
  // and luma and cb share the low sum bits
  assign operand_sum[18:0] = ({19{take_low}} & read_data[18:0])
                           | ({19{take_cr}} & read_data[50:32])
                           | ({19{take_bypass}} & bypass_sum[18:0]);
  assign operand_sum[20:19] = ({2{take_luma}} & read_data[20:19])
                            | ({2{take_cb}} & {2{read_data[18]}})
                            | ({2{take_cr}} & {2{read_data[50]}})
                            | ({2{take_bypass}} & bypass_sum[20:19]);
  assign operand_count = ({11{take_luma}} & read_data[34:24])
                       | ({11{take_cb}} & {2'd0, read_data[28:20]})
                       | ({11{take_cr}} & {2'd0, read_data[60:52]})
                       | ({11{take_bypass}} & bypass_count);

  // accumulate
  assign new_sum = operand_sum + {{10{write_difference[10]}}, write_difference};
  assign new_count = operand_count + 11'd1;

  // word layouts
  assign luma_word = {24'd0, 5'd0, new_count, {3{new_sum[20]}}, new_sum};
  assign chroma_half = {3'd0, new_count[8:0], new_sum[19:0]};
  assign write_cb_half = write_valid & write_chroma & ~write_cr;
  assign write_cr_half = write_valid & write_chroma & write_cr;

  // zero writes leave write_valid low, so the data is zero for them
  assign write_data = ({64{write_valid & ~write_chroma}} & luma_word)
                    | ({64{write_valid & write_chroma}} & {chroma_half, chroma_half});
  assign write_mask = {{32{~write_cb_half}}, {32{~write_cr_half}}};

  // write port
  assign macro_write = write_valid | zero_write;
  assign macro_write_address = zero_write ? zero_address : write_address;

  // bypass capture keeps the untouched chroma half, so a cb and a cr sample can share a word
  assign source_cb = take_bypass ? bypass_main : {2'd0, read_data[28:20], {2{read_data[18]}}, read_data[18:0]};
  assign source_cr = take_bypass ? bypass_cr : {read_data[60:52], read_data[50:32]};

  always_ff @(posedge clk) begin
    if (write_chroma & write_cr) begin
      bypass_main <= source_cb;
      bypass_cr <= {new_count[8:0], new_sum[18:0]};
    end else begin
      bypass_main <= {new_count, new_sum};
      bypass_cr <= source_cr;
    end
  end

  ilf_regfile_1r1w u_regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (macro_write),
    .write_address (macro_write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

endmodule
