// Fraction for short paths
module bf_fraction_table (
  input  logic [1:0] path,
  input  logic [2:0] rem,
  output logic [3:0] fraction
);

  // look up round(16 (sqrt(n^2 + r) - n)) for n < 4
  always_comb begin
    fraction = 4'd0;
    case ({path, rem})
      {2'd1, 3'd1}: fraction = 4'd7;
      {2'd1, 3'd2}: fraction = 4'd12;
      {2'd2, 3'd1}: fraction = 4'd4;
      {2'd2, 3'd2}: fraction = 4'd7;
      {2'd2, 3'd3}: fraction = 4'd10;
      {2'd2, 3'd4}: fraction = 4'd13;
      {2'd3, 3'd1}: fraction = 4'd3;
      {2'd3, 3'd2}: fraction = 4'd5;
      {2'd3, 3'd3}: fraction = 4'd7;
      {2'd3, 3'd4}: fraction = 4'd10;
      {2'd3, 3'd5}: fraction = 4'd12;
      {2'd3, 3'd6}: fraction = 4'd14;
      default: fraction = 4'd0;
    endcase
  end

endmodule
