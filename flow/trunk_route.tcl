# Clock trunk routing, on the floorplan alone
#
# The trunk's routes must not follow the placement around them, so they are routed here with nothing else
# in the design: every cell but the trunk's own, the macros and the partitions is taken out, and every net
# but the trunk's and the supplies. What is left comes from the floorplan, so the routes repeat for any
# placement below the taps. The trunk's wires are written step by step, and the route stage gives them to
# the full design before it routes the rest.

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
load_stage 7_cts
source flow/trunk.tcl

set block [ord::get_db_block]
set keep_nets [trunk_net_names clk]
set keep_cells {}
foreach name $keep_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend keep_cells [[$iterm getInst] getName]
  }
}
set keep_cells [lsort -unique $keep_cells]

# Take out every other net and every other standard cell, spares and kept cells too, in this session only
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set removed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $keep_nets} {
    continue
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  incr removed_nets
}
set removed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getName] in $keep_cells} {
    continue
  }
  odb::dbInst_destroy $inst
  incr removed_cells
}
puts "trunk-route: [llength $keep_nets] trunk nets and [llength $keep_cells] of their cells kept,\
  $removed_nets nets and $removed_cells cells taken out"

# Route the trunk
source flow/route_layers.tcl
global_route -verbose
set_routing_layers -signal $min_layer-$max_layer
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1 -no_timing \
  -output_drc $::env(BUILD_DIR)/7_trunk_drc.rpt
save_stage 7_trunk

# Write the trunk's wires as steps of the wire encoder, which the route stage replays
trunk_write_wires $keep_nets $::env(BUILD_DIR)/7_trunk.wires
puts "trunk-route: $::env(BUILD_DIR)/7_trunk.wires written"
