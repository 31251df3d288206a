# Finish stage

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 9_route

# Join every cell and filler to the supplies
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Write the routed layout before extraction, which drops the router's patches
save_stage 10_finish
write_def $::env(BUILD_DIR)/10_finish.def
write_verilog $::env(BUILD_DIR)/10_finish.v

# Extract, and time both corners from the written parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/10_finish.spef
read_spef $::env(BUILD_DIR)/10_finish.spef
report_clock_skew -digits 3
report_stage
