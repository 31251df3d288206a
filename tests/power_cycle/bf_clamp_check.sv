// Clamp output check
`timescale 1ns/1ps
module bf_clamp_check (
  input logic a,
  input logic b,
  input logic x
);

  // Keep only the clamp gates, whose instance names hold "_clamp." in the RTL
  // and in the netlists alike, because the checker is bound to every AND cell.
  string path;
  bit    is_clamp = 1'b0;
  bit    saw_unknown = 1'b0;

  initial begin
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 6) == "_clamp.")
        is_clamp = 1'b1;
    if (is_clamp)
      bf_power_cycle.clamps++;
  end

  always @(negedge bf_tb.clk) begin
    if (is_clamp && bf_power_cycle.forced) begin
      if ($isunknown(a) && !saw_unknown) begin
        saw_unknown = 1'b1;
        bf_power_cycle.clamps_seen_unknown++;
      end
      if (x !== 1'b0)
        bf_power_cycle.clamp_fault($sformatf("%s drives %b while closed (enable %b)", path, x, b));
    end
  end

endmodule
