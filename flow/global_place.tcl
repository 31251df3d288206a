# First global placement

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
load_stage 3_grid

# Spread the cells once, without timing, to give the scan chains their order
global_placement -density $place_density
save_stage 4_global
