# Detailed route stage

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
set ::clock_tree_built 1
load_stage 8_groute

# Fill the rows before routing with plain fill cells, because decap cells break rule M1.b
filler_placement $filler_masters
check_placement -verbose

# The clock trunk's wires, routed on the floorplan alone (flow/trunk_route.tcl). The router keeps sound
# wires, so the trunk keeps these routes where nothing else needs their room.
source flow/trunk.tcl
puts "route: [trunk_read_wires $::env(BUILD_DIR)/7_trunk.wires] trunk nets take their routes from the floorplan"

# Route on the global routes' guides, the clock trunk's nets first
set trunk_nets [trunk_net_names clk]
puts "route: the trunk's [llength $trunk_nets] nets first: $trunk_nets"
set_routing_layers -signal $min_layer-$max_layer
detailed_route -output_drc $::env(BUILD_DIR)/9_route_drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1 -first_nets $trunk_nets
check_antennas

save_stage 9_route
