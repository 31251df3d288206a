// First word of the next line
module bf_start_word (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [10:0] path,
  input  logic [11:0] rem,
  input  logic [9:0]  focus,
  output logic        ready,
  output logic [7:0]  word
);

  logic [16:0] partial;
  logic [15:0] divisor;
  logic [4:0]  quotient;
  logic [2:0]  count;

  // divide one quotient bit a cycle, then form the word number
  logic        quotient_bit;
  logic [4:0]  fraction;
  logic [3:0]  table_fraction;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] index_x16;
  /* verilator lint_on UNUSEDSIGNAL */

  assign quotient_bit = partial >= {1'b0, divisor};
  assign fraction = (path < 11'd4) ? {1'b0, table_fraction} : quotient;

  bf_fraction_table u_table (
    .path    (path[1:0]),
    .rem     (rem[2:0]),
    .fraction(table_fraction)
  );

  // Depth 0 lies above the focus unless the focus is 0.
  assign index_x16 = (focus == 10'd0)
                   ? $signed({3'b000, path, 4'b0000}) + $signed({13'd0, fraction})
                   : $signed({4'b0000, focus, 4'b0000}) - $signed({3'b000, path, 4'b0000}) - $signed({13'd0, fraction});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      divisor <= '0;
      quotient <= '0;
      count <= '0;
      ready <= 1'b0;
      word <= '0;
    end else if (start) begin
      partial <= {1'b0, rem, 4'b0000} + {6'b000000, path};
      divisor <= {path, 1'b1, 4'b0000};
      quotient <= '0;
      count <= 3'd5;
      ready <= 1'b0;
    end else if (count != 3'd0) begin
      if (quotient_bit) begin
        partial <= partial - {1'b0, divisor};
      end
      divisor <= {1'b0, divisor[15:1]};
      quotient <= {quotient[3:0], quotient_bit};
      count <= count - 3'd1;
    end else if (!ready) begin
      word <= index_x16[13:6];
      ready <= 1'b1;
    end
  end

endmodule
