// Stage-two partition
module bf_part
  import bf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      test_mode,
  input  logic [PART_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      scan_en,
  output logic [PART_CHAINS-1:0]    scan_out,
  input  logic                      wr_en,
  input  logic [SLOT_W-1:0]         wr_slot,
  input  logic [7:0]                wr_addr,
  input  logic [63:0]               wr_data,
  input  logic [3:0]                wr_mask,
  input  logic                      wr_last,
  input  logic                      setup_valid,
  input  logic [SLOT_W-1:0]         setup_slot,
  input  logic [SETUP_W-1:0]        setup_data,
  input  logic                      pt_valid,
  input  logic                      pt_line_start,
  input  logic                      pt_line_end,
  output logic                      psum_valid,
  output logic                      psum_last,
  output logic [PSUM_W-1:0]         psum_data,
  input  logic                      bist_start,
  output logic                      bist_done,
  output logic [SLOTS_PER_PART-1:0] bist_fail
);

  // Every point passes the pin register, eleven slot stages, the slot sum and the psum register.
  localparam int FLIGHT = PSUM_LATENCY - 2;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // register the input pins
  logic                 wr_en_pin;
  logic [SLOT_W-1:0]    wr_slot_pin;
  logic [7:0]           wr_addr_pin;
  logic [63:0]          wr_data_pin;
  logic [3:0]           wr_mask_pin;
  logic                 wr_last_pin;
  logic                 setup_valid_pin;
  logic [SLOT_W-1:0]    setup_slot_pin;
  logic [SETUP_W-1:0]   setup_data_pin;
  logic                 pt_valid_pin;
  logic                 pt_line_start_pin;
  logic                 pt_line_end_pin;
  logic                 bist_start_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_pin <= 1'b0;
      setup_valid_pin <= 1'b0;
      pt_valid_pin <= 1'b0;
      pt_line_start_pin <= 1'b0;
      pt_line_end_pin <= 1'b0;
      bist_start_pin <= 1'b0;
    end else begin
      wr_en_pin <= wr_en;
      setup_valid_pin <= setup_valid;
      pt_valid_pin <= pt_valid;
      pt_line_start_pin <= pt_line_start;
      pt_line_end_pin <= pt_line_end;
      bist_start_pin <= bist_start;
    end
  end

  // The write and setup words are taken only with their valid, so their pin registers are gated by it.
  logic write_gclk;
  logic setup_gclk;

  bf_clock_gate u_write_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (wr_en),
    .test_en(scan_en),
    .gclk   (write_gclk)
  );

  always_ff @(posedge write_gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_slot_pin <= '0;
      wr_addr_pin <= '0;
      wr_data_pin <= '0;
      wr_mask_pin <= '0;
      wr_last_pin <= 1'b0;
    end else begin
      wr_slot_pin <= wr_slot;
      wr_addr_pin <= wr_addr;
      wr_data_pin <= wr_data;
      wr_mask_pin <= wr_mask;
      wr_last_pin <= wr_last;
    end
  end

  bf_clock_gate u_setup_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (setup_valid),
    .test_en(scan_en),
    .gclk   (setup_gclk)
  );

  always_ff @(posedge setup_gclk or negedge rst_n) begin
    if (!rst_n) begin
      setup_slot_pin <= '0;
      setup_data_pin <= '0;
    end else begin
      setup_slot_pin <= setup_slot;
      setup_data_pin <= setup_data;
    end
  end

  // test the slot macros
  logic                         bist_gclk;
  logic                         bist_busy;
  logic                         bist_en;
  logic                         bist_men;
  logic                         bist_wen;
  logic                         bist_ren;
  logic [7:0]                   bist_addr;
  logic [63:0]                  bist_din;
  logic [63:0]                  bist_bm;
  logic [SLOTS_PER_PART*64-1:0] bist_dout;

  bf_clock_gate u_bist_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (bist_start_pin || bist_busy),
    .test_en(scan_en),
    .gclk   (bist_gclk)
  );

  // The slots capture DOUT beside the macros, so the engine compares their registers.
  bf_bist #(
    .MACROS (SLOTS_PER_PART),
    .WIDTH  (64),
    .CAPTURE(1'b0)
  ) u_bist (
    .clk      (bist_gclk),
    .rst_n    (rst_n),
    .start    (bist_start_pin),
    .done     (bist_done),
    .fail     (bist_fail),
    .busy     (bist_busy),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_bm  (bist_bm),
    .dout     (bist_dout)
  );

  // build the slots
  logic signed [27:0] contribution [SLOTS_PER_PART];

  for (genvar s = 0; s < SLOTS_PER_PART; s++) begin : g_slot
    bf_slot u_slot (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .pt_valid     (pt_valid_pin),
      .pt_line_start(pt_line_start_pin),
      .wr_en        (wr_en_pin && wr_slot_pin == SLOT_W'(s)),
      .wr_addr      (wr_addr_pin),
      .wr_data      (wr_data_pin),
      .wr_mask      (wr_mask_pin),
      .wr_last      (wr_last_pin),
      .setup_en     (setup_valid_pin && setup_slot_pin == SLOT_W'(s)),
      .setup_data   (setup_data_pin),
      .bist_start   (bist_start_pin),
      .bist_busy    (bist_busy),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_din     (bist_din),
      .bist_bm      (bist_bm),
      .bist_dout    (bist_dout[s*64 +: 64]),
      .contribution (contribution[s])
    );
  end

  // follow the points in flight
  logic [FLIGHT-1:0] flight_valid;
  logic [FLIGHT-1:0] flight_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_last <= '0;
      psum_valid <= 1'b0;
      psum_last <= 1'b0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT-2:0], pt_valid_pin};
      flight_last <= {flight_last[FLIGHT-2:0], pt_valid_pin && pt_line_end_pin};
      psum_valid <= flight_valid[FLIGHT-1];
      psum_last <= flight_last[FLIGHT-1];
    end
  end

  // sum the slots
  logic                     sum_gclk;
  logic signed [PSUM_W-1:0] slot_sum;
  logic signed [PSUM_W-1:0] sum_next;

  bf_clock_gate u_sum_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (|flight_valid),
    .test_en(scan_en),
    .gclk   (sum_gclk)
  );

  always_comb begin
    sum_next = '0;
    for (int s = 0; s < SLOTS_PER_PART; s++) begin
      sum_next = sum_next + PSUM_W'(contribution[s]);
    end
  end

  always_ff @(posedge sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sum <= '0;
      psum_data <= '0;
    end else begin
      slot_sum <= sum_next;
      psum_data <= slot_sum;
    end
  end

endmodule
