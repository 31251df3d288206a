# Placement stage

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
load_stage 5_stitch

# Place again for timing, from the scan-ordered places
global_placement -timing_driven -incremental -density $place_density

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_place
write_def $::env(BUILD_DIR)/6_place.def
