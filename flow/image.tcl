# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$master.lef
}
if {$::env(LEVEL) eq "bf_top"} {
  read_lef $::env(BLOCK_VIEWS)/bf_part.lef
}
read_def $::env(IMAGE_DEF)

# Leave the supply wires out of the picture, so that the cells show
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Draw the placed level
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
puts "image $::env(IMAGE_PNG) written"
