# Abstract of a routed level

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl

# Read the final layout: the ECO stage of the level, or the stage that FINAL_STAGE names
set final_stage 11_eco
if {[info exists ::env(FINAL_STAGE)] && $::env(FINAL_STAGE) ne ""} {
  set final_stage $::env(FINAL_STAGE)
}
read_db $::env(BUILD_DIR)/$final_stage.odb

# Write the abstract, with every layer in use blocked over the whole die
write_abstract_lef -bloat_occupied_layers $::env(BLOCK_VIEWS)/$::env(LEVEL).lef
puts "views: $::env(BLOCK_VIEWS)/$::env(LEVEL).lef written"
