# Brachiumo-BF partition sign-off
include = "signoff/bf_part.limits.toml"
design = "designs/bf_part.json"

# Cases of the power workload; -D power_cases=tests/cases/ plays the workload case as sized at 6.45 ns
[vars]
power_cases = "tests/cases/grade/"

[files]
synth = "build/bf_part/synth.v"
def = "build/bf_part/final.def"
gds = "build/bf_part/final.gds"

# The slot memories carry a fault that the bist run plants by plusarg, and none in every other run, and
# count their pin activity for the testbench
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/faulty/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

# The top's bench, which tests the partition where it stands, holds the lanes' memories, whose model
# counts their pin activity for it
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/faulty/RM_IHPSG13_1P_256x48_c2_bm_bist.v"

# The partition on its own, at its ports, with inputs that the top never drives.
# It counts for the mutant and coverage checks, but not at a release.
[[extra_bench]]
top = "bf_part_tb"
files = ["tb/bf_part_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=lines +seed=1",
  "+test=lines +seed=2",
  "+test=lines +seed=3",
  "+test=no_line",
  "+test=resets",
  "+test=reset_hold",
  "+test=writes",
  "+test=bist",
  "+test=bist +fault64_scope=g_slot[2]. +fault64_addr=77 +fault64_bit=21 +fault64_value=1 +bist_fail_bit=2",
]

# Full imaging at the design's clock, as at the top
[power]
workload = "test=workload +cases=$power_cases"
# Power of u_part0 is averaged over one emission interval from the first clk edge after adc_valid rises for
# emission 17, while all four of its slots sum and none is written (Brachiumo-BF design specification, Sizes
# and margins, Power window). tests/power_window/window.py derives both times from the case and the clock
# period, and make power-window-check checks them.
from_ns = 547661.63
to_ns = 558516.11

[[mode]]
name = "func"
sdc = ["constraints/bf_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

# Port budgets of the partition, derived from the top's floorplan and timing
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["wr_*", "setup_*", "pt_*", "bist_start", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["psum_*", "bist_done", "bist_fail*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["wr_*", "setup_*", "pt_*", "bist_start", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = ["psum_*", "bist_done", "bist_fail*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 15.0]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of the partition interface, but the partition has no reset synchronizer or clock mux of its own to bypass, because the top bypasses the partition reset logic in test mode"

# Power goal: the base, release 1.5's partition signed off in the power window (21.335 mW), plus the margin
# of 2 % that the Brachiumo-BF design specification derives (Sizes and margins, Power goals)
[[goal]]
figure = "power_mw"
max = 21.76
