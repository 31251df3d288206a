// Stage-one line control
module bf_s1_ctrl
  import bf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               word_valid,
  input  logic               word_first,
  input  logic               word_end,
  input  logic               sender_in_reset,
  input  logic [LINE_W-1:0]  line_len_m1,
  input  logic               s2_en,
  output logic               emit_start,
  input  logic [GSLOT_W-1:0] emit_slot,
  output logic               issue,
  output logic               issue_zero,
  output logic [LINE_W-1:0]  issue_t,
  output logic               issue_last,
  output logic               issue_ok,
  output logic               issue_s2,
  output logic [GSLOT_W-1:0] issue_slot,
  output logic               short_line_set
);

  // A lane can take a new sample 5 cycles after the last one. Sampled words
  // come at least 7 apart, but the zero sample of an early end can follow any
  // word.
  // No word meets a waiting zero sample, because the sender reset that caused
  // the early end blocks every word for far longer than that.
  localparam logic [2:0] ZERO_SPACING = 3'd4;

  logic               in_emission;
  logic               line_active;
  logic [LINE_W-1:0]  count;
  logic [LINE_W-1:0]  length_m1;
  logic               mode_s2;
  logic [GSLOT_W-1:0] slot;
  logic               zero_pending;
  logic [2:0]         since_issue;

  // decode the word
  logic              start;
  logic              take;
  logic              end_event;
  logic              line_open;
  logic              early_end;
  logic              zero_now;
  logic [LINE_W-1:0] sample_t;
  logic [LINE_W-1:0] sample_len_m1;

  assign start = word_valid && !word_end && (word_first || !in_emission);
  assign take = start || (word_valid && !word_end && line_active);
  assign end_event = in_emission && ((word_valid && word_end) || sender_in_reset);
  // A take of the line's last word closes the line in the same cycle, so an
  // end in that cycle is no early end.
  assign line_open = take ? (sample_t != sample_len_m1) : line_active;
  assign early_end = end_event && line_open;
  assign zero_now = zero_pending && (since_issue >= ZERO_SPACING);
  assign sample_t = start ? '0 : count;
  assign sample_len_m1 = start ? line_len_m1 : length_m1;

  assign emit_start = start && s2_en;

  // follow the emission and its line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_emission <= 1'b0;
      line_active <= 1'b0;
      count <= '0;
      zero_pending <= 1'b0;
    end else begin
      if (start) begin
        in_emission <= 1'b1;
      end else if (end_event) begin
        in_emission <= 1'b0;
      end

      if (take) begin
        line_active <= (sample_t != sample_len_m1);
        count <= sample_t + LINE_W'(1);
      end else if (early_end) begin
        line_active <= 1'b0;
      end

      if (early_end) begin
        zero_pending <= 1'b1;
      end else if (zero_now) begin
        zero_pending <= 1'b0;
      end
    end
  end

  // take the line settings at its start
  logic line_gclk;

  bf_clock_gate u_line_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (start),
    .test_en(scan_en),
    .gclk   (line_gclk)
  );

  always_ff @(posedge line_gclk or negedge rst_n) begin
    if (!rst_n) begin
      length_m1 <= '0;
      mode_s2 <= 1'b0;
      slot <= '0;
    end else begin
      length_m1 <= line_len_m1;
      mode_s2 <= s2_en;
      slot <= emit_slot;
    end
  end

  // issue one sample to the lanes
  logic issue_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
      since_issue <= 3'd7;
      short_line_set <= 1'b0;
    end else begin
      issue <= take || zero_now;
      short_line_set <= early_end;
      if (take || zero_now) begin
        since_issue <= 3'd0;
      end else if (since_issue != 3'd7) begin
        since_issue <= since_issue + 3'd1;
      end
    end
  end

  bf_clock_gate u_issue_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (take || zero_now),
    .test_en(scan_en),
    .gclk   (issue_gclk)
  );

  always_ff @(posedge issue_gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_zero <= 1'b0;
      issue_t <= '0;
      issue_last <= 1'b0;
      issue_ok <= 1'b0;
      issue_s2 <= 1'b0;
      issue_slot <= '0;
    end else begin
      if (take) begin
        issue_zero <= 1'b0;
        issue_t <= sample_t;
        issue_last <= (sample_t == sample_len_m1);
        issue_ok <= 1'b1;
        issue_s2 <= start ? s2_en : mode_s2;
        issue_slot <= start ? emit_slot : slot;
      end else if (zero_now) begin
        issue_zero <= 1'b1;
        issue_t <= count;
        issue_last <= 1'b1;
        issue_ok <= 1'b0;
        issue_s2 <= mode_s2;
        issue_slot <= slot;
      end
    end
  end

endmodule
