# Delays of a routed level as SDF, one corner a session

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
if {[llength $corners] != 1} {
  error "sdf: load exactly one corner, CORNERS gives '$corners'"
}
set corner [lindex $corners 0]

# Time the final layout with its extracted parasitics
set ::clock_tree_built 1
read_db $::env(BUILD_DIR)/11_eco.odb
read_sdc $::env(SDC)
read_spef $::env(BUILD_DIR)/11_eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write every cell and wire delay of this corner
write_sdf -corner $corner -divider / -digits 4 $::env(SDF)
puts "sdf: $::env(SDF) written for $::env(LEVEL) at the [dict get $cell_corners $corner] corner"
