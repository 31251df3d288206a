// Register file
module bf_regs
  import bf_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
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

  // mode and geometry registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_en <= 1'b0;
      clamp_req <= 1'b1;
      part_rst_req <= 1'b0;
      s2_clear <= 1'b0;
      line_len_m1 <= '1;
      s1_shift <= '0;
      lines_code <= '0;
      points_m1 <= POINTS_MIN_M1;
      s2_shift_reg <= '0;
      focus <= '0;
    end else begin
      s2_clear <= write_ctrl & req_wdata[0] & ~s2_en;
      if (write_ctrl) begin
        s2_en <= req_wdata[0];
        clamp_req <= req_wdata[1];
        part_rst_req <= req_wdata[2];
      end
      if (write_s1_cfg) begin
        line_len_m1 <= req_wdata[9:0];
        s1_shift <= req_wdata[19:16];
      end
      if (write_s2_cfg) begin
        lines_code <= req_wdata[1:0];
        points_m1 <= points_written;
        s2_shift_reg <= req_wdata[28:24];
      end
      if (write_focus) begin
        focus <= req_wdata[9:0];
      end
    end
  end

  // Pass S2_SHIFT on only between schedules, because the sum pipeline reads it
  // directly and the sequencer takes the rest of S2_CFG at the schedule start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_shift <= '0;
    end else if (!s2_busy) begin
      s2_shift <= s2_shift_reg;
    end
  end

  // sticky status, a set in the cycle of a clear wins
  assign status_events = {psum_err_set, abort_set, short_line_set, fifo_ovf_set, overrun_set};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else if (write_status) begin
      status_sticky <= (status_sticky & ~req_wdata[STATUS_STICKY-1:0]) | status_events;
    end else begin
      status_sticky <= status_sticky | status_events;
    end
  end

  // skip counter, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
    end else if (write_skip) begin
      skip_count <= {15'd0, skip_inc};
    end else if (skip_inc && skip_count != 16'hffff) begin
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

  // offsets and apodization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < CHANNEL_WORDS; q++) begin
        offset_word[q] <= '0;
        apod_word[q] <= '0;
      end
    end else begin
      if (write_offset) begin
        offset_word[channel_word] <= req_wdata;
      end
      if (write_apod) begin
        apod_word[channel_word] <= req_wdata;
      end
    end
  end

  for (genvar q = 0; q < CHANNEL_WORDS; q++) begin : g_channel_word
    assign offsets[32*q+31:32*q] = offset_word[q];
    assign apod[32*q+31:32*q] = apod_word[q];
  end

  // per-offset table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < OFFSETS; i++) begin
        table_path[i] <= '0;
        table_rem[i] <= '0;
        table_weight[i] <= '0;
        table_band[i] <= '0;
      end
    end else if (write_table) begin
      if (!req_addr[0]) begin
        table_path[write_entry] <= req_wdata[PATH_W-1:0];
        table_rem[write_entry] <= req_wdata[16+REM_W-1:16];
      end else begin
        table_weight[write_entry] <= req_wdata[WEIGHT_W-1:0];
        table_band[write_entry] <= req_wdata[16+BAND_W-1:16];
      end
    end
  end

  // table read port for the sequencer
  assign table_entry_index = table_index[ENTRY_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_entry <= '0;
    end else if (32'(table_index) < OFFSETS) begin
      table_entry <= {table_band[table_entry_index], table_weight[table_entry_index], table_rem[table_entry_index], table_path[table_entry_index]};
    end else begin
      table_entry <= '0;
    end
  end

  // read back the addressed register after the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
    end else if (req_valid) begin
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
      resp_rdata = offset_word[read_addr[2:0]];
    end else if (read_addr[7:3] == ADDR_APOD[7:3]) begin
      resp_rdata = apod_word[read_addr[2:0]];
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
