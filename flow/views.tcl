# Partition views from the placed partition

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
load_stage 6_place

# Write the abstract and the slow-corner timing view
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(BLOCK_VIEWS)/$::env(LEVEL).lef
write_timing_model -library_name $::env(LEVEL)_slow_1p08V_125C $::env(BLOCK_VIEWS)/$::env(LEVEL)_slow_1p08V_125C.lib
puts "views of $::env(LEVEL) written to $::env(BLOCK_VIEWS)"
