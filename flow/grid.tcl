# Power grid stage

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
load_stage 2_scan

source flow/$::env(LEVEL)/grid.tcl

# Check every supply pin and the grid
check_power_grid -net $power_net
check_power_grid -net $ground_net
save_stage 3_grid
