// Register file
module bf_regs
  import bf_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       req_valid,
  input  logic                                       req_write,
  input  logic [7:0]                                 req_addr,
  input  logic [31:0]                                req_wdata,
  output logic [31:0]                                resp_rdata,
  output logic                                       s2_en,
  output logic                                       s2_clear,
  output logic                                       clamp_req,
  output logic                                       part_rst_req,
  output logic [LINE_W-1:0]                          line_len_m1,
  output logic [3:0]                                 s1_shift,
  output logic [1:0]                                 lines_code,
  output logic [LINE_W-1:0]                          points_m1,
  output logic [4:0]                                 s2_shift,
  output logic [LINE_W-1:0]                          focus,
  output logic [CHANNELS*8-1:0]                      offsets,
  output logic [CHANNELS*8-1:0]                      apod,
  input  logic                                       offset_busy,
  input  logic                                       apod_busy,
  input  logic                                       table_read,
  input  logic [OFFSET_W-1:0]                        table_index,
  output logic [BAND_W+WEIGHT_W+REM_W+PATH_W-1:0]    table_entry,
  output logic                                       bist_start,
  input  logic                                       overrun_set,
  input  logic                                       fifo_ovf_set,
  input  logic                                       short_line_set,
  input  logic                                       abort_set,
  input  logic                                       psum_err_set,
  input  logic                                       skip_inc,
  input  logic                                       s2_busy,
  input  logic                                       pgood,
  input  logic                                       part_in_reset,
  input  logic                                       top_bist_busy,
  input  logic                                       top_bist_done,
  input  logic [LANES-1:0]                           top_bist_fail,
  input  logic [PARTS-1:0]                           part_bist_done,
  input  logic [PARTS*SLOTS_PER_PART-1:0]            part_bist_fail,
  input  logic [15:0]                                emission
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_S1_CFG = 8'h02;
  localparam logic [7:0] ADDR_S2_CFG = 8'h03;
  localparam logic [7:0] ADDR_FOCUS = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_SKIP_COUNT = 8'h06;
  localparam logic [7:0] ADDR_BIST_CTRL = 8'h07;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h08;
  localparam logic [7:0] ADDR_EMISSION = 8'h09;
  localparam logic [7:0] ADDR_OFFSET = 8'h10;
  localparam logic [7:0] ADDR_APOD = 8'h18;
  localparam logic [7:0] ADDR_TABLE = 8'h40;
  localparam int CHANNEL_WORDS = CHANNELS / 4;
  localparam int TABLE_END = 32'h40 + 2 * OFFSETS;
  localparam int ENTRY_W = $clog2(OFFSETS);
  localparam logic [31:0] ID_VALUE = 32'h4246_0100 + 32'(SLOTS_PER_PART);
  localparam logic [LINE_W-1:0] POINTS_MIN_M1 = LINE_W'(63);
  localparam int STATUS_STICKY = 5;

  logic                     write;
  logic                     write_ctrl;
  logic                     write_s1_cfg;
  logic                     write_s2_cfg;
  logic                     write_focus;
  logic                     write_status;
  logic                     write_skip;
  logic                     write_bist;
  logic                     write_offset;
  logic                     write_apod;
  logic                     offset_pending;
  logic                     apod_pending;
  logic                     offset_apply;
  logic                     apod_apply;
  logic                     write_table;
  logic [2:0]               channel_word;
  logic [ENTRY_W-1:0]       write_entry;
  logic [ENTRY_W-1:0]       table_entry_index;
  logic [LINE_W-1:0]        points_written;
  logic [4:0]               s2_shift_reg;
  logic [STATUS_STICKY-1:0] status_sticky;
  logic [STATUS_STICKY-1:0] status_events;
  logic [15:0]              skip_count;
  logic [31:0]              offset_word [CHANNEL_WORDS];
  logic [31:0]              apod_word [CHANNEL_WORDS];
  logic [PATH_W-1:0]        table_path [OFFSETS];
  logic [REM_W-1:0]         table_rem [OFFSETS];
  logic [WEIGHT_W-1:0]      table_weight [OFFSETS];
  logic [BAND_W-1:0]        table_band [OFFSETS];
  logic [7:0]               read_addr;
  logic [ENTRY_W-1:0]       read_entry;

  // decode the write
  assign write = req_valid & req_write;
  assign write_ctrl = write & (req_addr == ADDR_CTRL);
  assign write_s1_cfg = write & (req_addr == ADDR_S1_CFG);
  assign write_s2_cfg = write & (req_addr == ADDR_S2_CFG);
  assign write_focus = write & (req_addr == ADDR_FOCUS);
  assign write_status = write & (req_addr == ADDR_STATUS);
  assign write_skip = write & (req_addr == ADDR_SKIP_COUNT);
  assign write_bist = write & (req_addr == ADDR_BIST_CTRL);
  assign write_offset = write & (req_addr[7:3] == ADDR_OFFSET[7:3]);
  assign write_apod = write & (req_addr[7:3] == ADDR_APOD[7:3]);
  assign write_table = write & (32'(req_addr) >= 32'(ADDR_TABLE)) & (32'(req_addr) < TABLE_END);
  assign channel_word = req_addr[2:0];
  assign write_entry = ENTRY_W'((req_addr - ADDR_TABLE) >> 1);

  // clamp short image lines
  assign points_written = (req_wdata[17:8] < POINTS_MIN_M1) ? POINTS_MIN_M1 : req_wdata[17:8];

  // The registers hold still while the block images, so each group written
  // by one ring address has its own clock gate, enabled by that write.
  logic ctrl_gclk;
  logic s1_cfg_gclk;
  logic s2_cfg_gclk;
  logic focus_gclk;
  logic shift_gclk;
  logic status_gclk;
  logic skip_gclk;
  logic read_gclk;

  bf_clock_gate u_ctrl_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (write_ctrl),
    .test_en(scan_en),
    .gclk   (ctrl_gclk)
  );

  bf_clock_gate u_s1_cfg_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (write_s1_cfg),
    .test_en(scan_en),
    .gclk   (s1_cfg_gclk)
  );

  bf_clock_gate u_s2_cfg_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (write_s2_cfg),
    .test_en(scan_en),
    .gclk   (s2_cfg_gclk)
  );

  bf_clock_gate u_focus_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (write_focus),
    .test_en(scan_en),
    .gclk   (focus_gclk)
  );

  // mode and geometry registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_clear <= 1'b0;
    end else begin
      s2_clear <= write_ctrl & req_wdata[0] & ~s2_en;
    end
  end

  always_ff @(posedge ctrl_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_en <= 1'b0;
      clamp_req <= 1'b1;
      part_rst_req <= 1'b0;
    end else begin
      s2_en <= req_wdata[0];
      clamp_req <= req_wdata[1];
      part_rst_req <= req_wdata[2];
    end
  end

  always_ff @(posedge s1_cfg_gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_len_m1 <= '1;
      s1_shift <= '0;
    end else begin
      line_len_m1 <= req_wdata[9:0];
      s1_shift <= req_wdata[19:16];
    end
  end

  always_ff @(posedge s2_cfg_gclk or negedge rst_n) begin
    if (!rst_n) begin
      lines_code <= '0;
      points_m1 <= POINTS_MIN_M1;
      s2_shift_reg <= '0;
    end else begin
      lines_code <= req_wdata[1:0];
      points_m1 <= points_written;
      s2_shift_reg <= req_wdata[28:24];
    end
  end

  always_ff @(posedge focus_gclk or negedge rst_n) begin
    if (!rst_n) begin
      focus <= '0;
    end else begin
      focus <= req_wdata[9:0];
    end
  end

  // Pass S2_SHIFT on only between schedules, because the sum pipeline reads it
  // directly and the sequencer takes the rest of S2_CFG at the schedule start.
  bf_clock_gate u_shift_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (!s2_busy),
    .test_en(scan_en),
    .gclk   (shift_gclk)
  );

  always_ff @(posedge shift_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_shift <= '0;
    end else begin
      s2_shift <= s2_shift_reg;
    end
  end

  // sticky status, a set in the cycle of a clear wins
  assign status_events = {psum_err_set, abort_set, short_line_set, fifo_ovf_set, overrun_set};

  bf_clock_gate u_status_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (write_status || (|status_events)),
    .test_en(scan_en),
    .gclk   (status_gclk)
  );

  always_ff @(posedge status_gclk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else if (write_status) begin
      status_sticky <= (status_sticky & ~req_wdata[STATUS_STICKY-1:0]) | status_events;
    end else begin
      status_sticky <= status_sticky | status_events;
    end
  end

  // skip counter, saturating
  bf_clock_gate u_skip_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (write_skip || skip_inc),
    .test_en(scan_en),
    .gclk   (skip_gclk)
  );

  always_ff @(posedge skip_gclk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
    end else if (write_skip) begin
      skip_count <= {15'd0, skip_inc};
    end else if (skip_count != 16'hffff) begin
      skip_count <= skip_count + 16'd1;
    end
  end

  // BIST start, ignored while the engine runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_bist & req_wdata[0] & ~top_bist_busy;
    end
  end

  // Hold a write of the offsets or the weights while a stage-one sample reads
  // them, so that no sample is formed with two settings. The request word
  // stays until the next frame, so the write lands at most 4 cycles late.
  assign offset_apply = (write_offset || offset_pending) && !offset_busy;
  assign apod_apply = (write_apod || apod_pending) && !apod_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_pending <= 1'b0;
      apod_pending <= 1'b0;
    end else begin
      offset_pending <= (write_offset || offset_pending) && offset_busy;
      apod_pending <= (write_apod || apod_pending) && apod_busy;
    end
  end

  // offsets and apodization, one gate a word
  for (genvar q = 0; q < CHANNEL_WORDS; q++) begin : g_channel_word
    logic        offset_gclk;
    logic        apod_gclk;
    logic [31:0] offset_value;
    logic [31:0] apod_value;

    bf_clock_gate u_offset_gate (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (offset_apply && channel_word == 3'(q)),
      .test_en(scan_en),
      .gclk   (offset_gclk)
    );

    always_ff @(posedge offset_gclk or negedge rst_n) begin
      if (!rst_n) begin
        offset_value <= '0;
      end else begin
        offset_value <= req_wdata;
      end
    end

    bf_clock_gate u_apod_gate (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (apod_apply && channel_word == 3'(q)),
      .test_en(scan_en),
      .gclk   (apod_gclk)
    );

    always_ff @(posedge apod_gclk or negedge rst_n) begin
      if (!rst_n) begin
        apod_value <= '0;
      end else begin
        apod_value <= req_wdata;
      end
    end

    assign offset_word[q] = offset_value;
    assign apod_word[q] = apod_value;
    assign offsets[32*q+31:32*q] = offset_value;
    assign apod[32*q+31:32*q] = apod_value;
  end

  // per-offset table, one gate for each half of an entry
  for (genvar i = 0; i < OFFSETS; i++) begin : g_entry
    logic                path_gclk;
    logic                weight_gclk;
    logic [PATH_W-1:0]   path;
    logic [REM_W-1:0]    rem;
    logic [WEIGHT_W-1:0] weight;
    logic [BAND_W-1:0]   band;

    bf_clock_gate u_path_gate (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (write_table && write_entry == ENTRY_W'(i) && !req_addr[0]),
      .test_en(scan_en),
      .gclk   (path_gclk)
    );

    always_ff @(posedge path_gclk or negedge rst_n) begin
      if (!rst_n) begin
        path <= '0;
        rem <= '0;
      end else begin
        path <= req_wdata[PATH_W-1:0];
        rem <= req_wdata[16+REM_W-1:16];
      end
    end

    bf_clock_gate u_weight_gate (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (write_table && write_entry == ENTRY_W'(i) && req_addr[0]),
      .test_en(scan_en),
      .gclk   (weight_gclk)
    );

    always_ff @(posedge weight_gclk or negedge rst_n) begin
      if (!rst_n) begin
        weight <= '0;
        band <= '0;
      end else begin
        weight <= req_wdata[WEIGHT_W-1:0];
        band <= req_wdata[16+BAND_W-1:16];
      end
    end

    assign table_path[i] = path;
    assign table_rem[i] = rem;
    assign table_weight[i] = weight;
    assign table_band[i] = band;
  end

  // table read port for the sequencer
  assign table_entry_index = table_index[ENTRY_W-1:0];

  logic entry_gclk;

  bf_clock_gate u_entry_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (table_read),
    .test_en(scan_en),
    .gclk   (entry_gclk)
  );

  always_ff @(posedge entry_gclk or negedge rst_n) begin
    if (!rst_n) begin
      table_entry <= '0;
    end else if (32'(table_index) < OFFSETS) begin
      table_entry <= {table_band[table_entry_index], table_weight[table_entry_index], table_rem[table_entry_index], table_path[table_entry_index]};
    end else begin
      table_entry <= '0;
    end
  end

  // read back the addressed register after the write
  bf_clock_gate u_read_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (req_valid),
    .test_en(scan_en),
    .gclk   (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
    end else begin
      read_addr <= req_addr;
    end
  end

  assign read_entry = ENTRY_W'((read_addr - ADDR_TABLE) >> 1);

  always_comb begin
    resp_rdata = '0;
    if (32'(read_addr) >= 32'(ADDR_TABLE) && 32'(read_addr) < TABLE_END) begin
      if (!read_addr[0]) begin
        resp_rdata[PATH_W-1:0] = table_path[read_entry];
        resp_rdata[16+REM_W-1:16] = table_rem[read_entry];
      end else begin
        resp_rdata[WEIGHT_W-1:0] = table_weight[read_entry];
        resp_rdata[16+BAND_W-1:16] = table_band[read_entry];
      end
    end else if (read_addr[7:3] == ADDR_OFFSET[7:3]) begin
      resp_rdata = offset_pending ? req_wdata : offset_word[read_addr[2:0]];
    end else if (read_addr[7:3] == ADDR_APOD[7:3]) begin
      resp_rdata = apod_pending ? req_wdata : apod_word[read_addr[2:0]];
    end else begin
      case (read_addr)
        ADDR_ID: begin
          resp_rdata = ID_VALUE;
        end
        ADDR_CTRL: begin
          resp_rdata[2:0] = {part_rst_req, clamp_req, s2_en};
        end
        ADDR_S1_CFG: begin
          resp_rdata[9:0] = line_len_m1;
          resp_rdata[19:16] = s1_shift;
        end
        ADDR_S2_CFG: begin
          resp_rdata[1:0] = lines_code;
          resp_rdata[17:8] = points_m1;
          resp_rdata[28:24] = s2_shift_reg;
        end
        ADDR_FOCUS: begin
          resp_rdata[9:0] = focus;
        end
        ADDR_STATUS: begin
          resp_rdata[STATUS_STICKY-1:0] = status_sticky;
          resp_rdata[10:8] = {part_in_reset, pgood, s2_busy};
        end
        ADDR_SKIP_COUNT: begin
          resp_rdata[15:0] = skip_count;
        end
        ADDR_BIST_CTRL: begin
          resp_rdata[0] = top_bist_busy | bist_start;
          resp_rdata[1] = top_bist_done;
          resp_rdata[2+PARTS-1:2] = part_bist_done;
        end
        ADDR_BIST_FAIL: begin
          resp_rdata[LANES-1:0] = top_bist_fail;
          resp_rdata[8+PARTS*SLOTS_PER_PART-1:8] = part_bist_fail;
        end
        ADDR_EMISSION: begin
          resp_rdata[15:0] = emission;
        end
        default: begin
          resp_rdata = '0;
        end
      endcase
    end
  end

endmodule
