// First word of the next line
module bf_start_word (
  input  logic [10:0] path,
  input  logic [11:0] rem,
  input  logic [9:0]  focus,
  output logic [7:0]  word
);

  // At depth 0 only two facts of the fraction q matter: q > 0 when 16 r > n,
  // and q reaches a whole sample when 32 r >= 62 n + 31, which needs n >= 4.
  logic        fraction_nonzero;
  logic        fraction_whole;
  logic [16:0] whole_limit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] index;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fraction_nonzero = {1'b0, rem, 4'b0000} > {6'b000000, path};
  assign whole_limit = {path, 6'b000000} - {5'b00000, path, 1'b0} + 17'd31;
  assign fraction_whole = (path >= 11'd4) && ({rem, 5'b00000} >= whole_limit);

  // Depth 0 lies above the focus unless the focus is 0.
  always_comb begin
    if (focus == 10'd0) begin
      index = {1'b0, path} + {11'd0, fraction_whole};
    end else begin
      index = {2'b00, focus} - {1'b0, path} - {11'd0, fraction_nonzero};
    end
  end

  assign word = index[9:2];

endmodule
