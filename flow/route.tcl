# Detailed route stage

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
set ::clock_tree_built 1
load_stage 8_groute

# Fill the rows before routing with plain fill cells, because decap cells break rule M1.b
filler_placement $filler_masters
check_placement -verbose

# Route on the global routes' guides
set_routing_layers -signal $min_layer-$max_layer
detailed_route -output_drc $::env(BUILD_DIR)/9_route_drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
check_antennas

save_stage 9_route
