// Stage-two sequencer
module bf_s2_seq
  import bf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    s2_en,
  input  logic                                    s2_clear,
  input  logic                                    bist_start,
  input  logic                                    part_in_reset,
  input  logic                                    part_running,
  input  logic [1:0]                              lines_code,
  input  logic [LINE_W-1:0]                       points_m1,
  input  logic [LINE_W-1:0]                       focus,
  output logic                                    table_read,
  output logic [OFFSET_W-1:0]                     table_index,
  input  logic [BAND_W+WEIGHT_W+REM_W+PATH_W-1:0] table_entry,
  input  logic                                    emit_start,
  output logic [GSLOT_W-1:0]                      emit_slot,
  output logic [15:0]                             emission,
  input  logic                                    slot_first_write,
  input  logic [GSLOT_W-1:0]                      first_write_slot,
  input  logic                                    line_done,
  input  logic [GSLOT_W-1:0]                      line_done_slot,
  input  logic                                    line_ok,
  input  logic [5:0]                              fifo_free,
  input  logic                                    point_written,
  output logic [PARTS-1:0]                        setup_valid,
  output logic [PARTS*SLOT_W-1:0]                 setup_slot,
  output logic [PARTS*SETUP_W-1:0]                setup_data,
  output logic                                    pt_valid,
  output logic                                    pt_line_start,
  output logic                                    pt_line_end,
  output logic                                    close_beat,
  output logic                                    overrun_set,
  output logic                                    skip_inc,
  output logic                                    abort_set,
  output logic                                    s2_busy,
  output logic                                    s2_draining
);

  localparam int T = SLOTS;
  localparam int SETUP_LEAD = 40;
  localparam int AGE_W = 6;
  localparam int LATERAL_W = GSLOT_W + 3;
  localparam int SLOT_INDEX_W = $clog2(T);
  localparam logic [GSLOT_W-1:0] LAST_SLOT = GSLOT_W'(T - 1);
  localparam logic signed [LATERAL_W:0] CENTRE = (LATERAL_W + 1)'(2 * T);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    RUN,
    CLOSE
  } state_t;

  state_t                    state;
  logic                      clear;
  logic [15:0]               emission_count;
  logic [GSLOT_W-1:0]        next_slot;
  logic [GSLOT_W-1:0]        slot_now;
  logic [15:0]               count_now;
  logic                      emission_take;
  logic                      start;
  logic [T-1:0]              start_mask;
  logic [T-1:0]              first_write_mask;
  logic [T-1:0]              line_done_mask;
  logic [T-1:0]              written;
  logic [T-1:0]              filling;
  logic [T-1:0]              active;

  logic [GSLOT_W-1:0]        schedule_slot;
  logic [1:0]                schedule_lines;
  logic [1:0]                last_line;
  logic [LINE_W-1:0]         last_point;
  logic [LINE_W-1:0]         schedule_focus;
  logic [1:0]                issue_line;
  logic [LINE_W-1:0]         point;
  logic                      line_open;
  logic                      abort_now;
  logic                      cancel;
  logic                      at_line_start;
  logic                      at_line_end;
  logic                      lead_ok;
  logic [6:0]                credit;
  logic                      credit_point;
  logic                      credit_close;
  logic                      issue;
  logic                      close_issue;
  logic                      schedule_done;
  logic [5:0]                in_flight;
  logic                      written_late;

  logic                      gclk;
  logic                      setup_enable;
  logic                      setup_start;
  logic [1:0]                setup_line_next;
  logic                      setup_run;
  logic [GSLOT_W-1:0]        setup_g;
  logic [1:0]                setup_line;
  logic                      setups_ready;
  logic [AGE_W-1:0]          setup_age;
  logic [GSLOT_W:0]          slot_distance;
  logic [GSLOT_W-1:0]        slot_age;
  logic [2:0]                line_lateral;
  logic signed [LATERAL_W:0] lateral;
  logic [OFFSET_W-1:0]       index_next;
  logic                      index_valid;
  logic [GSLOT_W-1:0]        index_slot;
  logic                      entry_valid;
  logic [GSLOT_W-1:0]        entry_slot;
  logic                      setup_out_valid;
  logic                      setup_out_last;
  logic [PARTS-1:0]          setup_part;
  logic [SLOT_W-1:0]         setup_local;
  logic [SETUP_W-1:0]        setup_word;

  // clears
  assign clear = s2_clear | bist_start | part_in_reset;

  // An emission that starts in the cycle of a clear is emission 0.
  assign slot_now = clear ? '0 : next_slot;
  assign count_now = clear ? '0 : emission_count;
  assign emit_slot = slot_now;

  logic count_gclk;

  bf_clock_gate u_count_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (emit_start || clear),
    .test_en(scan_en),
    .gclk   (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      emission_count <= '0;
      next_slot <= '0;
      emission <= '0;
    end else if (emit_start) begin
      emission <= count_now;
      emission_count <= count_now + 16'd1;
      next_slot <= (slot_now == LAST_SLOT) ? '0 : slot_now + 1'b1;
    end else if (clear) begin
      emission <= '0;
      emission_count <= '0;
      next_slot <= '0;
    end
  end

  // written flags
  assign first_write_mask = slot_first_write ? (T'(1) << first_write_slot) : '0;
  assign line_done_mask = line_done ? (T'(1) << line_done_slot) : '0;

  // A line counts only when its first write came after the last clear, so
  // that a line cut by a partition reset never looks whole.
  logic flags_gclk;

  bf_clock_gate u_flags_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (clear || slot_first_write || line_done || start),
    .test_en(scan_en),
    .gclk   (flags_gclk)
  );

  always_ff @(posedge flags_gclk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      filling <= '0;
    end else if (clear) begin
      written <= '0;
      filling <= '0;
    end else begin
      written <= (written & ~first_write_mask & ~line_done_mask) | (line_done_mask & {T{line_ok}} & (filling | first_write_mask));
      filling <= (filling | first_write_mask) & ~line_done_mask;
    end
  end

  // schedule state
  assign emission_take = emit_start & part_running;
  assign start_mask = T'(1) << schedule_slot;
  assign start = (state == PENDING) & ~cancel & slot_first_write & (first_write_slot == schedule_slot);
  assign cancel = (state == PENDING) & (~part_running | ~s2_en);
  assign abort_now = (state == RUN) & (~part_running | ~s2_en);

  // The active set is taken at the first write of the new emission, which
  // follows the last write of the previous line.
  always_ff @(posedge flags_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else if (clear) begin
      active <= '0;
    end else if (start) begin
      active <= written & ~start_mask;
    end else begin
      active <= active & ~first_write_mask;
    end
  end

  // take the settings at the start
  logic settings_gclk;

  bf_clock_gate u_settings_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable ((state == IDLE && emission_take) || start),
    .test_en(scan_en),
    .gclk   (settings_gclk)
  );

  always_ff @(posedge settings_gclk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_slot <= '0;
      schedule_lines <= '0;
      last_line <= '0;
      last_point <= '0;
      schedule_focus <= '0;
    end else if (state == IDLE && emission_take) begin
      schedule_slot <= slot_now;
    end else if (start) begin
      schedule_lines <= lines_code;
      last_line <= (lines_code == 2'd0) ? 2'd0 : (lines_code == 2'd1) ? 2'd1 : 2'd3;
      last_point <= points_m1;
      schedule_focus <= focus;
    end
  end

  // credits, one entry kept back for a close beat
  assign credit = {1'b0, fifo_free} - {1'b0, in_flight};
  assign credit_point = ~credit[6] & (credit >= 7'd2);
  assign credit_close = ~credit[6] & (credit >= 7'd1);

  // point issue
  assign at_line_start = (point == '0);
  assign at_line_end = (point == last_point);
  // The age is taken one cycle before the line start leaves the register, so
  // SETUP_LEAD - 1 gives exactly SETUP_LEAD cycles at the partition pins.
  assign lead_ok = setups_ready & (setup_age >= AGE_W'(SETUP_LEAD - 1));
  assign issue = (state == RUN) & ~abort_now & credit_point & (~at_line_start | lead_ok);
  assign close_issue = (state == CLOSE) & credit_close;
  assign schedule_done = issue & at_line_end & (issue_line == last_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      issue_line <= '0;
      point <= '0;
      line_open <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (emission_take) begin
            state <= PENDING;
          end
          issue_line <= '0;
          point <= '0;
          line_open <= 1'b0;
        end
        PENDING: begin
          if (cancel) begin
            state <= IDLE;
          end else if (start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (abort_now) begin
            state <= line_open ? CLOSE : IDLE;
          end else if (schedule_done) begin
            state <= IDLE;
          end
          if (issue) begin
            point <= at_line_end ? '0 : point + 1'b1;
            line_open <= ~at_line_end;
            if (at_line_end) begin
              issue_line <= issue_line + 2'd1;
            end
          end
        end
        CLOSE: begin
          if (close_issue) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A pending schedule has taken no settings yet, so S2_SHIFT may still change.
  assign s2_busy = (state == RUN) | (state == CLOSE);

  // points in flight, counted down a cycle late to cover the FIFO count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      written_late <= 1'b0;
    end else begin
      written_late <= point_written;
      in_flight <= in_flight + {5'd0, issue | close_issue} - {5'd0, written_late};
    end
  end

  // Stage two owes the FIFO beats from a schedule start until a cycle after
  // the last issued point or close beat has been written.
  assign s2_draining = s2_busy | (in_flight != '0);

  // issue and status outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_valid <= 1'b0;
      pt_line_start <= 1'b0;
      pt_line_end <= 1'b0;
      close_beat <= 1'b0;
      overrun_set <= 1'b0;
      skip_inc <= 1'b0;
      abort_set <= 1'b0;
    end else begin
      pt_valid <= issue;
      pt_line_start <= issue & at_line_start;
      pt_line_end <= issue & at_line_end;
      close_beat <= close_issue;
      overrun_set <= emission_take & (state != IDLE);
      skip_inc <= emission_take & (state != IDLE);
      abort_set <= abort_now;
    end
  end

  // Set up the next line right after the current one starts, which the
  // partitions require, and the first line at the schedule start.
  assign setup_start = start | (issue & at_line_start & (issue_line != last_line));
  assign setup_line_next = start ? 2'd0 : issue_line + 2'd1;

  // the lead of the last setup before a line start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setups_ready <= 1'b0;
      setup_age <= '0;
    end else begin
      if (setup_start) begin
        setups_ready <= 1'b0;
      end else if (setup_out_last) begin
        setups_ready <= 1'b1;
      end
      if (setup_out_last) begin
        setup_age <= AGE_W'(1);
      end else if (setup_age != '1) begin
        setup_age <= setup_age + 1'b1;
      end
    end
  end

  // gate the setup logic between setups
  assign setup_enable = setup_start | setup_run | index_valid | entry_valid | setup_out_valid;

  bf_clock_gate u_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (setup_enable),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // walk the slots
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      setup_run <= 1'b0;
      setup_g <= '0;
      setup_line <= '0;
    end else if (setup_start) begin
      setup_run <= 1'b1;
      setup_g <= '0;
      setup_line <= setup_line_next;
    end else if (abort_now || setup_g == LAST_SLOT) begin
      setup_run <= 1'b0;
    end else if (setup_run) begin
      setup_g <= setup_g + 1'b1;
    end
  end

  // table index |4k - 2T + l * 4 / L| for the slot k emissions back
  assign slot_distance = {1'b0, schedule_slot} - {1'b0, setup_g};
  assign slot_age = slot_distance[GSLOT_W] ? GSLOT_W'(slot_distance + (GSLOT_W + 1)'(T)) : slot_distance[GSLOT_W-1:0];
  assign line_lateral = (schedule_lines == 2'd1) ? {setup_line, 1'b0} : {1'b0, setup_line};
  assign lateral = $signed({1'b0, slot_age, 2'b00}) + $signed((LATERAL_W + 1)'(line_lateral)) - CENTRE;
  assign index_next = lateral[LATERAL_W] ? OFFSET_W'(-lateral) : OFFSET_W'(lateral);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      index_slot <= '0;
      table_index <= '0;
      entry_valid <= 1'b0;
      entry_slot <= '0;
    end else begin
      index_valid <= setup_run & ~abort_now;
      index_slot <= setup_g;
      table_index <= index_next;
      entry_valid <= index_valid & ~abort_now;
      entry_slot <= index_slot;
    end
  end

  assign table_read = index_valid;

  // send one slot's setup to its partition
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      setup_out_valid <= 1'b0;
      setup_out_last <= 1'b0;
      setup_part <= '0;
    end else begin
      setup_out_valid <= entry_valid;
      setup_out_last <= entry_valid & (entry_slot == LAST_SLOT);
      setup_part <= entry_valid ? (PARTS'(1) << entry_slot[1:0]) : '0;
    end
  end

  logic word_gclk;

  bf_clock_gate u_word_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (entry_valid),
    .test_en(scan_en),
    .gclk   (word_gclk)
  );

  always_ff @(posedge word_gclk or negedge rst_n) begin
    if (!rst_n) begin
      setup_local <= '0;
      setup_word <= '0;
    end else begin
      setup_local <= SLOT_W'(entry_slot >> 2);
      setup_word <= {active[entry_slot[SLOT_INDEX_W-1:0]], table_entry, schedule_focus};
    end
  end

  assign setup_valid = setup_part;
  assign setup_slot = {PARTS{setup_local}};
  assign setup_data = {PARTS{setup_word}};

endmodule
