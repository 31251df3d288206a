# Abstract of a routed level

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
read_db $::env(BUILD_DIR)/11_eco.odb

# Write the abstract, with every layer in use blocked over the whole die
write_abstract_lef -bloat_occupied_layers $::env(BLOCK_VIEWS)/$::env(LEVEL).lef
puts "views: $::env(BLOCK_VIEWS)/$::env(LEVEL).lef written"
