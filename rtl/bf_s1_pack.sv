// Stage-one slot word packing
module bf_s1_pack
  import bf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sample_valid,
  input  logic [15:0]        sample,
  input  logic [LINE_W-1:0]  sample_t,
  input  logic               sample_last,
  input  logic               sample_ok,
  input  logic [GSLOT_W-1:0] sample_slot,
  output logic               wr_valid,
  output logic [GSLOT_W-1:0] wr_gslot,
  output logic [7:0]         wr_addr,
  output logic [63:0]        wr_data,
  output logic [3:0]         wr_mask,
  output logic               wr_last,
  output logic               slot_first_write,
  output logic               line_done,
  output logic               line_ok
);

  logic gclk;

  bf_clock_gate u_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (sample_valid || wr_valid),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // place the sample in its word
  logic [1:0]  position;
  logic        line_start;
  logic        write;
  logic [47:0] held;
  logic [63:0] word;

  assign position = sample_t[1:0];
  assign line_start = (sample_t == '0);
  assign write = sample_valid && (sample_last || (position == 2'd3));

  // Place the sample through constant slices. A variable part-select on the
  // left comes out of synthesis as a select at a negative offset, which the
  // simulator reads as zero.
  always_comb begin
    word = {16'd0, line_start ? 48'd0 : held};
    for (int j = 0; j < 4; j++) begin
      if (position == 2'(j)) begin
        word[16*j +: 16] = sample;
      end
    end
  end

  // Clear the word after each write and at each line start, so that a line
  // never inherits samples of the line before it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (write) begin
      held <= '0;
    end else if (sample_valid) begin
      held <= word[47:0];
    end
  end

  // write the word into the sample's slot
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_gslot <= '0;
      wr_addr <= '0;
      wr_data <= '0;
      wr_mask <= '0;
      wr_last <= 1'b0;
      slot_first_write <= 1'b0;
      line_done <= 1'b0;
      line_ok <= 1'b0;
    end else begin
      wr_valid <= write;
      slot_first_write <= write && (sample_t[LINE_W-1:2] == '0);
      line_done <= write && sample_last;
      if (write) begin
        wr_gslot <= sample_slot;
        wr_addr <= sample_t[LINE_W-1:2];
        wr_data <= word;
        wr_mask <= {position == 2'd3, position >= 2'd2, position >= 2'd1, 1'b1};
        wr_last <= sample_last;
        line_ok <= sample_ok;
      end
    end
  end

endmodule
