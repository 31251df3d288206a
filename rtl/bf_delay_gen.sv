// Delay generator
module bf_delay_gen (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               step,
  input  logic               line_start,
  input  logic [10:0]        start_path,
  input  logic [11:0]        start_rem,
  input  logic [9:0]         focus,
  input  logic [9:0]         band,
  output logic signed [13:0] index,
  output logic [3:0]         fraction,
  output logic               outside_band
);

  // hold the point's path state
  logic [11:0]        path;
  logic [12:0]        rem;
  logic signed [12:0] depth_term;
  logic               below;
  logic [9:0]         line_focus;
  logic [9:0]         line_band;

  // step to the next point
  // depth_term is 2 (z - F) + 1, the change of the squared path on both sides of the focus.
  // Bit 13 of the kept outcome is always 0, because the remainder stays at or below twice the path.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] rem_same;
  logic signed [15:0] rem_moved;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        path_term;
  logic               path_moves;

  // Below the focus -(2n + 1) is ~2n, above it 2n - 1 takes the odd bit of depth_term.
  assign path_term = {3'b000, path, 1'b0} ^ {16{below}};
  assign rem_same = $signed({3'b000, rem}) + 16'(depth_term);
  assign rem_moved = $signed({3'b000, rem}) + $signed({{3{depth_term[12]}}, depth_term[12:1], below}) + $signed(path_term);
  assign path_moves = below ? !rem_moved[15] : rem_same[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path <= '0;
      rem <= '0;
      depth_term <= '0;
      below <= 1'b0;
      line_focus <= '0;
      line_band <= '0;
    end else if (step && line_start) begin
      path <= {1'b0, start_path};
      rem <= {1'b0, start_rem};
      depth_term <= 13'sd1 - $signed({2'b00, focus, 1'b0});
      below <= (focus == 10'd0);
      line_focus <= focus;
      line_band <= band;
    end else if (step) begin
      rem <= path_moves ? rem_moved[12:0] : rem_same[12:0];
      if (path_moves) begin
        path <= below ? path + 12'd1 : path - 12'd1;
      end
      depth_term <= depth_term + 13'sd2;
      below <= below || (depth_term == -13'sd1);
    end
  end

  // recover the distance to the focus, |z - F|
  logic [10:0] distance;

  assign distance = below ? depth_term[11:1] : ~depth_term[11:1] + 11'd1;

  // take bit 4 of q = floor((16 r + n) / (2 n + 1))
  logic [17:0] dividend;
  logic [12:0] divisor;
  logic        quotient_4;

  assign dividend = {1'b0, rem, 4'b0000} + {6'b000000, path};
  assign divisor = {path, 1'b1};

  // Because r <= 2n keeps q at or below 16, bit 4 of q needs no subtract: when set, q is exactly 16.
  assign quotient_4 = dividend >= {1'b0, divisor, 4'b0000};

  // look up short paths and form the index base
  logic [3:0]         table_fraction;
  logic signed [13:0] base;

  bf_fraction_table u_table (
    .path    (path[1:0]),
    .rem     (rem[2:0]),
    .fraction(table_fraction)
  );

  assign base = below ? $signed({4'b0000, line_focus}) + $signed({2'b00, path})
                      : $signed({4'b0000, line_focus}) - $signed({2'b00, path});

  // take bits 3 and 2
  logic [17:0]        dividend_b;
  logic [12:0]        divisor_b;
  logic               quotient_4_b;
  logic               short_b;
  logic [3:0]         table_b;
  logic signed [13:0] base_b;
  logic               below_b;
  logic               outside_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend_b <= '0;
      divisor_b <= '0;
      quotient_4_b <= 1'b0;
      short_b <= 1'b0;
      table_b <= '0;
      base_b <= '0;
      below_b <= 1'b0;
      outside_b <= 1'b0;
    end else begin
      dividend_b <= dividend;
      divisor_b <= divisor;
      quotient_4_b <= quotient_4;
      short_b <= (path < 12'd4);
      table_b <= table_fraction;
      base_b <= base;
      below_b <= below;
      outside_b <= (distance >= {1'b0, line_band});
    end
  end

  logic [17:0]        partial_3;
  logic               quotient_3;
  logic [17:0]        partial_2;
  logic               quotient_2;
  logic signed [13:0] base_step;

  assign quotient_3 = dividend_b >= {2'b00, divisor_b, 3'b000};
  assign partial_3 = quotient_3 ? dividend_b - {2'b00, divisor_b, 3'b000} : dividend_b;
  assign quotient_2 = partial_3 >= {3'b000, divisor_b, 2'b00};
  assign partial_2 = quotient_2 ? partial_3 - {3'b000, divisor_b, 2'b00} : partial_3;

  // The index is the base or its neighbour towards depth, so both are ready before q is.
  assign base_step = below_b ? base_b + 14'sd1 : base_b - 14'sd1;

  // take bits 1 and 0 and form the sample index
  logic [17:0]        partial_c;
  logic [12:0]        divisor_c;
  logic [2:0]         quotient_c;
  logic               short_c;
  logic [3:0]         table_c;
  logic signed [13:0] base_c;
  logic signed [13:0] base_step_c;
  logic               below_c;
  logic               outside_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_c <= '0;
      divisor_c <= '0;
      quotient_c <= '0;
      short_c <= 1'b0;
      table_c <= '0;
      base_c <= '0;
      base_step_c <= '0;
      below_c <= 1'b0;
      outside_c <= 1'b0;
    end else begin
      partial_c <= partial_2;
      divisor_c <= divisor_b;
      quotient_c <= {quotient_4_b, quotient_3, quotient_2};
      short_c <= short_b;
      table_c <= table_b;
      base_c <= base_b;
      base_step_c <= base_step;
      below_c <= below_b;
      outside_c <= outside_b;
    end
  end

  logic [17:0] partial_1;
  logic        quotient_1;
  logic        quotient_0;
  logic [4:0]  quotient;
  logic        step_over;

  assign quotient_1 = partial_c >= {4'b0000, divisor_c, 1'b0};
  assign partial_1 = quotient_1 ? partial_c - {4'b0000, divisor_c, 1'b0} : partial_c;
  assign quotient_0 = partial_1 >= {5'b00000, divisor_c};

  always_comb begin
    if (short_c) begin
      quotient = {1'b0, table_c};
    end else if (quotient_c[2]) begin
      quotient = 5'd16;
    end else begin
      quotient = {1'b0, quotient_c[1:0], quotient_1, quotient_0};
    end
  end

  // x16 = 16 base + q below the focus and 16 base - q above it
  assign step_over = below_c ? quotient[4] : (quotient != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      fraction <= '0;
      outside_band <= 1'b0;
    end else begin
      index <= step_over ? base_step_c : base_c;
      fraction <= below_c ? quotient[3:0] : 4'd0 - quotient[3:0];
      outside_band <= outside_c;
    end
  end

endmodule
