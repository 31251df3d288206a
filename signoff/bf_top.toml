# Brachiumo-BF top-level sign-off
include = "signoff/bf_top.limits.toml"
design = "design.json"

# Cases of the power workload; -D power_cases=tests/cases/ plays the workload case as sized at 6.45 ns, and
# part_report then names the partition's sign-off report of the same workload
[vars]
power_cases = "tests/cases/grade/"
part_report = "build/signoff/bf_part/report.json"

[files]
synth = "build/bf_top/synth.v"
def = "build/bf_top/final.def"
gds = "build/bf_top/final.gds"

# Both memory models count their pin activity for the testbench, and carry a fault only where a plusarg plants one
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/faulty/RM_IHPSG13_1P_256x48_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/faulty/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

[[macro]]
name = "bf_part"
lef = "build/bf_part/views/bf_part.lef"
gds = "build/bf_part/final.gds"
lib = { slow = "build/bf_part/views/bf_part_slow.lib", typical = "build/bf_part/views/bf_part_typ.lib", fast = "build/bf_part/views/bf_part_fast.lib" }
report = "$part_report"

# Supply taps on TopMetal2: VDD and VSS on the north edge, VDD_SA and VSS on the south edge
[power]
# The workload case of tests/cases was sized at 6.45 ns and leaves about 14 % of each emission interval idle
# at the design's clock, so power comes from the same case sized at that clock.
workload = "test=workload +cases=$power_cases"
# Power is averaged over emission 16 of that run, from the first clk edge after adc_valid rises for it to the
# first after it rises for emission 17, when stage one and every slot but the one being written are active
# (Brachiumo-BF design specification, Sizes and margins, Power window). tests/power_window/window.py derives
# both times from the case and the clock period, and make power-window-check checks them.
from_ns = 536807.15
to_ns = 547661.63
sources.VDD = [["TopMetal2", 312.96, 2207.98], ["TopMetal2", 938.88, 2207.98], ["TopMetal2", 1564.8, 2207.98],
  ["TopMetal2", 2190.72, 2207.98], ["TopMetal2", 2816.64, 2207.98]]
sources.VDD_SA = [["TopMetal2", 312.96, 10.0], ["TopMetal2", 938.88, 10.0], ["TopMetal2", 1564.8, 10.0],
  ["TopMetal2", 2190.72, 10.0], ["TopMetal2", 2816.64, 10.0]]
sources.VSS = [["TopMetal2", 521.6, 2177.98], ["TopMetal2", 1564.8, 2177.98], ["TopMetal2", 2608.0, 2177.98],
  ["TopMetal2", 521.6, 30.0], ["TopMetal2", 1564.8, 30.0], ["TopMetal2", 2608.0, 30.0]]

[[mode]]
name = "func"
sdc = ["constraints/bf_top_func.sdc"]

[[mode]]
name = "sa_off"
sdc = ["constraints/bf_top_sa_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

[[crossing]]
scheme = "synchroniser"
from = ["sa_pgood"]
reason = "power good from the power IC, asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_capture.toggle", "u_ring.request_toggle", "u_ring.answer_toggle"]
reason = "toggle of a held word (ADC sample, ring request, ring answer), taken by a synchronizer in the receiving clock, of four flops for the sample and the request, two more than the reset copies that must arrive first"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage", "u_ring.u_core_rst_ring.stage"]
reason = "core reset, asserted at once and released by the core's reset synchronizer; the ring's copy resets nothing and passes a two-flop synchronizer before it stops the ring sending requests"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_adc_reset.stage", "u_adc_capture.u_sender_reset.stage"]
reason = "ADC reset, released by its own synchronizer; the core's copy resets nothing and passes a two-flop synchronizer before the core uses it as data, to end a line early and to ignore the sample toggle while the sender is in reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage", "u_ring.u_ring_rst_core.stage"]
reason = "ring reset, released by its own synchronizer; the core's copy resets only the answer toggle and passes a two-flop synchronizer before the core uses it as data, to ignore the request toggle while the ring is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_adc_capture.held_data", "u_adc_capture.held_first", "u_adc_capture.held_end"]
to = ["u_adc_capture.word_data", "u_adc_capture.word_first", "u_adc_capture.word_end"]
reason = "sample word held for a whole ADC period and loaded by the core after the synchronized sample toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request"]
to = ["u_ring.req_addr", "u_ring.req_wdata", "u_ring.req_write"]
reason = "ring request held until the next frame and loaded by the core after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.answer_hold"]
to = ["u_ring.answer_data"]
reason = "ring answer held until the next request and loaded by the ring after the synchronized answer toggle"

# Scan port budgets, which the specification leaves to the tester: in the functional modes the chip's
# wiring to its scan pads, since the tester uses the ports only while it shifts
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "sa_off"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "sa_off"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "adc_data*", "adc_valid", "m_axis_tready", "ring_in", "ring_update"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*", "m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast", "ring_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Power goal of the block, partitions included: the base, release 1.5's layouts signed off in the power window
# (35.395 mW of the top's own cells and 4 x 21.335 mW, 120.735 mW), plus the margin of 2 % that the Brachiumo-BF
# design specification derives (Sizes and margins, Power goals)
[[goal]]
figure = "power_mw"
max = 123.15
