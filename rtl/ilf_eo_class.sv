module ilf_eo_class (
  input  logic [9:0] sample,
  input  logic [9:0] neighbor_a,
  input  logic [9:0] neighbor_b,
  input  logic       available,
  output logic [2:0] category
);

  logic above_a;
  logic below_a;
  logic above_b;
  logic below_b;

  assign above_a = sample > neighbor_a;
  assign below_a = sample < neighbor_a;
  assign above_b = sample > neighbor_b;
  assign below_b = sample < neighbor_b;

  // sign(v - a) + sign(v - b): -2, -1, 1, 2 give categories 1 to 4
  always_comb begin
    case ({below_a, above_a, below_b, above_b})
      4'b1010: category = 3'd1;
      4'b1000: category = 3'd2;
      4'b0010: category = 3'd2;
      4'b0100: category = 3'd3;
      4'b0001: category = 3'd3;
      4'b0101: category = 3'd4;
      default: category = 3'd0;
    endcase
    if (!available)
      category = 3'd0;
  end

endmodule
