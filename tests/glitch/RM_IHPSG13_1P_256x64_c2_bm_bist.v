// 256x64 single-port SRAM with pin timing
`include "tb/bf_tb_activity.sv"

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:255];
  reg [63:0] dout;
  reg        notifier;

  assign A_DOUT = dout;

  // One access per edge, on the port that A_BIST_EN selects
  task automatic access(input men, input wen, input ren, input [7:0] addr, input [63:0] din,
                        input [63:0] bm);
    if (men) begin
      if (wen)
        memory[addr] = (memory[addr] & ~bm) | (din & bm);
      if (ren)
        dout <= memory[addr];
    end
  endtask

  always @(posedge A_CLK)
    if (!A_BIST_EN)
      access(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);

  always @(posedge A_BIST_CLK)
    if (A_BIST_EN)
      access(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);

  // Count the pin activity for the testbench, as its own memory models do
  reg [127:0] data_seen;
  reg         data_known = 1'b0;

  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b1) begin
      if (A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1))
        bf_tb_activity::bist_accesses++;
      bf_tb_activity::slot_enable_edges++;
    end else if (A_MEN === 1'b1) begin
      if (A_WEN === 1'b1)
        bf_tb_activity::slot_writes++;
      else if (A_REN === 1'b1)
        bf_tb_activity::slot_reads++;
    end
    if (A_BIST_EN !== 1'b0 && A_BIST_EN !== 1'b1)
      bf_tb_activity::slot_enable_unknown++;
    if (data_known && {A_DIN, A_BM} !== data_seen)
      bf_tb_activity::slot_data_changes++;
    data_seen = {A_DIN, A_BM};
    data_known = 1'b1;
  end

  // Read data leaves after the clock-to-output delay of the annotated corner.
  // The checks only report, as in the kit's model.
  specify
    (posedge A_CLK *> (A_DOUT : A_DIN)) = (0.0, 0.0);
    $width(posedge A_CLK, 0.0, 0, notifier);
    $width(posedge A_BIST_CLK, 0.0, 0, notifier);
    $setuphold(posedge A_CLK, A_MEN, 0.0, 0.0, notifier);
    $setuphold(posedge A_CLK, A_WEN, 0.0, 0.0, notifier);
    $setuphold(posedge A_CLK, A_REN, 0.0, 0.0, notifier);
    $setuphold(posedge A_CLK, A_ADDR, 0.0, 0.0, notifier);
    $setuphold(posedge A_CLK, A_DIN, 0.0, 0.0, notifier);
    $setuphold(posedge A_CLK, A_BM, 0.0, 0.0, notifier);
    $setuphold(posedge A_BIST_CLK, A_BIST_MEN, 0.0, 0.0, notifier);
    $setuphold(posedge A_BIST_CLK, A_BIST_WEN, 0.0, 0.0, notifier);
    $setuphold(posedge A_BIST_CLK, A_BIST_REN, 0.0, 0.0, notifier);
    $setuphold(posedge A_BIST_CLK, A_BIST_ADDR, 0.0, 0.0, notifier);
    $setuphold(posedge A_BIST_CLK, A_BIST_DIN, 0.0, 0.0, notifier);
    $setuphold(posedge A_BIST_CLK, A_BIST_BM, 0.0, 0.0, notifier);
  endspecify

endmodule
