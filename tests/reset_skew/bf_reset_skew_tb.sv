// Reset skew check of bf_top
`timescale 1ns/1ps
module bf_reset_skew_tb;
  import bf_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam real ADC_PERIOD = 50.0;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_LEAD = 0.2;
  localparam real SETTLE = 0.5;
  localparam int LINE_WORDS = 32;
  localparam int SKEW_WORD = 4;
  localparam int SHORT_WORDS = 3;
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_S1_CFG = 8'h02;
  localparam logic [7:0] A_FOCUS = 8'h04;
  localparam logic [7:0] A_STATUS = 8'h05;
  localparam logic [7:0] A_APOD = 8'h18;
  localparam logic [31:0] S1_CFG_VALUE = LINE_WORDS - 1;
  localparam logic [31:0] APOD_VALUE = 32'h1;
  localparam logic [31:0] SHORT_LINE = 32'h4;
  localparam logic [31:0] FOCUS_VALUE = 32'h155;

  // inputs shared by both copies
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              adc_clk = 1'b0;
  logic              adc_valid = 1'b0;
  logic [383:0]      adc_data = '0;
  logic              m_axis_tready = 1'b1;
  logic              ring_clk = 1'b0;
  logic              ring_in = 1'b0;
  logic              ring_update = 1'b0;
  logic              sa_pgood = 1'b1;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [SCAN_W-1:0] scan_in = '0;

  // Copy A sees the reset under test first, copy B one core cycle later.
  logic              adc_rst_n_a = 1'b0;
  logic              adc_rst_n_b = 1'b0;
  logic              ring_rst_n_a = 1'b0;
  logic              ring_rst_n_b = 1'b0;
  logic [15:0]       tdata_a;
  logic [15:0]       tdata_b;
  logic              tvalid_a;
  logic              tvalid_b;
  logic              tlast_a;
  logic              tlast_b;
  logic              ring_out_a;
  logic              ring_out_b;
  logic [SCAN_W-1:0] scan_out_a;
  logic [SCAN_W-1:0] scan_out_b;

  bf_top dut_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_rst_n_a),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .m_axis_tdata (tdata_a),
    .m_axis_tvalid(tvalid_a),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (tlast_a),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n_a),
    .ring_in      (ring_in),
    .ring_update  (ring_update),
    .ring_out     (ring_out_a),
    .sa_pgood     (sa_pgood),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out_a)
  );

  bf_top dut_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_rst_n_b),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .m_axis_tdata (tdata_b),
    .m_axis_tvalid(tvalid_b),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (tlast_b),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n_b),
    .ring_in      (ring_in),
    .ring_update  (ring_update),
    .ring_out     (ring_out_b),
    .sa_pgood     (sa_pgood),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out_b)
  );

  // The core period has no default, so that the run always follows the design's clock.
  real clk_period;
  realtime last_rise;

  // clocks in unrelated phases, drawn from the seed
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      $fatal(1, "reset-skew: bench FAIL, no core clock period given (+period_ns=)");
    $display("reset-skew: clk %0.3f ns, reset %0.1f ns before edge E in copy A", clk_period, RESET_LEAD);
    #(0.01 * $urandom_range(100, 100 + int'(clk_period * 100.0)));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(0.01 * $urandom_range(100, 100 + int'(ADC_PERIOD * 100.0)));
    forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
  end

  initial begin
    #(0.01 * $urandom_range(100, 100 + int'(RING_PERIOD * 100.0)));
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    last_rise = $realtime;

  // failures of the running trial
  string trial;
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("reset-skew: FAIL %s: %s", trial, what);
  endtask

  // record the beats of copy A
  logic [16:0] beats [$];

  always @(negedge clk) begin
    if ($isunknown(tvalid_a))
      fail("m_axis_tvalid is unknown");
    else if (tvalid_a && m_axis_tready)
      beats.push_back({tlast_a, tdata_a});
  end

  // compare the copies until the reset under test splits them
  bit lockstep = 1'b0;

  always @(negedge clk) begin
    if (lockstep && {tvalid_a, tlast_a, tdata_a, ring_out_a} !== {tvalid_b, tlast_b, tdata_b, ring_out_b})
      fail($sformatf("the copies differ before the reset, A %b %b %h %b, B %b %b %h %b", tvalid_a, tlast_a,
                     tdata_a, ring_out_a, tvalid_b, tlast_b, tdata_b, ring_out_b));
  end

  // ring frames through copy A, most significant bit first
  task automatic ring_frame(input logic write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [40:0] response);
    logic [40:0] frame;
    frame = {write, addr, data};
    for (int i = 40; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_update = 1'b0;
      ring_in = frame[i];
      response[i] = ring_out_a;
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    ring_update = 1'b1;
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic expect_response(input logic [40:0] response, input logic [7:0] addr, input logic [31:0] value,
                                 input string what);
    if (response !== {1'b1, addr, value})
      fail($sformatf("%s answered %h, expected %h", what, response, {1'b1, addr, value}));
  endtask

  // sample words, every channel of word t of emission e holding 256 e + t + 1
  function automatic logic [11:0] word_value(input int emission, input int t);
    return 12'(256 * emission + t + 1);
  endfunction

  int captured;

  always @(posedge adc_clk)
    if (adc_valid && adc_rst_n_a)
      captured++;

  // Stop at a sample-domain reset of copy A, so that no valid word waits at its release.
  task automatic play(input int emission, input int words);
    captured = 0;
    for (int t = 0; t <= words; t++) begin
      @(negedge adc_clk);
      adc_valid = (t < words) && adc_rst_n_a;
      adc_data = adc_valid ? {32{word_value(emission, t)}} : '0;
      if (!adc_valid)
        break;
    end
  endtask

  // take the beats of copy A up to the next TLAST
  task automatic next_line(input int emission, output logic [16:0] line [$], output bit found);
    line = {};
    while (beats.size() != 0 && (line.size() == 0 || !line[$][16]))
      line.push_back(beats.pop_front());
    found = line.size() != 0 && line[$][16];
    if (line.size() == 0)
      fail($sformatf("emission %0d: no line", emission));
    else if (!found)
      fail($sformatf("emission %0d: %s and no TLAST", emission, describe(line)));
  endtask

  // name a line by its length and its first and last beats
  function automatic string describe(input logic [16:0] line [$]);
    string text;
    text = $sformatf("%0d %s", line.size(), line.size() == 1 ? "beat" : "beats");
    foreach (line[i])
      if (i < 3 || i == line.size() - 1)
        text = {text, $sformatf(" %0d%s", $signed(line[i][15:0]), line[i][16] ? " (TLAST)" : "")};
      else if (i == 3)
        text = {text, " ..."};
    return text;
  endfunction

  // Report the first sample that is not formed from its own word.
  task automatic check_samples(input int emission, input logic [16:0] line [$], input int words);
    for (int t = 0; t < words; t++)
      if (line[t][15:0] !== 16'(word_value(emission, t))) begin
        fail($sformatf("emission %0d: sample %0d is %0d, expected %0d from its own word (%s)", emission, t,
                       $signed(line[t][15:0]), word_value(emission, t), describe(line)));
        return;
      end
  endtask

  task automatic check_whole_line(input int emission);
    logic [16:0] line [$];
    bit found;
    int errors_before;
    next_line(emission, line, found);
    if (!found)
      return;
    errors_before = errors;
    if (line.size() != LINE_WORDS)
      fail($sformatf("emission %0d: %s, expected a whole line of %0d samples", emission, describe(line),
                     LINE_WORDS));
    else
      check_samples(emission, line, LINE_WORDS);
    if (errors == errors_before)
      $display("reset-skew: emission %0d, %s", emission, describe(line));
  endtask

  // An early end delivers least to most samples, then one zero sample with TLAST.
  task automatic check_early_end(input int emission, input int least, input int most);
    logic [16:0] line [$];
    bit found;
    int errors_before;
    next_line(emission, line, found);
    if (!found)
      return;
    errors_before = errors;
    check_samples(emission, line, line.size() - 1);
    if (line[$][15:0] !== 16'h0)
      fail($sformatf("emission %0d: %s, expected the zero sample of an early end last", emission, describe(line)));
    if (line.size() - 1 < least || line.size() - 1 > most)
      fail($sformatf("emission %0d: %s, expected %0d to %0d samples before the zero sample", emission,
                     describe(line), least, most));
    if (errors == errors_before)
      $display("reset-skew: emission %0d, %s", emission, describe(line));
  endtask

  task automatic check_no_more_beats();
    if (beats.size() != 0)
      fail($sformatf("%0d more beats (%s)", beats.size(), describe(beats)));
  endtask

  // Give a flop of copy A the value that copy B's flop took at edge E, as if
  // the reset had reached it one edge late. The release leaves the value in
  // place until the flop's next assignment.
  logic forced;
  int flops_changed;

`define MAKE_LATE(PATH) \
    begin \
      own = dut_a.PATH; \
      forced = dut_b.PATH; \
      force dut_a.PATH = forced; \
      release dut_a.PATH; \
      taken = dut_a.PATH; \
    end

  task automatic make_late(input string flop);
    logic own;
    logic taken;
    case (flop)
      "u_s1_ctrl.in_emission": `MAKE_LATE(u_s1_ctrl.in_emission)
      "u_s1_ctrl.line_active": `MAKE_LATE(u_s1_ctrl.line_active)
      "u_s1_ctrl.zero_pending": `MAKE_LATE(u_s1_ctrl.zero_pending)
      "u_ring.req_valid": `MAKE_LATE(u_ring.req_valid)
      "u_adc_capture.word_valid": `MAKE_LATE(u_adc_capture.word_valid)
      default: begin
        fail($sformatf("no flop %s", flop));
        return;
      end
    endcase
    if (taken !== forced)
      fail($sformatf("%s is %b after the force, expected %b", flop, taken, forced));
    if (own !== forced)
      flops_changed++;
    $display("reset-skew: %s took %b in copy A and %b in copy B at E, %s", flop, own, forced,
             own === forced ? "no change" : "A set to B's value");
  endtask

`undef MAKE_LATE

  // Assert the reset under test in copy A RESET_LEAD before the next core edge
  // E and in copy B one cycle later, make the given flops of A late, and
  // release both after the least length.
  task automatic skew_reset(input bit ring, input string flops[$]);
    realtime fall_time;
    #(last_rise + clk_period - RESET_LEAD - $realtime);
    fall_time = $realtime;
    lockstep = 1'b0;
    if (ring)
      ring_rst_n_a = 1'b0;
    else
      adc_rst_n_a = 1'b0;
    @(posedge clk);
    if ($realtime - fall_time > RESET_LEAD + 0.01)
      fail($sformatf("edge E came %0.3f ns after the reset", $realtime - fall_time));
    $display("reset-skew: %s falls in copy A at %0.3f ns, edge E at %0.3f ns", ring ? "ring_rst_n" : "adc_rst_n",
             fall_time, $realtime);

    #SETTLE;
    foreach (flops[i])
      make_late(flops[i]);

    #(clk_period - RESET_LEAD - SETTLE);
    if (ring) begin
      ring_rst_n_b = 1'b0;
      repeat (RESET_CYCLES) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n_a = 1'b1;
      ring_rst_n_b = 1'b1;
    end else begin
      adc_rst_n_b = 1'b0;
      repeat (RESET_CYCLES) @(posedge adc_clk);
      @(negedge adc_clk);
      adc_rst_n_a = 1'b1;
      adc_rst_n_b = 1'b1;
    end
  endtask

  // all resets of both copies, then the stage-one settings
  logic [40:0] response;

  task automatic fresh_start();
    lockstep = 1'b0;
    rst_n = 1'b0;
    adc_rst_n_a = 1'b0;
    adc_rst_n_b = 1'b0;
    ring_rst_n_a = 1'b0;
    ring_rst_n_b = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge adc_clk);
        @(negedge adc_clk);
        adc_rst_n_a = 1'b1;
        adc_rst_n_b = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n_a = 1'b1;
        ring_rst_n_b = 1'b1;
      end
    join
    beats.delete();
    lockstep = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_frame(1'b1, A_S1_CFG, S1_CFG_VALUE, response);
    ring_frame(1'b1, A_APOD, APOD_VALUE, response);
    ring_frame(1'b0, A_ID, 32'h0, response);
    expect_response(response, A_S1_CFG, S1_CFG_VALUE, "S1_CFG write");
    ring_frame(1'b0, A_ID, 32'h0, response);
    ring_idle();
    expect_response(response, A_APOD, APOD_VALUE, "APOD write");
  endtask

  // A response shifts out during the second frame after its request, and
  // is lost when ring_update stays low in between, so frames go back to back.
  task automatic read_short_line();
    ring_frame(1'b0, A_STATUS, 32'h0, response);
    ring_frame(1'b0, A_ID, 32'h0, response);
    ring_frame(1'b0, A_ID, 32'h0, response);
    ring_idle();
    if (response[40] !== 1'b1 || response[39:32] !== A_STATUS || !(response[31:0] & SHORT_LINE))
      fail($sformatf("STATUS answered %h, expected SHORT_LINE set", response));
  endtask

  // trial bookkeeping
  string outcomes [$];
  int errors_at_start;
  int flops_changed_at_start;

  task automatic start_trial(input string name, input string what, input string flops[$]);
    string names;
    foreach (flops[i])
      names = {names, i == 0 ? "" : " and ", flops[i]};
    trial = name;
    errors_at_start = errors;
    flops_changed_at_start = flops_changed;
    $display("reset-skew: trial %s, %s, late %s", name, what, names);
    fresh_start();
  endtask

  task automatic end_trial();
    outcomes.push_back($sformatf("trial %s: %s, injection %s", trial,
                                 errors == errors_at_start ? "legal" : "ILLEGAL",
                                 flops_changed == flops_changed_at_start ? "changed nothing" : "changed copy A"));
  endtask

  // Trials a and c: adc_rst_n during a line. Between two words, edge E is five
  // core cycles after word SKEW_WORD reached the line control, so that the
  // zero sample can issue on the edge after E. At an accept, E is the edge
  // that accepts word SKEW_WORD.
  task automatic trial_sample_reset(input string name, input bit at_accept, input string flops[$]);
    int words;
    start_trial(name, at_accept ? $sformatf("adc_rst_n at the accept of word %0d", SKEW_WORD) :
                "adc_rst_n between two words", flops);
    fork
      play(1, LINE_WORDS);
      begin
        for (int word = 0; word <= SKEW_WORD; word++)
          do begin
            @(posedge clk);
            #SETTLE;
          end while ((at_accept ? dut_a.u_adc_capture.accept : dut_a.u_adc_capture.word_valid) !== 1'b1);
        if (!at_accept) begin
          repeat (4) @(posedge clk);
          #SETTLE;
        end
        skew_reset(1'b0, flops);
      end
    join
    words = captured;
    $display("reset-skew: %0d words captured before the reset", words);

    repeat (4) @(negedge adc_clk);
    play(2, LINE_WORDS);
    repeat (64) @(posedge clk);
    read_short_line();
    check_early_end(1, words - 1, words);
    check_whole_line(2);
    check_no_more_beats();
    end_trial();
  endtask

  // Trial b: ring_rst_n at the core edge that takes a FOCUS write, after a
  // write-1-to-clear of SHORT_LINE and a short line that sets it again.
  task automatic trial_ring_take(input string name, input string flops[$]);
    start_trial(name, "ring_rst_n at the take of a FOCUS write", flops);
    ring_frame(1'b1, A_STATUS, SHORT_LINE, response);
    fork
      ring_idle();
      play(1, SHORT_WORDS);
    join
    repeat (64) @(posedge clk);
    if (beats.size() != SHORT_WORDS + 1)
      fail($sformatf("%0d beats from the short line before the FOCUS write, expected %0d", beats.size(),
                     SHORT_WORDS + 1));

    ring_frame(1'b1, A_FOCUS, FOCUS_VALUE, response);
    fork
      ring_idle();
      begin
        do begin
          @(posedge clk);
          #SETTLE;
        end while (dut_a.u_ring.request_take !== 1'b1);
        skew_reset(1'b1, flops);
      end
    join

    repeat (3) @(posedge ring_clk);
    ring_frame(1'b0, A_STATUS, 32'h0, response);
    ring_frame(1'b0, A_FOCUS, 32'h0, response);
    ring_frame(1'b0, A_ID, 32'h0, response);
    if (response[40] !== 1'b1 || response[39:32] !== A_STATUS || !(response[31:0] & SHORT_LINE))
      fail($sformatf("STATUS answered %h, expected SHORT_LINE still set, so an earlier request ran again",
                     response));
    ring_frame(1'b0, A_ID, 32'h0, response);
    ring_idle();
    if (response !== {1'b1, A_FOCUS, 32'h0} && response !== {1'b1, A_FOCUS, FOCUS_VALUE})
      fail($sformatf("FOCUS answered %h, expected 0 or %h", response, FOCUS_VALUE));
    else
      $display("reset-skew: FOCUS write %s", response[31:0] == FOCUS_VALUE ? "took effect" : "dropped");
    check_early_end(1, SHORT_WORDS, SHORT_WORDS);
    check_no_more_beats();
    end_trial();
  endtask

  initial begin : main
    trial_sample_reset("a1", 1'b0, '{"u_s1_ctrl.in_emission"});
    trial_sample_reset("a2", 1'b0, '{"u_s1_ctrl.line_active"});
    trial_sample_reset("a3", 1'b0, '{"u_s1_ctrl.zero_pending"});

    // Both flops that end the line late, with zero_pending on time, give the
    // second early end that no single flop can.
    trial_sample_reset("a4", 1'b0, '{"u_s1_ctrl.in_emission", "u_s1_ctrl.line_active"});

    trial_ring_take("b", '{"u_ring.req_valid"});
    trial_sample_reset("c", 1'b1, '{"u_adc_capture.word_valid"});

    foreach (outcomes[i])
      $display("reset-skew: %s", outcomes[i]);
    if (errors != 0)
      $error("reset-skew: bench FAIL, %0d failed checks", errors);
    else
      $display("reset-skew: bench PASS");
    $finish;
  end

  initial begin
    #1_000_000;
    $error("reset-skew: bench FAIL, watchdog expired");
    $finish;
  end

endmodule
