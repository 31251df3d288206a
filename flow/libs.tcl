# Technology, cells and macros

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the platform's abstracts, which sign-off reads too. The kit's own technology LEF names its top via
# rules differently (viaTop1Array), and a layout written with it cannot be read against the platform's.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach master $block_masters {
  read_lef $::env(BLOCK_VIEWS)/$master.lef
}

# Load the corners of this session, slow and fast unless CORNERS names others
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach master $macro_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
  }
  foreach master $block_masters {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/${master}_$corner.lib
  }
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
