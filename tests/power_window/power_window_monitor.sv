// Power window monitor
`timescale 1ns/1ps
module power_window_monitor;
  import bf_pkg::*;

  integer top_emission = 16;
  integer part_emission = 17;
  integer part_cycles = 0;

  initial begin
    if (!$value$plusargs("top_emission=%d", top_emission))
      $fatal(1, "power-window: FAIL, no +top_emission");
    if (!$value$plusargs("part_emission=%d", part_emission))
      $fatal(1, "power-window: FAIL, no +part_emission");
    if (!$value$plusargs("part_cycles=%d", part_cycles) || part_cycles < 1)
      $fatal(1, "power-window: FAIL, no +part_cycles");
  end

  // slot macro pins of every copy
  logic [SLOTS_PER_PART-1:0] reading [PARTS];
  logic [SLOTS_PER_PART-1:0] writing [PARTS];
  logic [63:0]               read_data [PARTS][SLOTS_PER_PART];
  logic [27:0]               contribution [PARTS][SLOTS_PER_PART];
  logic [PSUM_W-1:0]         psum [PARTS];

  for (genvar slot = 0; slot < SLOTS_PER_PART; slot++) begin : g_slot
    assign reading[0][slot] = bf_tb.dut.u_part0.g_slot[slot].u_slot.u_sram.u_macro.A_BIST_EN !== 1'b1
                              && bf_tb.dut.u_part0.g_slot[slot].u_slot.u_sram.u_macro.A_MEN === 1'b1
                              && bf_tb.dut.u_part0.g_slot[slot].u_slot.u_sram.u_macro.A_WEN !== 1'b1
                              && bf_tb.dut.u_part0.g_slot[slot].u_slot.u_sram.u_macro.A_REN === 1'b1;
    assign reading[1][slot] = bf_tb.dut.u_part1.g_slot[slot].u_slot.u_sram.u_macro.A_BIST_EN !== 1'b1
                              && bf_tb.dut.u_part1.g_slot[slot].u_slot.u_sram.u_macro.A_MEN === 1'b1
                              && bf_tb.dut.u_part1.g_slot[slot].u_slot.u_sram.u_macro.A_WEN !== 1'b1
                              && bf_tb.dut.u_part1.g_slot[slot].u_slot.u_sram.u_macro.A_REN === 1'b1;
    assign reading[2][slot] = bf_tb.dut.u_part2.g_slot[slot].u_slot.u_sram.u_macro.A_BIST_EN !== 1'b1
                              && bf_tb.dut.u_part2.g_slot[slot].u_slot.u_sram.u_macro.A_MEN === 1'b1
                              && bf_tb.dut.u_part2.g_slot[slot].u_slot.u_sram.u_macro.A_WEN !== 1'b1
                              && bf_tb.dut.u_part2.g_slot[slot].u_slot.u_sram.u_macro.A_REN === 1'b1;
    assign reading[3][slot] = bf_tb.dut.u_part3.g_slot[slot].u_slot.u_sram.u_macro.A_BIST_EN !== 1'b1
                              && bf_tb.dut.u_part3.g_slot[slot].u_slot.u_sram.u_macro.A_MEN === 1'b1
                              && bf_tb.dut.u_part3.g_slot[slot].u_slot.u_sram.u_macro.A_WEN !== 1'b1
                              && bf_tb.dut.u_part3.g_slot[slot].u_slot.u_sram.u_macro.A_REN === 1'b1;

    assign writing[0][slot] = bf_tb.dut.u_part0.g_slot[slot].u_slot.u_sram.u_macro.A_BIST_EN !== 1'b1
                              && bf_tb.dut.u_part0.g_slot[slot].u_slot.u_sram.u_macro.A_MEN === 1'b1
                              && bf_tb.dut.u_part0.g_slot[slot].u_slot.u_sram.u_macro.A_WEN === 1'b1;
    assign writing[1][slot] = bf_tb.dut.u_part1.g_slot[slot].u_slot.u_sram.u_macro.A_BIST_EN !== 1'b1
                              && bf_tb.dut.u_part1.g_slot[slot].u_slot.u_sram.u_macro.A_MEN === 1'b1
                              && bf_tb.dut.u_part1.g_slot[slot].u_slot.u_sram.u_macro.A_WEN === 1'b1;
    assign writing[2][slot] = bf_tb.dut.u_part2.g_slot[slot].u_slot.u_sram.u_macro.A_BIST_EN !== 1'b1
                              && bf_tb.dut.u_part2.g_slot[slot].u_slot.u_sram.u_macro.A_MEN === 1'b1
                              && bf_tb.dut.u_part2.g_slot[slot].u_slot.u_sram.u_macro.A_WEN === 1'b1;
    assign writing[3][slot] = bf_tb.dut.u_part3.g_slot[slot].u_slot.u_sram.u_macro.A_BIST_EN !== 1'b1
                              && bf_tb.dut.u_part3.g_slot[slot].u_slot.u_sram.u_macro.A_MEN === 1'b1
                              && bf_tb.dut.u_part3.g_slot[slot].u_slot.u_sram.u_macro.A_WEN === 1'b1;

    assign read_data[0][slot] = bf_tb.dut.u_part0.g_slot[slot].u_slot.u_sram.u_macro.A_DOUT;
    assign read_data[1][slot] = bf_tb.dut.u_part1.g_slot[slot].u_slot.u_sram.u_macro.A_DOUT;
    assign read_data[2][slot] = bf_tb.dut.u_part2.g_slot[slot].u_slot.u_sram.u_macro.A_DOUT;
    assign read_data[3][slot] = bf_tb.dut.u_part3.g_slot[slot].u_slot.u_sram.u_macro.A_DOUT;

    assign contribution[0][slot] = bf_tb.dut.u_part0.contribution[slot];
    assign contribution[1][slot] = bf_tb.dut.u_part1.contribution[slot];
    assign contribution[2][slot] = bf_tb.dut.u_part2.contribution[slot];
    assign contribution[3][slot] = bf_tb.dut.u_part3.contribution[slot];
  end

  assign psum[0] = bf_tb.dut.u_part0.psum_data;
  assign psum[1] = bf_tb.dut.u_part1.psum_data;
  assign psum[2] = bf_tb.dut.u_part2.psum_data;
  assign psum[3] = bf_tb.dut.u_part3.psum_data;

  // Sample at the falling edge, away from every change. An access counts at the next rising edge,
  // which makes it, and a data change one edge after the edge that made it.
  longint reads_next [PARTS];
  longint writes_next [PARTS];
  longint data_next [PARTS];
  longint contribution_next [PARTS];
  longint psum_next [PARTS];
  logic [63:0]       data_seen [PARTS][SLOTS_PER_PART];
  logic [27:0]       contribution_seen [PARTS][SLOTS_PER_PART];
  logic [PSUM_W-1:0] psum_seen [PARTS];

  always @(negedge bf_tb.clk) begin
    for (int copy = 0; copy < PARTS; copy++) begin
      reads_next[copy] = $countones(reading[copy]);
      writes_next[copy] = $countones(writing[copy]);
      data_next[copy] = 0;
      contribution_next[copy] = 0;
      for (int slot = 0; slot < SLOTS_PER_PART; slot++) begin
        data_next[copy] += $countones(read_data[copy][slot] ^ data_seen[copy][slot]);
        contribution_next[copy] += $countones(contribution[copy][slot] ^ contribution_seen[copy][slot]);
        data_seen[copy][slot] = read_data[copy][slot];
        contribution_seen[copy][slot] = contribution[copy][slot];
      end
      psum_next[copy] = $countones(psum[copy] ^ psum_seen[copy]);
      psum_seen[copy] = psum[copy];
    end
  end

  // emission starts and the edges after them
  integer  emissions = 0;
  bit      pending = 1'b0;
  realtime rise_time = 0.0;
  longint  edges = 0;

  always @(posedge bf_tb.adc_valid) begin
    emissions = emissions + 1;
    rise_time = $realtime;
    pending = 1'b1;
  end

  // activity of the open interval, and the windows
  integer  interval = -1;
  longint  interval_edge = 0;
  realtime interval_time = 0.0;
  longint  reads [PARTS];
  longint  writes [PARTS];
  longint  data_changes [PARTS];
  longint  contribution_changes [PARTS];
  longint  psum_changes [PARTS];

  task automatic report(input string name);
    for (int copy = 0; copy < PARTS; copy++)
      $display("power-window: activity %s u_part%0d: %0d reads, %0d writes, %0d read-data bit changes, %0d contribution bit changes, %0d partial-sum bit changes",
               name, copy, reads[copy], writes[copy], data_changes[copy], contribution_changes[copy], psum_changes[copy]);
  endtask

  task automatic close_interval();
    if (interval < 0)
      return;
    report($sformatf("emission %0d", interval));
    if (interval == top_emission)
      $display("power-window: window bf_top from %0.3f to %0.3f ns, %0d core cycles", interval_time, $realtime,
               edges - interval_edge);
  endtask

  always @(posedge bf_tb.clk) begin
    edges = edges + 1;
    if (pending) begin
      pending = 1'b0;
      close_interval();
      interval = emissions - 1;
      interval_edge = edges;
      interval_time = $realtime;
      for (int copy = 0; copy < PARTS; copy++) begin
        reads[copy] = 0;
        writes[copy] = 0;
        data_changes[copy] = 0;
        contribution_changes[copy] = 0;
        psum_changes[copy] = 0;
      end
      $display("power-window: emission %0d adc_valid rises at %0.3f ns, first clk edge %0.3f ns, edge %0d",
               interval, rise_time, $realtime, edges);
    end

    // the partition's window ends a fixed number of cycles after its emission's first edge
    if (interval == part_emission && edges - interval_edge == part_cycles) begin
      report("bf_part window");
      $display("power-window: window bf_part from %0.3f to %0.3f ns, %0d core cycles", interval_time, $realtime,
               edges - interval_edge);
      $display("power-window: done");
      $finish;
    end

    if (interval >= 0) begin
      for (int copy = 0; copy < PARTS; copy++) begin
        reads[copy] += reads_next[copy];
        writes[copy] += writes_next[copy];
        data_changes[copy] += data_next[copy];
        contribution_changes[copy] += contribution_next[copy];
        psum_changes[copy] += psum_next[copy];
      end
    end
  end

endmodule
