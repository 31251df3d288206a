# Technology, cells and macros

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C

# Read the abstracts
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
foreach master $block_masters {
  read_lef $::env(BLOCK_VIEWS)/$master.lef
}

# Read the slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
}
foreach master $block_masters {
  read_liberty $::env(BLOCK_VIEWS)/${master}_$corner.lib
}

# Keep these out of repair: clock gates are placed by synthesis, and the rest are probes and spare sizes.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Load a checkpoint
proc load_stage {name} {
  read_db $::env(BUILD_DIR)/$name.odb
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
}

# Save a checkpoint
proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  puts "stage $name written"
}
