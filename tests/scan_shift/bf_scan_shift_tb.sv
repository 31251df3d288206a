// Scan shift through every chain
`timescale 1ns/1ps
module bf_scan_shift_tb;
  import bf_pkg::*;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 40.0;
`ifdef SCAN_TOP
  localparam string LEVEL = "bf_top";
  localparam int WIDTH = SCAN_W;
`else
  localparam string LEVEL = "bf_part";
  localparam int WIDTH = PART_CHAINS;
`endif

  // The tester drives all three clocks from one 25 MHz source.
  logic             shift_clk = 1'b0;
  logic             test_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

`ifdef SCAN_TOP
  bf_top dut (
    .clk          (shift_clk),
    .rst_n        (1'b1),
    .adc_clk      (shift_clk),
    .adc_rst_n    (1'b1),
    .adc_valid    (1'b0),
    .adc_data     ('0),
    .m_axis_tdata (),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tlast (),
    .ring_clk     (shift_clk),
    .ring_rst_n   (1'b1),
    .ring_in      (1'b0),
    .ring_update  (1'b0),
    .ring_out     (),
    .sa_pgood     (1'b1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  bf_part dut (
    .clk          (shift_clk),
    .rst_n        (1'b1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .wr_en        (1'b0),
    .wr_slot      ('0),
    .wr_addr      ('0),
    .wr_data      ('0),
    .wr_mask      ('0),
    .wr_last      (1'b0),
    .setup_valid  (1'b0),
    .setup_slot   ('0),
    .setup_data   ('0),
    .pt_valid     (1'b0),
    .pt_line_start(1'b0),
    .pt_line_end  (1'b0),
    .psum_valid   (),
    .psum_last    (),
    .psum_data    (),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    ()
  );
`endif

  initial begin
    #(SHIFT_PERIOD);
    forever #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;
  end

  int longest = 0;
  int shifts;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int errors [CHAINS];
  int total_errors = 0;

  initial begin : main
    if (CHAINS != WIDTH)
      $fatal(1, "scan-shift: bench FAIL, %0d chains traced, %s has %0d scan_in bits", CHAINS, LEVEL, WIDTH);
    foreach (CHAIN_LENGTH[c])
      if (CHAIN_LENGTH[c] > longest)
        longest = CHAIN_LENGTH[c];

    // Alternate in the first half, so that an offset by one flips every bit, and draw random bits after it.
    shifts = 2 * longest + 64;
    foreach (pattern[c]) begin
      pattern[c] = new[shifts];
      for (int t = 0; t < shifts; t++)
        pattern[c][t] = (t < longest + 32) ? 1'((t + c) % 2) : 1'($urandom);
      compared[c] = 0;
      errors[c] = 0;
    end
    $display("scan-shift: %s, %0d chains (%0d inverted), longest %0d flops, shifting %0d bits at %0.0f ns", LEVEL,
             CHAINS, CHAIN_INVERTED.sum() with (int'(item)), longest, shifts, SHIFT_PERIOD);

    // Sample each output before the rising edge, then drive the next input bit.
    for (int t = 0; t < shifts; t++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= CHAIN_LENGTH[c]) begin
          logic expected;
          expected = pattern[c][t - CHAIN_LENGTH[c]] ^ CHAIN_INVERTED[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= 3)
              $display("scan-shift: chain %0d, shift %0d: scan_out is %b, expected %b for bit %0d", c, t, scan_out[c],
                       expected, t - CHAIN_LENGTH[c]);
          end
        end
        scan_in[c] = pattern[c][t];
      end
      if (t % 256 == 255)
        $display("scan-shift: %0d of %0d bits shifted", t + 1, shifts);
    end

    foreach (errors[c]) begin
      $display("scan-shift: chain %0d, %0d flops, %0d bits compared, %0d wrong", c, CHAIN_LENGTH[c], compared[c],
               errors[c]);
      total_errors += errors[c];
      if (compared[c] <= CHAIN_LENGTH[c])
        $error("scan-shift: chain %0d compared fewer bits than it holds", c);
    end
    if (total_errors != 0)
      $error("scan-shift: bench FAIL, %0d bits did not arrive in order", total_errors);
    else
      $display("scan-shift: bench PASS");
    $finish;
  end

endmodule
