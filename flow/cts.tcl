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
