# Synthesis of one level

lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set part_lib [expr {[info exists ::env(PART_LIB)] ? $::env(PART_LIB) : ""}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
puts "synth: $top from [llength $rtl_files] files, $threads threads"
set_thread_count $threads

# Read the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$top eq "bf_top" && $part_lib ne ""} {
  puts "synth: partition timing from $part_lib"
  read_liberty $part_lib
}
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers for wire estimates
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that only the layout places
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}

# Keep every register under its own name and polarity, so that the
# equivalence and RTL checks pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_slang -top $top {*}$rtl_files
if {$top eq "bf_top"} {
  read_rtl -blackbox bf_part
}
link_design $top

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates and clamps
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *.u_cell]
set clamps [get_cells -quiet -filter "ref_name == sg13g2_and2_1" *.u_and]
puts "synth: keeping [llength $gates] clock gates and [llength $clamps] clamp gates"
if {[llength $gates] + [llength $clamps]} {
  set_dont_touch [concat $gates $clamps]
}

# Build
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# Report and write
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
