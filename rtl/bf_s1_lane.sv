// Stage-one delay and apodization lane
module bf_s1_lane
  import bf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              issue,
  input  logic              issue_zero,
  input  logic [LINE_W-1:0] issue_t,
  input  logic [47:0]       word,
  input  logic [31:0]       offsets,
  input  logic [31:0]       apod,
  output logic              sum_valid,
  output logic [21:0]       sum,
  output logic              offset_busy,
  output logic              apod_busy,
  input  logic              bist_busy,
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [7:0]        bist_addr,
  input  logic [47:0]       bist_din,
  input  logic [47:0]       bist_bm,
  output logic [47:0]       captured
);

  // The new word is written in the cycle after the issue, and steps 1 to 4
  // then read channels 0 to 3.
  localparam logic [2:0] STEP_IDLE = 3'd5;

  logic gclk;
  logic active;

  logic [2:0]        step;
  logic [LINE_W-1:0] sample_t;
  logic              sample_zero;
  logic              sram_men;
  logic              sram_wen;
  logic              sram_ren;
  logic [7:0]        sram_addr;

  // A read travels with its channel, whether it counts, and whether it opens
  // or closes the sample's sum.
  logic [1:0] read_channel [3];
  logic       read_valid [3];
  logic       read_use [3];

  logic [47:0]         dout;
  logic                operand_valid;
  logic                operand_first;
  logic                operand_last;
  logic [SAMPLE_W-1:0] operand_sample;
  logic [APOD_W-1:0]   operand_weight;
  logic                product_valid;
  logic                product_first;
  logic                product_last;
  logic [20:0]         product;

  // gate the lane between samples
  assign active = issue || (step != STEP_IDLE) || sram_men || read_valid[0] || read_valid[1]
                  || read_valid[2] || operand_valid || product_valid || sum_valid || bist_en;

  bf_clock_gate u_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (active),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // select the access of this step
  logic [1:0] step_channel;
  logic [7:0] step_offset;
  logic       step_read;
  logic       step_use;

  assign step_channel = 2'(step - 3'd1);
  assign step_offset = offsets[8*step_channel +: 8];
  assign step_read = (step != STEP_IDLE);
  assign step_use = !sample_zero && (sample_t >= LINE_W'(step_offset));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      sample_t <= '0;
      sample_zero <= 1'b0;
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= '0;
    end else if (issue) begin
      step <= 3'd1;
      sample_t <= issue_t;
      sample_zero <= issue_zero;
      sram_men <= !issue_zero;
      sram_wen <= 1'b1;
      sram_ren <= 1'b0;
      sram_addr <= issue_t[7:0];
    end else begin
      if (step != STEP_IDLE) begin
        step <= step + 3'd1;
      end
      sram_men <= step_read && step_use;
      sram_wen <= 1'b0;
      sram_ren <= step_read;
      sram_addr <= sample_t[7:0] - step_offset;
    end
  end

  // follow each read to the capture register
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        read_channel[i] <= '0;
        read_valid[i] <= 1'b0;
        read_use[i] <= 1'b0;
      end
    end else begin
      read_channel[0] <= step_channel;
      read_valid[0] <= step_read && !issue;
      read_use[0] <= step_use;
      for (int i = 1; i < 3; i++) begin
        read_channel[i] <= read_channel[i-1];
        read_valid[i] <= read_valid[i-1];
        read_use[i] <= read_use[i-1];
      end
    end
  end

  // Capture DOUT beside the macro with no logic in front of the register,
  // because clock-to-DOUT takes most of the cycle.
  bf_sram_256x48 u_sram (
    .clk      (clk),
    .men      (sram_men),
    .wen      (sram_wen),
    .ren      (sram_ren),
    .addr     (sram_addr),
    .din      (word),
    .bm       ({48{1'b1}}),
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

  always_ff @(posedge gclk) begin
    captured <= dout;
  end

  // Force the sample to zero below the channel's offset with a mux, because
  // an unwritten word is unknown and a zero weight would not hide it.
  logic [1:0] capture_channel;

  assign capture_channel = read_channel[2];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_sample <= '0;
      operand_weight <= '0;
    end else begin
      operand_valid <= read_valid[2];
      operand_first <= (capture_channel == 2'd0);
      operand_last <= (capture_channel == 2'd3);
      operand_sample <= read_use[2] ? captured[SAMPLE_W*capture_channel +: SAMPLE_W] : '0;
      operand_weight <= apod[APOD_W*capture_channel +: APOD_W];
    end
  end

  // A sample reads its offsets in steps 1 to 4 and its weights at the
  // operand register three cycles later. The register file holds a write of
  // either while these flags say that the next edge could split a sample.
  assign offset_busy = issue || (step < 3'd4);
  assign apod_busy = read_valid[1];

  // multiply the sample by its weight
  logic signed [20:0] full_product;

  assign full_product = $signed(operand_sample) * $signed({1'b0, operand_weight});

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product <= '0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last <= operand_last;
      product <= full_product;
    end
  end

  // accumulate the four channels
  logic [21:0] extended_product;

  assign extended_product = {product[20], product};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid && product_last;
      if (product_valid) begin
        sum <= product_first ? extended_product : sum + extended_product;
      end
    end
  end

endmodule
