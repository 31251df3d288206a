# Clock tree stage

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
source flow/report.tcl
load_stage 6_place

# Build the core clock's trunk from the floorplan, down to the regional taps (flow/trunk.tcl)
source flow/trunk.tcl
source flow/$::env(LEVEL)/trunk.tcl
lassign [trunk_build clk [trunk_plan]] tap_nets trunk_insts trunk_nets root_net
set ::trunk_root_net [$root_net getName]
set ::trunk_nets [concat [list [$root_net getName]] [lmap net $trunk_nets {
  if {[$net getName] in $tap_nets} continue
  $net getName
}]]

# The trunk's own routing rule and layers, and no repair step may change it
create_ndr -name $trunk_ndr -width $trunk_ndr_width -spacing $trunk_ndr_spacing
foreach name $::trunk_nets {
  assign_ndr -ndr $trunk_ndr -net $name
}
set_net_routing -layers $trunk_layers [get_nets $::trunk_nets]
set_dont_touch [get_cells [lmap inst $trunk_insts {$inst getName}]]
set_dont_touch [get_nets $::trunk_nets]
puts "trunk: [llength $::trunk_nets] trunk nets carry $trunk_ndr on $trunk_layers: $::trunk_nets"
detailed_placement
check_placement -verbose

# The builder makes the trees below the taps, and those of the other clocks from their ports. It gives the
# trunk's nets, which are kept, no tree, and balances the whole clock, the branches behind the clock gates
# included, from the taps down. Its own nets get no routing rule. Liberty allows a fanout of 8, so the leaf
# clusters hold 8 sinks at most.
estimate_parasitics -placement
clock_tree_synthesis -apply_ndr none -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew \
  -buf_list $cts_buffers -sink_clustering_buffer $cts_leaf_buffer
report_clock_skew -digits 3
trunk_balance_taps $tap_nets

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
