# Global route stage

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 7_cts

# Protect the level's hardened-block edges before the first route
if {[file exists flow/$::env(LEVEL)/diodes.tcl]} {
  source flow/$::env(LEVEL)/diodes.tcl
}

# Set the routing layers and their capacity
source flow/route_layers.tcl

# Route and report the overflow
global_route -congestion_report_file $::env(BUILD_DIR)/8_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage

# Repair what the routes cost, keeping the margins of the tree stage
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Protect gates on long nets with diodes
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_stage
save_stage 8_groute
write_def $::env(BUILD_DIR)/8_groute.def
