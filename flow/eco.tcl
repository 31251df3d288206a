# ECO stage

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 10_finish
read_spef $::env(BUILD_DIR)/10_finish.spef

# Decide from the extracted slack and the level's own edits whether the layout must change
set edits eco/$::env(LEVEL).tcl
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: extracted setup slack %.3f ns, hold slack %.3f ns" $setup_slack $hold_slack]
set change [expr {$setup_slack < $eco_setup_target || $hold_slack < $eco_hold_target || [file exists $edits]}]

if {$change} {
  # Open the routes, then apply the edits and repairs
  remove_fillers
  global_route -start_incremental
  if {[file exists $edits]} {
    puts "eco: applying $edits"
    source $edits
  }
  repair_timing -setup -setup_margin $eco_setup_target
  repair_timing -hold -hold_margin $eco_hold_target

  # Apply the level's edits that must follow the repairs
  if {[info procs eco_after_repair] ne ""} {
    eco_after_repair
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  # Route the touched nets and fill the rows again
  detailed_route -output_drc $::env(BUILD_DIR)/11_eco_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  filler_placement $filler_masters
  global_connect
  check_antennas
} else {
  puts "eco: nothing to change"
}

# Repair the nets that the router left over the antenna limit, with diodes where a jumper cannot help,
# and route again. The router's own cure adds no diodes, and a gate under a long top wire needs one.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  puts "eco: $antenna_nets antenna nets after routing"
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  check_placement -verbose
  detailed_route -output_drc $::env(BUILD_DIR)/11_eco_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  filler_placement $filler_masters
  global_connect
  set antenna_nets [check_antennas]
  if {$antenna_nets > 0} {
    puts "eco: $antenna_nets antenna nets left"
  }
}

# Write the final layout and netlists before extraction, which drops the router's patches
save_stage 11_eco
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/11_eco.v

# Extract and report the final timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/11_eco.spef
read_spef $::env(BUILD_DIR)/11_eco.spef
report_stage
