// Power cycle with unknown partition outputs
`timescale 1ns/1ps
module bf_power_cycle;
  import bf_pkg::*;

  // clamp enable at the first clamp's enable pin in a netlist
`ifdef TOP_NETLIST
  wire clamp_enable = bf_tb.dut.\g_port[0].u_psum_valid_clamp.g_bit[0].u_and .B;
`else
  wire clamp_enable = bf_tb.dut.clamp_en;
`endif

  wire                             clk = bf_tb.clk;
  wire                             ring_clk = bf_tb.ring_clk;
  wire                             sa_pgood = bf_tb.sa_pgood;
  wire [15:0]                      tdata = bf_tb.m_axis_tdata;
  wire                             tvalid = bf_tb.m_axis_tvalid;
  wire                             tready = bf_tb.m_axis_tready;
  wire                             tlast = bf_tb.m_axis_tlast;
  wire                             ring_out = bf_tb.ring_out;
  wire [PARTS*PART_CHAINS-1:0]     part_scan_out = bf_tb.scan_out[PART_SCAN_BASE +: PARTS*PART_CHAINS];

  // force every output pin of one partition
`define FORCE_PART(inst) \
    force bf_tb.dut.inst.psum_valid = 'x; \
    force bf_tb.dut.inst.psum_last = 'x; \
    force bf_tb.dut.inst.psum_data = 'x; \
    force bf_tb.dut.inst.bist_done = 'x; \
    force bf_tb.dut.inst.bist_fail = 'x; \
    force bf_tb.dut.inst.scan_out = 'x;

`define RELEASE_PART(inst) \
    release bf_tb.dut.inst.psum_valid; \
    release bf_tb.dut.inst.psum_last; \
    release bf_tb.dut.inst.psum_data; \
    release bf_tb.dut.inst.bist_done; \
    release bf_tb.dut.inst.bist_fail; \
    release bf_tb.dut.inst.scan_out;

  // every clamp AND gate, checked from inside
  localparam int CLAMPS = PARTS * (3 + PSUM_W + SLOTS_PER_PART + PART_CHAINS);

  bind sg13g2_and2_1 bf_clamp_check u_clamp_check (.a(A), .b(B), .x(X));
  bind sg13g2_and2_2 bf_clamp_check u_clamp_check (.a(A), .b(B), .x(X));

  int clamps = 0;
  int clamps_seen_unknown = 0;

  bit  forced = 1'b0;
  bit  armed = 1'b0;
  bit  power_was_off = 1'b0;
  int  windows = 0;
  int  windows_off = 0;
  int  errors = 0;
  int  checks = 0;
  int  beats_clamped = 0;
  int  beats_off = 0;
  int  beats_after = 0;
  real forced_since;

  // Force while the clamps are closed. The release comes in the time step
  // where the clamp opens, after the edge that opened it, so no register
  // samples the unknown.
  always @(clamp_enable) begin
    if (clamp_enable === 1'b0 && !forced) begin
      `FORCE_PART(u_part0)
      `FORCE_PART(u_part1)
      `FORCE_PART(u_part2)
      `FORCE_PART(u_part3)
      forced = 1'b1;
      forced_since = $realtime;
      power_was_off = !sa_pgood;
      windows++;
      $display("power-cycle: clamps closed at %0.1f ns, partition outputs forced unknown", $realtime);
    end else if (clamp_enable === 1'b1 && forced) begin
      `RELEASE_PART(u_part0)
      `RELEASE_PART(u_part1)
      `RELEASE_PART(u_part2)
      `RELEASE_PART(u_part3)
      forced = 1'b0;
      if (power_was_off)
        windows_off++;
      $display("power-cycle: clamps open at %0.1f ns after %0.0f ns, %s", $realtime, $realtime - forced_since,
               power_was_off ? "sa_pgood was low in between" : "sa_pgood stayed high");
    end
  end

  always @(negedge sa_pgood) begin
    if (forced)
      power_was_off = 1'b1;
    else if (armed) begin
      errors++;
      $display("power-cycle: sa_pgood fell at %0.1f ns with the clamps open", $realtime);
    end
  end

  always @(posedge bf_tb.rst_n) begin
    if (!armed)
      $display("power-cycle: core reset released at %0.1f ns, checking the top outputs", $realtime);
    armed = 1'b1;
  end

  task automatic report(input string what);
    errors++;
    if (errors <= 20)
      $display("power-cycle: %s at %0.1f ns%s", what, $realtime, forced ? " (partition outputs forced)" : "");
  endtask

  function automatic void clamp_fault(input string what);
    errors++;
    if (errors <= 20)
      $display("power-cycle: %s at %0.1f ns", what, $realtime);
  endfunction

  // top outputs
  always @(negedge clk) begin
    if (armed) begin
      checks++;
      if ($isunknown(tvalid))
        report("m_axis_tvalid unknown");
      if ($isunknown(tlast))
        report("m_axis_tlast unknown");
      if (tvalid === 1'b1 && $isunknown(tdata))
        report($sformatf("m_axis_tdata %h unknown with m_axis_tvalid high", tdata));
      if (forced && part_scan_out !== '0)
        report($sformatf("partition scan_out bits %h through closed clamps", part_scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (armed && $isunknown(ring_out))
      report("ring_out unknown");
  end

  // beats received in each phase
  always @(posedge clk) begin
    if (armed && tvalid === 1'b1 && tready === 1'b1) begin
      if (forced)
        beats_clamped++;
      if (forced && power_was_off)
        beats_off++;
      if (!forced && windows_off > 0)
        beats_after++;
    end
  end

  final begin
    $display("power-cycle: %0d clamp windows, %0d with sa_pgood low, %0d samples checked", windows, windows_off,
             checks);
    $display("power-cycle: %0d clamp gates found, %0d expected, %0d saw the forced unknown at their input", clamps,
             CLAMPS, clamps_seen_unknown);
    if (clamps != CLAMPS || clamps_seen_unknown != CLAMPS) begin
      errors++;
      $display("power-cycle: not every clamp gate was found and reached by the forced outputs");
    end
    $display("power-cycle: %0d beats while clamped, %0d of them while VDD_SA was off, %0d after power-up",
             beats_clamped, beats_off, beats_after);
    if (errors != 0)
      $error("power-cycle: bench FAIL, %0d errors", errors);
    else if (windows_off == 0 || beats_off == 0 || beats_after == 0 || checks == 0)
      $error("power-cycle: bench FAIL, the run had no power-off window, no stage-one beats in it or no images after it");
    else
      $display("power-cycle: bench PASS");
  end

endmodule
