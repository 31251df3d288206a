// Clock gate
module bf_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  // Open the gate while the reset is asserted. A simulation can start with
  // the reset already low, and its registers then clear only on a clock edge.
  logic open;

  assign open = enable || !rst_n;

  sg13g2_slgcp_1 u_cell (
    .GATE(open),
    .SCE (test_en),
    .CLK (clk),
    .GCLK(gclk)
  );

endmodule
