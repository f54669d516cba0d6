module ilf_sram_1rw #(
  parameter int WORDS = 256,
  parameter int BITS = 128
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data
);

  // the chip enable gates the macro's internal clock; shift never reaches the array
  logic macro_enable;
  assign macro_enable = enable & ~scan_en;

  if (WORDS == 256 && BITS == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (macro_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (macro_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk     (clk),
      .ce_in   (macro_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end

endmodule
