# Clock tree stage

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
source flow/report.tcl
load_stage 6_place

# Build the tree. Liberty allows a fanout of 8, so the leaf clusters hold 8 sinks at most.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew \
  -buf_list $cts_buffers -sink_clustering_buffer $cts_leaf_buffer
report_clock_skew -digits 3

# Read the constraints again, so that the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Skew each SRAM against the registers that capture its read data. The read takes 5.15 to 5.57 ns of the
# period from the SRAM's clock, while the SRAM's own inputs leave time to spare. Each SRAM's clock pins
# are moved from their leaf to a buffer of their own, fed from the point of the tree that clocks the SRAM
# sram_lead ahead of its capture registers. The rest of the tree keeps the latency that the builder gave
# it. The records build the tree without skew by CLOCK_SKEW=none.
set sram_pins [get_pins -quiet $sram_clock_pins]
if {[llength $sram_pins] != 2 * $sram_count} {
  error "cts: [llength $sram_pins] SRAM clock pins found, [expr {2 * $sram_count}] expected"
}
set capture_pins [get_pins -quiet $capture_clock_pins]
if {[llength $capture_pins] != $capture_count} {
  error "cts: [llength $capture_pins] capture register clock pins found, $capture_count expected"
}
if {[info exists ::env(CLOCK_SKEW)] && $::env(CLOCK_SKEW) eq "none"} {
  puts "cts: CLOCK_SKEW=none, every SRAM stays on the tree that the builder made"
} else {
  source flow/sram_taps.tcl
}

# Repair setup, then hold with margin at every loaded corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 3
report_stage
save_stage 7_cts
