# Constraints of a routed level, one mode a session

source flow/$::env(LEVEL)/settings.tcl
set ::env(CORNERS) slow
source flow/libs.tcl
set mode $::env(MODE)

# Read the mode's constraints on the final layout
puts "handoff: constraints of $::env(LEVEL) in $mode mode"
set ::clock_tree_built 1

# Read the final layout: the ECO stage of the level, or the stage that FINAL_STAGE names
set final_stage 11_eco
if {[info exists ::env(FINAL_STAGE)] && $::env(FINAL_STAGE) ne ""} {
  set final_stage $::env(FINAL_STAGE)
}
read_db $::env(BUILD_DIR)/$final_stage.odb
read_sdc $::env(SDC)
read_spef $::env(BUILD_DIR)/$final_stage.spef

# Write them as plain SDC. The port delays come out against the reference pin that the mean clock arrival
# chose in this layout, so the file no longer needs the sign-off helper that computed it.
write_sdc $::env(HANDOFF_DIR)/$::env(LEVEL)_$mode.sdc
puts "handoff: $::env(HANDOFF_DIR)/$::env(LEVEL)_$mode.sdc written"
