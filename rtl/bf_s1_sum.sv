// Stage-one lane sum
module bf_s1_sum
  import bf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic [LINE_W-1:0]  issue_t,
  input  logic               issue_last,
  input  logic               issue_ok,
  input  logic               issue_s2,
  input  logic [GSLOT_W-1:0] issue_slot,
  input  logic               lane_valid,
  input  logic [LANES*22-1:0] lane_sums,
  input  logic [3:0]         s1_shift,
  output logic               line_valid,
  output logic [15:0]        line_sample,
  output logic [LINE_W-1:0]  line_t,
  output logic               line_last,
  output logic               line_ok,
  output logic               line_s2,
  output logic [GSLOT_W-1:0] line_slot
);

  // Up to three samples are between issue and output at the 5-cycle spacing.
  localparam int TAGS = 4;
  localparam int TAG_W = LINE_W + 3 + GSLOT_W;

  logic gclk;
  logic active;

  logic [TAG_W-1:0] tags [TAGS];
  logic [3:0]       tag_shift [TAGS];
  logic [1:0]       tag_write;
  logic [1:0]       tag_read;
  logic [2:0]       tag_count;

  logic              pair_valid;
  logic [22:0]       pair_sum [4];
  logic              quad_valid;
  logic [23:0]       quad_sum [2];
  logic              total_valid;
  logic [24:0]       total;
  logic              rounded_valid;
  logic [24:0]       rounded;

  // gate the unit while no sample is in flight
  assign active = issue || (tag_count != 3'd0) || line_valid;

  bf_clock_gate u_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (active),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // hold each sample's tag until its sum leaves
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
      for (int i = 0; i < TAGS; i++) begin
        tags[i] <= '0;
        tag_shift[i] <= '0;
      end
    end else begin
      if (issue) begin
        tags[tag_write] <= {issue_t, issue_last, issue_ok, issue_s2, issue_slot};
        tag_shift[tag_write] <= s1_shift;
        tag_write <= tag_write + 2'd1;
      end
      if (rounded_valid) begin
        tag_read <= tag_read + 2'd1;
      end
      tag_count <= tag_count + 3'(issue) - 3'(rounded_valid);
    end
  end

  // add the eight lanes in three stages
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      total_valid <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        pair_sum[i] <= '0;
      end
      for (int i = 0; i < 2; i++) begin
        quad_sum[i] <= '0;
      end
      total <= '0;
    end else begin
      pair_valid <= lane_valid;
      quad_valid <= pair_valid;
      total_valid <= quad_valid;
      for (int i = 0; i < 4; i++) begin
        pair_sum[i] <= 23'($signed(lane_sums[44*i +: 22])) + 23'($signed(lane_sums[44*i+22 +: 22]));
      end
      for (int i = 0; i < 2; i++) begin
        quad_sum[i] <= 24'($signed(pair_sum[2*i])) + 24'($signed(pair_sum[2*i+1]));
      end
      total <= 25'($signed(quad_sum[0])) + 25'($signed(quad_sum[1]));
    end
  end

  // Add half an output step before the shift. The sum of 32 products stays
  // below 2^24 in magnitude, so 25 bits hold it with the rounding term. The
  // shift is the one taken with the sample's tag at its issue, so that a ring
  // write never gives the rounding term and the shift different settings.
  logic [3:0]  total_shift;
  logic [24:0] round_term;
  logic [3:0]  rounded_shift;

  assign total_shift = tag_shift[tag_read];
  assign round_term = (total_shift == 4'd0) ? 25'd0 : 25'd1 << (total_shift - 4'd1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
      rounded <= '0;
      rounded_shift <= '0;
    end else begin
      rounded_valid <= total_valid;
      rounded <= total + round_term;
      rounded_shift <= total_shift;
    end
  end

  // shift and saturate to the line sample
  logic signed [24:0] shifted;
  logic [15:0]        saturated;
  logic               overflow;

  assign shifted = $signed(rounded) >>> rounded_shift;
  assign overflow = (shifted[24:15] != {10{shifted[24]}});
  assign saturated = overflow ? {shifted[24], {15{!shifted[24]}}} : shifted[15:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_sample <= '0;
      line_t <= '0;
      line_last <= 1'b0;
      line_ok <= 1'b0;
      line_s2 <= 1'b0;
      line_slot <= '0;
    end else begin
      line_valid <= rounded_valid;
      if (rounded_valid) begin
        line_sample <= saturated;
        {line_t, line_last, line_ok, line_s2, line_slot} <= tags[tag_read];
      end
    end
  end

endmodule
