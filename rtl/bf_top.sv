// Brachiumo-BF top level
module bf_top
  import bf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              adc_clk,
  input  logic              adc_rst_n,
  input  logic              adc_valid,
  input  logic [383:0]      adc_data,
  output logic [15:0]       m_axis_tdata,
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic              m_axis_tlast,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_in,
  input  logic              ring_update,
  output logic              ring_out,
  input  logic              sa_pgood,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [SCAN_W-1:0] scan_in,
  output logic [SCAN_W-1:0] scan_out
);

  localparam int TABLE_ENTRY_W = BAND_W + WEIGHT_W + REM_W + PATH_W;

  // synchronize each domain's reset
  logic core_rst_n;
  logic adc_domain_rst_n;
  logic ring_domain_rst_n;

  bf_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  bf_reset_sync u_adc_reset (
    .clk      (adc_clk),
    .rst_n_in (adc_rst_n),
    .test_mode(test_mode),
    .rst_n_out(adc_domain_rst_n)
  );

  bf_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_domain_rst_n)
  );

  // register ring and register file
  logic        req_valid;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic [31:0] resp_rdata;

  bf_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_domain_rst_n),
    .ring_rst_n_pin(ring_rst_n),
    .ring_in       (ring_in),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_pin     (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .resp_rdata    (resp_rdata)
  );

  logic                                s2_en;
  logic                                s2_clear;
  logic                                clamp_req;
  logic                                part_rst_req;
  logic [LINE_W-1:0]                   line_len_m1;
  logic [3:0]                          s1_shift;
  logic [1:0]                          lines_code;
  logic [LINE_W-1:0]                   points_m1;
  logic [4:0]                          s2_shift;
  logic [LINE_W-1:0]                   focus;
  logic [CHANNELS*8-1:0]               offsets;
  logic [CHANNELS*8-1:0]               apod;
  logic                                table_read;
  logic [OFFSET_W-1:0]                 table_index;
  logic [TABLE_ENTRY_W-1:0]            table_entry;
  logic                                bist_start;
  logic                                overrun_set;
  logic                                fifo_ovf_set;
  logic                                short_line_set;
  logic                                abort_set;
  logic                                psum_err_set;
  logic                                skip_inc;
  logic                                s2_busy;
  logic                                s2_draining;
  logic                                pgood;
  logic                                part_in_reset;
  logic                                top_bist_done;
  logic [LANES-1:0]                    top_bist_fail;
  logic [PARTS-1:0]                    part_bist_done;
  logic [PARTS*SLOTS_PER_PART-1:0]     part_bist_fail;
  logic [15:0]                         emission;
  logic                                bist_busy;
  logic                                bist_en;
  logic                                offset_busy;
  logic                                apod_busy;

  bf_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .resp_rdata    (resp_rdata),
    .s2_en         (s2_en),
    .s2_clear      (s2_clear),
    .clamp_req     (clamp_req),
    .part_rst_req  (part_rst_req),
    .line_len_m1   (line_len_m1),
    .s1_shift      (s1_shift),
    .lines_code    (lines_code),
    .points_m1     (points_m1),
    .s2_shift      (s2_shift),
    .focus         (focus),
    .offsets       (offsets),
    .apod          (apod),
    .offset_busy   (offset_busy),
    .apod_busy     (apod_busy),
    .table_read    (table_read),
    .table_index   (table_index),
    .table_entry   (table_entry),
    .bist_start    (bist_start),
    .overrun_set   (overrun_set),
    .fifo_ovf_set  (fifo_ovf_set),
    .short_line_set(short_line_set),
    .abort_set     (abort_set),
    .psum_err_set  (psum_err_set),
    .skip_inc      (skip_inc),
    .s2_busy       (s2_busy),
    .pgood         (pgood),
    .part_in_reset (part_in_reset),
    .top_bist_busy (bist_busy),
    .top_bist_done (top_bist_done),
    .top_bist_fail (top_bist_fail),
    .part_bist_done(part_bist_done),
    .part_bist_fail(part_bist_fail),
    .emission      (emission)
  );

  // partition reset and clamps
  logic part_rst_n;
  logic clamp_en;
  logic part_running;

  bf_power_ctl u_power_ctl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_n_pin    (rst_n),
    .test_mode    (test_mode),
    .sa_pgood     (sa_pgood),
    .part_rst_req (part_rst_req),
    .clamp_req    (clamp_req),
    .part_rst_n   (part_rst_n),
    .clamp_en     (clamp_en),
    .pgood        (pgood),
    .part_in_reset(part_in_reset)
  );

  assign part_running = !part_in_reset && clamp_en;

  // sample capture
  logic         word_valid;
  logic         word_first;
  logic         word_end;
  logic [383:0] word_data;
  logic         adc_in_reset;

  bf_adc_capture u_adc_capture (
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_domain_rst_n),
    .adc_rst_n_pin  (adc_rst_n),
    .adc_valid      (adc_valid),
    .adc_data       (adc_data),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_end       (word_end),
    .word_data      (word_data),
    .sender_in_reset(adc_in_reset)
  );

  // stage-one line control
  logic               emit_start;
  logic [GSLOT_W-1:0] emit_slot;
  logic               issue;
  logic               issue_zero;
  logic [LINE_W-1:0]  issue_t;
  logic               issue_last;
  logic               issue_ok;
  logic               issue_s2;
  logic [GSLOT_W-1:0] issue_slot;

  bf_s1_ctrl u_s1_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_end       (word_end),
    .sender_in_reset(adc_in_reset),
    .line_len_m1    (line_len_m1),
    .s2_en          (s2_en),
    .emit_start     (emit_start),
    .emit_slot      (emit_slot),
    .issue          (issue),
    .issue_zero     (issue_zero),
    .issue_t        (issue_t),
    .issue_last     (issue_last),
    .issue_ok       (issue_ok),
    .issue_s2       (issue_s2),
    .issue_slot     (issue_slot),
    .short_line_set (short_line_set)
  );

  // delay lanes and their memory test
  logic [LANES-1:0]    lane_valid;
  logic [LANES*22-1:0] lane_sums;
  logic [LANES-1:0]    lane_offset_busy;
  logic [LANES-1:0]    lane_apod_busy;
  logic [LANES*48-1:0] lane_words;
  logic                bist_men;
  logic                bist_wen;
  logic                bist_ren;
  logic [7:0]          bist_addr;
  logic [47:0]         bist_din;
  logic [47:0]         bist_bm;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    bf_s1_lane u_lane (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .issue     (issue),
      .issue_zero(issue_zero),
      .issue_t   (issue_t),
      .word      (word_data[48*k +: 48]),
      .offsets   (offsets[32*k +: 32]),
      .apod      (apod[32*k +: 32]),
      .sum_valid (lane_valid[k]),
      .sum       (lane_sums[22*k +: 22]),
      .offset_busy(lane_offset_busy[k]),
      .apod_busy (lane_apod_busy[k]),
      .bist_busy (bist_busy),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .bist_bm   (bist_bm),
      .captured  (lane_words[48*k +: 48])
    );
  end

  // The lanes move in step, so lane 0 tells the register file when a sample
  // reads its settings.
  assign offset_busy = lane_offset_busy[0];
  assign apod_busy = lane_apod_busy[0];

  // gate the engine between tests
  logic bist_gclk;

  bf_clock_gate u_bist_gate (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (bist_start || bist_busy),
    .test_en(scan_en),
    .gclk   (bist_gclk)
  );

  // Compare the lanes' own DOUT capture registers, which load on every
  // cycle of the test, instead of a second copy in the engine.
  bf_bist #(
    .MACROS (LANES),
    .WIDTH  (48),
    .CAPTURE(1'b0)
  ) u_bist (
    .clk      (bist_gclk),
    .rst_n    (core_rst_n),
    .start    (bist_start),
    .done     (top_bist_done),
    .fail     (top_bist_fail),
    .busy     (bist_busy),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_bm  (bist_bm),
    .dout     (lane_words)
  );

  // line samples
  logic               line_valid;
  logic [15:0]        line_sample;
  logic [LINE_W-1:0]  line_t;
  logic               line_last;
  logic               line_ok;
  logic               line_s2;
  logic [GSLOT_W-1:0] line_slot;

  bf_s1_sum u_s1_sum (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .issue      (issue),
    .issue_t    (issue_t),
    .issue_last (issue_last),
    .issue_ok   (issue_ok),
    .issue_s2   (issue_s2),
    .issue_slot (issue_slot),
    .lane_valid (&lane_valid),
    .lane_sums  (lane_sums),
    .s1_shift   (s1_shift),
    .line_valid (line_valid),
    .line_sample(line_sample),
    .line_t     (line_t),
    .line_last  (line_last),
    .line_ok    (line_ok),
    .line_s2    (line_s2),
    .line_slot  (line_slot)
  );

  // slot writes in stage-two mode
  logic               wr_valid;
  logic [GSLOT_W-1:0] wr_gslot;
  logic [7:0]         wr_addr;
  logic [63:0]        wr_data;
  logic [3:0]         wr_mask;
  logic               wr_last;
  logic               slot_first_write;
  logic               line_done;
  logic               line_done_ok;

  bf_s1_pack u_s1_pack (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample_valid    (line_valid && line_s2),
    .sample          (line_sample),
    .sample_t        (line_t),
    .sample_last     (line_last),
    .sample_ok       (line_ok),
    .sample_slot     (line_slot),
    .wr_valid        (wr_valid),
    .wr_gslot        (wr_gslot),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_mask         (wr_mask),
    .wr_last         (wr_last),
    .slot_first_write(slot_first_write),
    .line_done       (line_done),
    .line_ok         (line_done_ok)
  );

  // stage-two sequencer
  logic [5:0]                 fifo_free;
  logic                       point_written;
  logic [PARTS-1:0]           setup_valid;
  logic [PARTS*SLOT_W-1:0]    setup_slot;
  logic [PARTS*SETUP_W-1:0]   setup_data;
  logic                       pt_valid;
  logic                       pt_line_start;
  logic                       pt_line_end;
  logic                       close_beat;

  bf_s2_seq u_s2_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .s2_en           (s2_en),
    .s2_clear        (s2_clear),
    .bist_start      (bist_start),
    .part_in_reset   (part_in_reset),
    .part_running    (part_running),
    .lines_code      (lines_code),
    .points_m1       (points_m1),
    .focus           (focus),
    .table_read      (table_read),
    .table_index     (table_index),
    .table_entry     (table_entry),
    .emit_start      (emit_start),
    .emit_slot       (emit_slot),
    .emission        (emission),
    .slot_first_write(slot_first_write),
    .first_write_slot(wr_gslot),
    .line_done       (line_done),
    .line_done_slot  (wr_gslot),
    .line_ok         (line_done_ok),
    .fifo_free       (fifo_free),
    .point_written   (point_written),
    .setup_valid     (setup_valid),
    .setup_slot      (setup_slot),
    .setup_data      (setup_data),
    .pt_valid        (pt_valid),
    .pt_line_start   (pt_line_start),
    .pt_line_end     (pt_line_end),
    .close_beat      (close_beat),
    .overrun_set     (overrun_set),
    .skip_inc        (skip_inc),
    .abort_set       (abort_set),
    .s2_busy         (s2_busy),
    .s2_draining     (s2_draining)
  );

  // Register the buses once per partition, so that each copy can sit at its
  // partition's north edge.
  logic [PARTS-1:0]                     part_wr_en;
  logic [PARTS-1:0][SLOT_W-1:0]         part_wr_slot;
  logic [PARTS-1:0][7:0]                part_wr_addr;
  logic [PARTS-1:0][63:0]               part_wr_data;
  logic [PARTS-1:0][3:0]                part_wr_mask;
  logic [PARTS-1:0]                     part_wr_last;
  logic [PARTS-1:0]                     part_setup_valid;
  logic [PARTS-1:0][SLOT_W-1:0]         part_setup_slot;
  logic [PARTS-1:0][SETUP_W-1:0]        part_setup_data;
  logic [PARTS-1:0]                     part_pt_valid;
  logic [PARTS-1:0]                     part_pt_line_start;
  logic [PARTS-1:0]                     part_pt_line_end;
  logic [PARTS-1:0]                     part_bist_start;
  logic [PARTS-1:0]                     raw_psum_valid;
  logic [PARTS-1:0]                     raw_psum_last;
  logic [PARTS-1:0][PSUM_W-1:0]         raw_psum_data;
  logic [PARTS-1:0]                     raw_bist_done;
  logic [PARTS-1:0][SLOTS_PER_PART-1:0] raw_bist_fail;
  logic [PARTS-1:0][PART_CHAINS-1:0]    raw_scan_out;
  logic [PARTS-1:0]                     psum_valid;
  logic [PARTS-1:0]                     psum_last;
  logic [PARTS*PSUM_W-1:0]              psum_data;

  for (genvar p = 0; p < PARTS; p++) begin : g_port
    logic write_here;
    logic write_gclk;
    logic setup_gclk;

    assign write_here = wr_valid && (wr_gslot[1:0] == 2'(p));

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        part_wr_en[p] <= 1'b0;
        part_setup_valid[p] <= 1'b0;
        part_pt_valid[p] <= 1'b0;
        part_pt_line_start[p] <= 1'b0;
        part_pt_line_end[p] <= 1'b0;
        part_bist_start[p] <= 1'b0;
      end else begin
        part_wr_en[p] <= write_here;
        part_setup_valid[p] <= setup_valid[p];
        part_pt_valid[p] <= pt_valid;
        part_pt_line_start[p] <= pt_line_start;
        part_pt_line_end[p] <= pt_line_end;
        part_bist_start[p] <= bist_start;
      end
    end

    // load the data copies only with their valid
    bf_clock_gate u_write_gate (
      .clk    (clk),
      .rst_n  (core_rst_n),
      .enable (write_here),
      .test_en(scan_en),
      .gclk   (write_gclk)
    );

    always_ff @(posedge write_gclk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        part_wr_slot[p] <= '0;
        part_wr_addr[p] <= '0;
        part_wr_data[p] <= '0;
        part_wr_mask[p] <= '0;
        part_wr_last[p] <= 1'b0;
      end else begin
        part_wr_slot[p] <= wr_gslot[GSLOT_W-1:2];
        part_wr_addr[p] <= wr_addr;
        part_wr_data[p] <= wr_data;
        part_wr_mask[p] <= wr_mask;
        part_wr_last[p] <= wr_last;
      end
    end

    bf_clock_gate u_setup_gate (
      .clk    (clk),
      .rst_n  (core_rst_n),
      .enable (setup_valid[p]),
      .test_en(scan_en),
      .gclk   (setup_gclk)
    );

    always_ff @(posedge setup_gclk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        part_setup_slot[p] <= '0;
        part_setup_data[p] <= '0;
      end else begin
        part_setup_slot[p] <= setup_slot[SLOT_W*p +: SLOT_W];
        part_setup_data[p] <= setup_data[SETUP_W*p +: SETUP_W];
      end
    end

    // clamp every partition output
    bf_clamp #(.WIDTH(1)) u_psum_valid_clamp (
      .enable(clamp_en),
      .d     (raw_psum_valid[p]),
      .q     (psum_valid[p])
    );

    bf_clamp #(.WIDTH(1)) u_psum_last_clamp (
      .enable(clamp_en),
      .d     (raw_psum_last[p]),
      .q     (psum_last[p])
    );

    bf_clamp #(.WIDTH(PSUM_W)) u_psum_data_clamp (
      .enable(clamp_en),
      .d     (raw_psum_data[p]),
      .q     (psum_data[PSUM_W*p +: PSUM_W])
    );

    bf_clamp #(.WIDTH(1)) u_bist_done_clamp (
      .enable(clamp_en),
      .d     (raw_bist_done[p]),
      .q     (part_bist_done[p])
    );

    bf_clamp #(.WIDTH(SLOTS_PER_PART)) u_bist_fail_clamp (
      .enable(clamp_en),
      .d     (raw_bist_fail[p]),
      .q     (part_bist_fail[SLOTS_PER_PART*p +: SLOTS_PER_PART])
    );

    bf_clamp #(.WIDTH(PART_CHAINS)) u_scan_clamp (
      .enable(clamp_en),
      .d     (raw_scan_out[p]),
      .q     (scan_out[PART_SCAN_BASE + PART_CHAINS*p +: PART_CHAINS])
    );
  end

  // partitions, west to east
  bf_part u_part0 (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[PART_SCAN_BASE + PART_CHAINS*0 +: PART_CHAINS]),
    .scan_out     (raw_scan_out[0]),
    .wr_en        (part_wr_en[0]),
    .wr_slot      (part_wr_slot[0]),
    .wr_addr      (part_wr_addr[0]),
    .wr_data      (part_wr_data[0]),
    .wr_mask      (part_wr_mask[0]),
    .wr_last      (part_wr_last[0]),
    .setup_valid  (part_setup_valid[0]),
    .setup_slot   (part_setup_slot[0]),
    .setup_data   (part_setup_data[0]),
    .pt_valid     (part_pt_valid[0]),
    .pt_line_start(part_pt_line_start[0]),
    .pt_line_end  (part_pt_line_end[0]),
    .psum_valid   (raw_psum_valid[0]),
    .psum_last    (raw_psum_last[0]),
    .psum_data    (raw_psum_data[0]),
    .bist_start   (part_bist_start[0]),
    .bist_done    (raw_bist_done[0]),
    .bist_fail    (raw_bist_fail[0])
  );

  bf_part u_part1 (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[PART_SCAN_BASE + PART_CHAINS*1 +: PART_CHAINS]),
    .scan_out     (raw_scan_out[1]),
    .wr_en        (part_wr_en[1]),
    .wr_slot      (part_wr_slot[1]),
    .wr_addr      (part_wr_addr[1]),
    .wr_data      (part_wr_data[1]),
    .wr_mask      (part_wr_mask[1]),
    .wr_last      (part_wr_last[1]),
    .setup_valid  (part_setup_valid[1]),
    .setup_slot   (part_setup_slot[1]),
    .setup_data   (part_setup_data[1]),
    .pt_valid     (part_pt_valid[1]),
    .pt_line_start(part_pt_line_start[1]),
    .pt_line_end  (part_pt_line_end[1]),
    .psum_valid   (raw_psum_valid[1]),
    .psum_last    (raw_psum_last[1]),
    .psum_data    (raw_psum_data[1]),
    .bist_start   (part_bist_start[1]),
    .bist_done    (raw_bist_done[1]),
    .bist_fail    (raw_bist_fail[1])
  );

  bf_part u_part2 (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[PART_SCAN_BASE + PART_CHAINS*2 +: PART_CHAINS]),
    .scan_out     (raw_scan_out[2]),
    .wr_en        (part_wr_en[2]),
    .wr_slot      (part_wr_slot[2]),
    .wr_addr      (part_wr_addr[2]),
    .wr_data      (part_wr_data[2]),
    .wr_mask      (part_wr_mask[2]),
    .wr_last      (part_wr_last[2]),
    .setup_valid  (part_setup_valid[2]),
    .setup_slot   (part_setup_slot[2]),
    .setup_data   (part_setup_data[2]),
    .pt_valid     (part_pt_valid[2]),
    .pt_line_start(part_pt_line_start[2]),
    .pt_line_end  (part_pt_line_end[2]),
    .psum_valid   (raw_psum_valid[2]),
    .psum_last    (raw_psum_last[2]),
    .psum_data    (raw_psum_data[2]),
    .bist_start   (part_bist_start[2]),
    .bist_done    (raw_bist_done[2]),
    .bist_fail    (raw_bist_fail[2])
  );

  bf_part u_part3 (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[PART_SCAN_BASE + PART_CHAINS*3 +: PART_CHAINS]),
    .scan_out     (raw_scan_out[3]),
    .wr_en        (part_wr_en[3]),
    .wr_slot      (part_wr_slot[3]),
    .wr_addr      (part_wr_addr[3]),
    .wr_data      (part_wr_data[3]),
    .wr_mask      (part_wr_mask[3]),
    .wr_last      (part_wr_last[3]),
    .setup_valid  (part_setup_valid[3]),
    .setup_slot   (part_setup_slot[3]),
    .setup_data   (part_setup_data[3]),
    .pt_valid     (part_pt_valid[3]),
    .pt_line_start(part_pt_line_start[3]),
    .pt_line_end  (part_pt_line_end[3]),
    .psum_valid   (raw_psum_valid[3]),
    .psum_last    (raw_psum_last[3]),
    .psum_data    (raw_psum_data[3]),
    .bist_start   (part_bist_start[3]),
    .bist_done    (raw_bist_done[3]),
    .bist_fail    (raw_bist_fail[3])
  );

  // stage-two sum
  logic        s2_valid;
  logic [15:0] s2_data;
  logic        s2_last;

  bf_s2_sum u_s2_sum (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pt_valid     (pt_valid),
    .pt_line_start(pt_line_start),
    .pt_line_end  (pt_line_end),
    .close_beat   (close_beat),
    .part_running (part_running),
    .psum_valid   (psum_valid),
    .psum_last    (psum_last),
    .psum_data    (psum_data),
    .s2_shift     (s2_shift),
    .s2_valid     (s2_valid),
    .s2_data      (s2_data),
    .s2_last      (s2_last),
    .point_written(point_written),
    .psum_err_set (psum_err_set)
  );

  // output FIFO and stream
  bf_out u_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .s1_valid     (line_valid && !line_s2),
    .s1_data      (line_sample),
    .s1_last      (line_last),
    .s2_valid     (s2_valid),
    .s2_data      (s2_data),
    .s2_last      (s2_last),
    .s1_hold      (s2_draining),
    .fifo_free    (fifo_free),
    .fifo_ovf_set (fifo_ovf_set),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast)
  );

  // The top's own chains are stitched after synthesis, so their outputs
  // stay low in the RTL.
  assign scan_out[PART_SCAN_BASE-1:0] = '0;
  assign scan_out[SCAN_W-1:PART_SCAN_BASE+PARTS*PART_CHAINS] = '0;

endmodule
