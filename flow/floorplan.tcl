# Floorplan stage

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl

# Read the netlist
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Make the outline and rows
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# Put Metal1 to Metal5 tracks on the cells' own grid to ease pin access.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place macros and pins, and cut the rows around the macros
source flow/$::env(LEVEL)/pins.tcl
source flow/$::env(LEVEL)/macros.tcl
set_routing_layers -signal $min_layer-$max_layer

report_design_area
save_stage 1_floorplan
