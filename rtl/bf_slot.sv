// Line slot
module bf_slot
  import bf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                pt_valid,
  input  logic                pt_line_start,
  input  logic                wr_en,
  input  logic [7:0]          wr_addr,
  input  logic [63:0]         wr_data,
  input  logic [3:0]          wr_mask,
  input  logic                wr_last,
  input  logic                setup_en,
  input  logic [SETUP_W-1:0]  setup_data,
  input  logic                bist_start,
  input  logic                bist_busy,
  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [7:0]          bist_addr,
  input  logic [63:0]         bist_din,
  input  logic [63:0]         bist_bm,
  output logic [63:0]         bist_dout,
  output logic signed [27:0]  contribution
);

  typedef enum logic [1:0] {
    WINDOW_KEEP,
    WINDOW_ADVANCE,
    WINDOW_NEXT,
    WINDOW_FIRST
  } window_op_t;

  logic gclk;
  logic enable;
  logic in_flight;

  // gate the slot while nothing is in flight
  assign enable = pt_valid || setup_en || wr_en || bist_start || bist_en || in_flight;

  bf_clock_gate u_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (enable),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // A write or a memory test start ends the slot's current and next line at once.
  logic kill;

  assign kill = wr_en || bist_start;

  // split the setup word
  logic [9:0]  setup_focus;
  logic [10:0] setup_path;
  logic [11:0] setup_rem;
  logic [7:0]  setup_weight;
  logic [9:0]  setup_band;
  logic        setup_active;

  assign setup_focus = setup_data[9:0];
  assign setup_path = setup_data[20:10];
  assign setup_rem = setup_data[32:21];
  assign setup_weight = setup_data[40:33];
  assign setup_band = setup_data[50:41];
  assign setup_active = setup_data[51];

  // hold the next line's start state
  logic [9:0]  shadow_focus;
  logic [10:0] shadow_path;
  logic [11:0] shadow_rem;
  logic [7:0]  shadow_weight;
  logic [9:0]  shadow_band;
  logic        shadow_active;
  logic        shadow_gclk;

  bf_clock_gate u_shadow_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (setup_en),
    .test_en(scan_en),
    .gclk   (shadow_gclk)
  );

  always_ff @(posedge shadow_gclk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_focus <= '0;
      shadow_path <= '0;
      shadow_rem <= '0;
      shadow_weight <= '0;
      shadow_band <= '0;
    end else begin
      shadow_focus <= setup_focus;
      shadow_path <= setup_path;
      shadow_rem <= setup_rem;
      shadow_weight <= setup_weight;
      shadow_band <= setup_band;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_active <= 1'b0;
    end else if (kill) begin
      shadow_active <= 1'b0;
    end else if (setup_en) begin
      shadow_active <= setup_active;
    end
  end

  // start the current line
  logic       line_start;
  logic       line_active;
  logic [7:0] line_weight;
  logic       line_gclk;

  assign line_start = pt_valid && pt_line_start;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
    end else if (kill) begin
      line_active <= 1'b0;
    end else if (line_start) begin
      line_active <= shadow_active;
    end
  end

  bf_clock_gate u_line_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (line_start),
    .test_en(scan_en),
    .gclk   (line_gclk)
  );

  always_ff @(posedge line_gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_weight <= '0;
    end else begin
      line_weight <= shadow_weight;
    end
  end

  // keep the last index that has a following sample, 4 wr_addr + ones(wr_mask) - 2
  logic signed [2:0]  mask_tail;
  logic [9:0]         word_before;
  logic signed [11:0] last_index;

  assign word_before = {2'b00, wr_addr} - 10'd1;

  always_comb begin
    case (wr_mask)
      4'b0000: mask_tail = -3'sd2;
      4'b0001, 4'b0010, 4'b0100, 4'b1000: mask_tail = -3'sd1;
      4'b0111, 4'b1011, 4'b1101, 4'b1110: mask_tail = 3'sd1;
      4'b1111: mask_tail = 3'sd2;
      default: mask_tail = 3'sd0;
    endcase
  end

  logic last_gclk;

  bf_clock_gate u_last_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (wr_en && wr_last),
    .test_en(scan_en),
    .gclk   (last_gclk)
  );

  always_ff @(posedge last_gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= -12'sd2;
    end else begin
      last_index <= mask_tail[2] ? {word_before, mask_tail[1:0]} : {2'b00, wr_addr, mask_tail[1:0]};
    end
  end

  // track the path
  logic signed [13:0] index;
  logic [3:0]         fraction;
  logic               outside_band;

  bf_delay_gen u_delay (
    .clk         (gclk),
    .rst_n       (rst_n),
    .step        (pt_valid),
    .line_start  (pt_line_start),
    .start_path  (shadow_path),
    .start_rem   (shadow_rem),
    .focus       (shadow_focus),
    .band        (shadow_band),
    .index       (index),
    .fraction    (fraction),
    .outside_band(outside_band)
  );

  // carry point flags beside the delay generator
  logic [3:0] valid_stage;
  logic [3:0] live_stage;
  logic [3:0] start_stage;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      live_stage <= '0;
      start_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:0], pt_valid};
      start_stage <= {start_stage[2:0], pt_valid && pt_line_start};
      live_stage[0] <= pt_valid && !kill && (pt_line_start ? shadow_active : line_active);
      live_stage[3:1] <= kill ? 3'b000 : live_stage[2:0];
    end
  end

  // judge the point at the address stage
  logic       valid_address;
  logic       live_address;
  logic       start_address;
  logic       in_line;
  logic       contribute_address;
  logic [7:0] word;
  logic [7:0] word_next;

  assign valid_address = valid_stage[3];
  assign live_address = live_stage[3];
  assign start_address = start_stage[3];
  assign in_line = !index[13] && (index <= $signed({{2{last_index[11]}}, last_index}));
  assign contribute_address = live_address && outside_band && in_line;
  assign word = index[9:2];
  assign word_next = word + 8'd1;

  // predict the window tags after the reads in flight
  logic [7:0] track_tag0;
  logic [7:0] track_tag1;
  logic       track_valid0;
  logic       track_valid1;

  // choose the read that keeps words m/4 and m/4 + 1 in the window
  // The window runs on across a line start. A line starts at depth 0, where m <= 0,
  // so its first point can only use word 0, which its own read fetches.
  window_op_t window_op;
  logic       read_main;
  logic [7:0] read_word;

  always_comb begin
    if (track_valid0 && track_tag0 == word && track_valid1 && track_tag1 == word_next) begin
      window_op = WINDOW_KEEP;
    end else if (track_valid1 && track_tag1 == word) begin
      window_op = WINDOW_ADVANCE;
    end else if (track_valid0 && track_tag0 == word) begin
      window_op = WINDOW_NEXT;
    end else begin
      window_op = WINDOW_FIRST;
    end
  end

  assign read_main = live_address && !kill && (window_op != WINDOW_KEEP);
  assign read_word = (window_op == WINDOW_FIRST) ? word : word_next;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      track_tag0 <= '0;
      track_tag1 <= '0;
      track_valid0 <= 1'b0;
      track_valid1 <= 1'b0;
    end else if (kill) begin
      track_valid0 <= 1'b0;
      track_valid1 <= 1'b0;
    end else if (read_main) begin
      case (window_op)
        WINDOW_ADVANCE: begin
          track_tag0 <= word;
          track_tag1 <= word_next;
          track_valid1 <= 1'b1;
        end
        WINDOW_NEXT: begin
          track_tag1 <= word_next;
          track_valid1 <= 1'b1;
        end
        default: begin
          track_tag0 <= word;
          track_valid0 <= 1'b1;
          track_valid1 <= 1'b0;
        end
      endcase
    end
  end

  // access the macro
  logic [63:0] write_mask;
  logic [63:0] dout;

  assign write_mask = {{16{wr_mask[3]}}, {16{wr_mask[2]}}, {16{wr_mask[1]}}, {16{wr_mask[0]}}};

  bf_sram_256x64 u_sram (
    .clk      (clk),
    .men      (wr_en || read_main),
    .wen      (wr_en),
    .ren      (read_main),
    .addr     (wr_en ? wr_addr : read_word),
    .din      (wr_data),
    .bm       (write_mask),
    .dout     (dout),
    .bist_busy(bist_busy),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_bm  (bist_bm)
  );

  // carry points through the read
  window_op_t window_op_read;
  logic [7:0] word_read;
  logic [1:0] offset_read;
  logic [3:0] fraction_read;
  logic       valid_read;
  logic       contribute_read;
  logic       start_read;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window_op_read <= WINDOW_KEEP;
      word_read <= '0;
      offset_read <= '0;
      fraction_read <= '0;
      valid_read <= 1'b0;
      contribute_read <= 1'b0;
      start_read <= 1'b0;
    end else begin
      if (read_main) begin
        window_op_read <= window_op;
      end else begin
        window_op_read <= WINDOW_KEEP;
      end
      word_read <= word;
      offset_read <= index[1:0];
      fraction_read <= fraction;
      valid_read <= valid_address;
      contribute_read <= contribute_address && !kill;
      start_read <= start_address;
    end
  end

  // DOUT goes straight into the capture register, because clock-to-DOUT takes most of the cycle.
  // Its clock runs only in the cycle after a read and while the memory test runs.
  logic [63:0] capture;
  logic        capture_gclk;

  bf_clock_gate u_capture_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable ((window_op_read != WINDOW_KEEP) || bist_en),
    .test_en(scan_en),
    .gclk   (capture_gclk)
  );

  always_ff @(posedge capture_gclk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= dout;
    end
  end

  assign bist_dout = capture;

  // carry points past the capture
  window_op_t window_op_capture;
  logic [7:0] word_capture;
  logic [1:0] offset_capture;
  logic [3:0] fraction_capture;
  logic       valid_capture;
  logic       contribute_capture;
  logic       start_capture;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window_op_capture <= WINDOW_KEEP;
      word_capture <= '0;
      offset_capture <= '0;
      fraction_capture <= '0;
      valid_capture <= 1'b0;
      contribute_capture <= 1'b0;
      start_capture <= 1'b0;
    end else begin
      if (kill) begin
        window_op_capture <= WINDOW_KEEP;
      end else begin
        window_op_capture <= window_op_read;
      end
      word_capture <= word_read;
      offset_capture <= offset_read;
      fraction_capture <= fraction_read;
      valid_capture <= valid_read;
      contribute_capture <= contribute_read && !kill;
      start_capture <= start_read;
    end
  end

  // update the window
  logic [63:0] window0;
  logic [63:0] window1;
  logic [7:0]  window_tag0;
  logic [7:0]  window_tag1;
  logic        window_valid0;
  logic        window_valid1;

  logic [7:0]  word_after;

  assign word_after = word_capture + 8'd1;

  logic [63:0] next0;
  logic [63:0] next1;
  logic [7:0]  next_tag0;
  logic [7:0]  next_tag1;
  logic        next_valid0;
  logic        next_valid1;

  always_comb begin
    next0 = window0;
    next1 = window1;
    next_tag0 = window_tag0;
    next_tag1 = window_tag1;
    next_valid0 = window_valid0;
    next_valid1 = window_valid1;
    case (window_op_capture)
      WINDOW_ADVANCE: begin
        next0 = window1;
        next_tag0 = window_tag1;
        next_valid0 = window_valid1;
        next1 = capture;
        next_tag1 = word_after;
        next_valid1 = 1'b1;
      end
      WINDOW_NEXT: begin
        next1 = capture;
        next_tag1 = word_after;
        next_valid1 = 1'b1;
      end
      WINDOW_FIRST: begin
        next0 = capture;
        next_tag0 = word_capture;
        next_valid0 = 1'b1;
        next_valid1 = 1'b0;
      end
      default: begin
      end
    endcase
  end

  // The window words and tags change only when a captured word arrives.
  logic window_gclk;

  bf_clock_gate u_window_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (window_op_capture != WINDOW_KEEP),
    .test_en(scan_en),
    .gclk   (window_gclk)
  );

  always_ff @(posedge window_gclk or negedge rst_n) begin
    if (!rst_n) begin
      window0 <= '0;
      window1 <= '0;
      window_tag0 <= '0;
      window_tag1 <= '0;
    end else begin
      window0 <= next0;
      window1 <= next1;
      window_tag0 <= next_tag0;
      window_tag1 <= next_tag1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid0 <= 1'b0;
      window_valid1 <= 1'b0;
    end else begin
      window_valid0 <= next_valid0 && !kill;
      window_valid1 <= next_valid1 && !kill;
    end
  end

  // select samples m and m+1, zero unless the slot contributes
  logic [15:0] sample_low;
  logic [15:0] sample_high;
  logic        window_holds;
  logic        take;

  always_comb begin
    case (offset_capture)
      2'd0: begin
        sample_low = next0[15:0];
        sample_high = next0[31:16];
      end
      2'd1: begin
        sample_low = next0[31:16];
        sample_high = next0[47:32];
      end
      2'd2: begin
        sample_low = next0[47:32];
        sample_high = next0[63:48];
      end
      default: begin
        sample_low = next0[63:48];
        sample_high = next1[15:0];
      end
    endcase
  end

  assign window_holds = next_valid0 && next_tag0 == word_capture
                        && (offset_capture != 2'd3 || (next_valid1 && next_tag1 == word_after));
  assign take = contribute_capture && window_holds && !kill;

  logic signed [15:0] low_window;
  logic signed [15:0] high_window;
  logic [3:0]         fraction_window;
  logic               valid_window;
  logic               start_window;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      low_window <= '0;
      high_window <= '0;
      fraction_window <= '0;
      valid_window <= 1'b0;
      start_window <= 1'b0;
    end else begin
      low_window <= take ? sample_low : 16'd0;
      high_window <= take ? sample_high : 16'd0;
      fraction_window <= fraction_capture;
      valid_window <= valid_capture;
      start_window <= start_capture;
    end
  end

  // interpolate as 16 s[m] + p (s[m+1] - s[m])
  logic signed [16:0] difference;
  logic signed [15:0] low_step;
  logic [3:0]         fraction_step;
  logic               valid_step;
  logic               start_step;
  logic signed [19:0] interpolated;
  logic               valid_interpolated;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      low_step <= '0;
      fraction_step <= '0;
      valid_step <= 1'b0;
      start_step <= 1'b0;
    end else begin
      difference <= 17'(high_window) - 17'(low_window);
      low_step <= low_window;
      fraction_step <= fraction_window;
      valid_step <= valid_window;
      start_step <= start_window;
    end
  end

  logic signed [19:0] fraction_term;

  assign fraction_term = difference * $signed({1'b0, fraction_step});

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      interpolated <= '0;
      valid_interpolated <= 1'b0;
    end else begin
      interpolated <= {low_step, 4'b0000} + fraction_term;
      valid_interpolated <= valid_step;
    end
  end

  // multiply by the weight in two halves
  logic [7:0]         product_weight;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic               valid_product;

  logic weight_gclk;

  bf_clock_gate u_weight_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (start_step),
    .test_en(scan_en),
    .gclk   (weight_gclk)
  );

  always_ff @(posedge weight_gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_weight <= '0;
    end else begin
      product_weight <= line_weight;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      valid_product <= 1'b0;
    end else begin
      product_low <= interpolated * $signed({1'b0, product_weight[3:0]});
      product_high <= interpolated * $signed({1'b0, product_weight[7:4]});
      valid_product <= valid_interpolated;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      contribution <= '0;
    end else begin
      contribution <= 28'(product_low) + {product_high, 4'b0000};
    end
  end

  assign in_flight = (|valid_stage) || valid_read || valid_capture || valid_window || valid_step
                     || valid_interpolated || valid_product;

endmodule
