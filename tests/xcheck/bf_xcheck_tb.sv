// Four-state reset check of bf_top
`timescale 1ns/1ps
module bf_xcheck_tb;
  import bf_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam real ADC_PERIOD = 50.0;
  localparam real RING_PERIOD = 100.0;
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CTRL = 8'h01;
  localparam logic [31:0] ID_VALUE = 32'h4246_0100 + SLOTS_PER_PART;

  logic              clk = 1'b0;
  logic              rst_n = 1'bx;
  logic              adc_clk = 1'b0;
  logic              adc_rst_n = 1'bx;
  logic              adc_valid = 1'b0;
  logic [383:0]      adc_data = 'x;
  logic [15:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tready = 1'b1;
  logic              m_axis_tlast;
  logic              ring_clk = 1'b0;
  logic              ring_rst_n = 1'bx;
  logic              ring_in = 1'b0;
  logic              ring_update = 1'b0;
  logic              ring_out;
  logic              sa_pgood = 1'b1;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [SCAN_W-1:0] scan_in = '0;
  logic [SCAN_W-1:0] scan_out;

  bf_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_rst_n),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .sa_pgood     (sa_pgood),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The clamp enable has no net of its own in a netlist, so it is taken
  // from the enable pin of the first partition's psum_valid clamp.
`ifdef TOP_NETLIST
  wire clamp_enable = dut.\g_port[0].u_psum_valid_clamp.g_bit[0].u_and .B;
`else
  wire clamp_enable = dut.clamp_en;
`endif

  // partition pins
  wire [PARTS-1:0] part_psum_valid = {dut.u_part3.psum_valid, dut.u_part2.psum_valid,
                                      dut.u_part1.psum_valid, dut.u_part0.psum_valid};
  wire [PARTS-1:0] part_psum_last = {dut.u_part3.psum_last, dut.u_part2.psum_last,
                                     dut.u_part1.psum_last, dut.u_part0.psum_last};
  wire [PARTS-1:0] part_bist_done = {dut.u_part3.bist_done, dut.u_part2.bist_done,
                                     dut.u_part1.bist_done, dut.u_part0.bist_done};

  // The core period has no default, so that the run always follows the design's clock.
  real clk_period;

  // clocks in unrelated phases, drawn from the seed
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      $fatal(1, "xcheck: bench FAIL, no core clock period given (+period_ns=)");
    $display("xcheck: clk %0.3f ns", clk_period);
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

  // checks
  bit checking = 1'b0;
  int errors = 0;
  int core_checks = 0;
  int ring_checks = 0;
  int valid_beats = 0;

  task automatic report(input string what);
    errors++;
    if (errors <= 20)
      $display("xcheck: unknown %s at %0.1f ns", what, $realtime);
  endtask

  // Sample away from the rising edges, where the outputs settle.
  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(m_axis_tvalid))
        report("m_axis_tvalid");
      if ($isunknown(m_axis_tlast))
        report("m_axis_tlast");
      if (m_axis_tvalid === 1'b1) begin
        valid_beats++;
        if ($isunknown(m_axis_tdata))
          report($sformatf("m_axis_tdata %h with m_axis_tvalid high", m_axis_tdata));
      end
      if ($isunknown(clamp_enable))
        report("clamp enable");
      for (int p = 0; p < PARTS; p++) begin
        if ($isunknown(part_psum_valid[p]))
          report($sformatf("u_part%0d psum_valid", p));
        if ($isunknown(part_psum_last[p]))
          report($sformatf("u_part%0d psum_last", p));
        if ($isunknown(part_bist_done[p]))
          report($sformatf("u_part%0d bist_done", p));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out))
        report("ring_out");
    end
  end

  // ring frames, most significant bit first
  logic [40:0] response;

  // Leave ring_update high at the end of a frame, because the response
  // starts to shift out on the next edge and must be read by the next frame.
  task automatic ring_frame(input logic write, input logic [7:0] addr, input logic [31:0] data);
    logic [40:0] frame;
    frame = {write, addr, data};
    for (int i = 40; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_update = 1'b0;
      ring_in = frame[i];
      response[i] = ring_out;
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    ring_update = 1'b1;
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // A response is loaded on the update after its request and shifts out
  // during the frame after that, so two filler reads fetch it.
  task automatic ring_expect(input logic [7:0] addr, input logic [31:0] value, input string what);
    ring_frame(1'b0, A_ID, 32'h0);
    ring_frame(1'b0, A_ID, 32'h0);
    ring_idle();
    if (response !== {1'b1, addr, value}) begin
      errors++;
      $display("xcheck: %s gave the response %h, expected %h", what, response, {1'b1, addr, value});
    end else begin
      $display("xcheck: %s answered %h", what, value);
    end
  endtask

  task automatic open_clamps();
    ring_frame(1'b1, A_CTRL, 32'h0);
    ring_expect(A_CTRL, 32'h0, "CTRL write");
    repeat (8) @(posedge clk);
    if (clamp_enable !== 1'b1) begin
      errors++;
      $display("xcheck: clamp enable is %b after CTRL.CLAMP was cleared", clamp_enable);
    end
  endtask

  // one emission of known words, ended early
  task automatic short_emission(input int words);
    for (int t = 0; t < words; t++) begin
      @(negedge adc_clk);
      adc_valid = 1'b1;
      for (int c = 0; c < 12; c++)
        adc_data[32*c +: 32] = $urandom;
    end
    @(negedge adc_clk);
    adc_valid = 1'b0;
    adc_data = 'x;
  endtask

  // resets, each held for the minimum length of its own clock
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic adc_reset();
    @(negedge adc_clk);
    adc_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge adc_clk);
    @(negedge adc_clk);
    adc_rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  initial begin : main
    // Hold the design's own assertions off until the first reset, because
    // they see unknown state before it.
    $assertoff(0);
    $display("xcheck: reset inputs unknown for the first ring cycles");
    repeat (3) @(posedge ring_clk);

    // Assert the three resets together, so that no domain leaves its reset
    // while another domain's reset pin is still unknown.
    $display("xcheck: all three resets together, each for %0d cycles of its own clock", RESET_CYCLES);
    @(negedge ring_clk);
    rst_n = 1'b0;
    adc_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge adc_clk);
        @(negedge adc_clk);
        adc_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $asserton(0);

    $display("xcheck: open the clamps and read ID over the ring");
    repeat (2) @(posedge ring_clk);
    ring_frame(1'b0, A_ID, 32'h0);
    ring_expect(A_ID, ID_VALUE, "ID read");
    open_clamps();
    repeat (64) @(posedge clk);

    $display("xcheck: rst_n alone");
    core_reset();
    repeat (64) @(posedge clk);
    open_clamps();

    $display("xcheck: adc_rst_n alone");
    adc_reset();
    repeat (16) @(posedge adc_clk);

    $display("xcheck: ring_rst_n alone");
    ring_reset();
    repeat (2) @(posedge ring_clk);
    ring_frame(1'b0, A_CTRL, 32'h0);
    ring_expect(A_CTRL, 32'h0, "CTRL read");
    repeat (64) @(posedge clk);

    $display("xcheck: a short stage-one emission, so that m_axis_tdata is seen with valid");
    short_emission(8);
    repeat (200) @(posedge clk);

    $display("xcheck: %0d core-clock and %0d ring-clock samples, %0d valid beats", core_checks,
             ring_checks, valid_beats);
    if (core_checks == 0 || ring_checks == 0 || valid_beats == 0)
      $error("xcheck: bench FAIL, no samples or no beats were checked");
    else if (errors != 0)
      $error("xcheck: bench FAIL, %0d unknown or wrong values", errors);
    else
      $display("xcheck: bench PASS");
    $finish;
  end

  initial begin
    #2_000_000;
    $error("xcheck: bench FAIL, watchdog expired");
    $finish;
  end

endmodule
