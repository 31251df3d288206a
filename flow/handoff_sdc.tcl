# Constraints of a routed level, one mode a session

source flow/$::env(LEVEL)/settings.tcl
set ::env(CORNERS) slow
source flow/libs.tcl
set mode $::env(MODE)

# Read the mode's constraints on the final layout
puts "handoff: constraints of $::env(LEVEL) in $mode mode"
set ::clock_tree_built 1
read_db $::env(BUILD_DIR)/11_eco.odb
read_sdc $::env(SDC)
read_spef $::env(BUILD_DIR)/11_eco.spef

# Write them as plain SDC. The port delays come out against the reference pin that the mean clock arrival
# chose in this layout, so the file no longer needs the sign-off helper that computed it.
write_sdc $::env(HANDOFF_DIR)/$::env(LEVEL)_$mode.sdc
puts "handoff: $::env(HANDOFF_DIR)/$::env(LEVEL)_$mode.sdc written"
