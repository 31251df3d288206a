// Stage-two sum
module bf_s2_sum
  import bf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    pt_valid,
  input  logic                    pt_line_start,
  input  logic                    pt_line_end,
  input  logic                    close_beat,
  input  logic                    part_running,
  input  logic [PARTS-1:0]        psum_valid,
  input  logic [PARTS-1:0]        psum_last,
  input  logic [PARTS*PSUM_W-1:0] psum_data,
  input  logic [4:0]              s2_shift,
  output logic                    s2_valid,
  output logic [15:0]             s2_data,
  output logic                    s2_last,
  output logic                    point_written,
  output logic                    psum_err_set
);

  // one bus-copy stage in the top, then the partition pipeline
  localparam int DELAY = 1 + PSUM_LATENCY;
  localparam int STEADY_W = $clog2(DELAY + 1);
  localparam int PAIR_W = PSUM_W + 1;
  localparam int TOTAL_W = PSUM_W + 3;
  localparam logic signed [TOTAL_W-1:0] OUT_MAX = TOTAL_W'(32767);
  localparam logic signed [TOTAL_W-1:0] OUT_MIN = -TOTAL_W'(32768);

  logic                       gclk;
  logic                       pipe_busy;
  logic [DELAY-1:0]           delay_point;
  logic [DELAY-1:0]           delay_last;
  logic [DELAY-1:0]           delay_close;
  logic                       expect_point;
  logic                       expect_last;
  logic                       expect_close;
  logic [STEADY_W-1:0]        steady_count;
  logic                       steady;
  logic signed [PSUM_W-1:0]   part_sum [PARTS];
  logic signed [PAIR_W-1:0]   pair_low;
  logic signed [PAIR_W-1:0]   pair_high;
  logic                       pair_point;
  logic                       pair_last;
  logic                       pair_close;
  logic [4:0]                 shift;
  logic signed [TOTAL_W-1:0]  rounding;
  logic signed [TOTAL_W-1:0]  total;
  logic                       total_point;
  logic                       total_last;
  logic                       total_close;
  logic signed [TOTAL_W-1:0]  shifted;
  logic [15:0]                saturated;

  // gate the pipeline while no point is in it
  assign pipe_busy = pt_valid | close_beat | (|delay_point) | (|delay_close) | pair_point | pair_close | total_point | total_close | s2_valid;

  bf_clock_gate u_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (pipe_busy),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // expected-point delay line
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      delay_point <= '0;
      delay_last <= '0;
      delay_close <= '0;
    end else begin
      delay_point <= {delay_point[DELAY-2:0], pt_valid};
      delay_last <= {delay_last[DELAY-2:0], pt_line_end};
      delay_close <= {delay_close[DELAY-2:0], close_beat};
    end
  end

  assign expect_point = delay_point[DELAY-1];
  assign expect_last = delay_last[DELAY-1];
  assign expect_close = delay_close[DELAY-1];

  // Check the partitions only after they have run for a whole delay line,
  // because points issued before a reset or a clamp never come back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steady_count <= '0;
    end else if (!part_running) begin
      steady_count <= '0;
    end else if (!steady) begin
      steady_count <= steady_count + 1'b1;
    end
  end

  assign steady = (steady_count == STEADY_W'(DELAY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_err_set <= 1'b0;
    end else begin
      psum_err_set <= part_running & steady & ((psum_valid != {PARTS{expect_point}}) | (psum_last != {PARTS{expect_point & expect_last}}));
    end
  end

  // take partial sums only with their valid
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    assign part_sum[p] = psum_valid[p] ? psum_data[PSUM_W*p+PSUM_W-1:PSUM_W*p] : '0;
  end

  // add neighbouring partitions
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low <= '0;
      pair_high <= '0;
      pair_point <= 1'b0;
      pair_last <= 1'b0;
      pair_close <= 1'b0;
    end else begin
      pair_low <= PAIR_W'(part_sum[0]) + PAIR_W'(part_sum[1]);
      pair_high <= PAIR_W'(part_sum[2]) + PAIR_W'(part_sum[3]);
      pair_point <= expect_point;
      pair_last <= expect_last;
      pair_close <= expect_close;
    end
  end

  // Take a new shift only while the pipeline is empty, so that a register
  // write between schedules never splits an image line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (!pipe_busy) begin
      shift <= s2_shift;
    end
  end

  assign rounding = (shift == 5'd0) ? '0 : (TOTAL_W'(1) <<< (shift - 5'd1));

  // add the pairs and the rounding constant
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      total_point <= 1'b0;
      total_last <= 1'b0;
      total_close <= 1'b0;
    end else begin
      total <= TOTAL_W'(pair_low) + TOTAL_W'(pair_high) + rounding;
      total_point <= pair_point;
      total_last <= pair_last;
      total_close <= pair_close;
    end
  end

  // shift and saturate
  assign shifted = total >>> shift;

  always_comb begin
    if (shifted > OUT_MAX) begin
      saturated = 16'h7fff;
    end else if (shifted < OUT_MIN) begin
      saturated = 16'h8000;
    end else begin
      saturated = shifted[15:0];
    end
  end

  // The close beat of an abort carries 0 with TLAST.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_data <= '0;
      s2_last <= 1'b0;
    end else begin
      s2_valid <= total_point | total_close;
      s2_data <= total_close ? 16'h0000 : saturated;
      s2_last <= total_last | total_close;
    end
  end

  assign point_written = s2_valid;

endmodule
