// Partition power control
module bf_power_ctl (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,
  input  logic test_mode,
  input  logic sa_pgood,
  input  logic part_rst_req,
  input  logic clamp_req,
  output logic part_rst_n,
  output logic clamp_en,
  output logic pgood,
  output logic part_in_reset
);

  localparam int SETTLE_CYCLES = 32;
  localparam int COUNT_W = $clog2(SETTLE_CYCLES);

  logic               pgood_sync;
  logic [COUNT_W-1:0] settle_count;
  logic               settled;
  logic               part_rst_n_reg;
  logic               clamp_open;

  // synchronize power good
  bf_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_pgood_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (sa_pgood),
    .q    (pgood_sync)
  );

  // count the settling time after power good rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!pgood_sync) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = &settle_count;

  // The reset is released on the 32nd edge after the synchronized power good
  // rises, from a flop so that the partitions see no glitch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_rst_n_reg <= 1'b0;
      clamp_open <= 1'b0;
    end else begin
      part_rst_n_reg <= pgood_sync & settled & ~part_rst_req;
      clamp_open <= pgood_sync & ~clamp_req;
    end
  end

  // bypass in test mode
  assign part_rst_n = test_mode ? rst_n_pin : part_rst_n_reg;
  assign clamp_en = test_mode | clamp_open;

  assign pgood = pgood_sync;
  assign part_in_reset = ~part_rst_n_reg;

endmodule
