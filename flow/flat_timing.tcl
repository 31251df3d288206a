# Flat timing across the hierarchy

set corner $::env(CORNER)
set ::env(CORNERS) $corner
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_masters {}
source flow/libs.tcl

# Link the top netlist with the partition netlist in place of its timing view
puts "flat: linking $::env(TOP_NETLIST) and $::env(PART_NETLIST) at the $corner corner"
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier bf_top

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Read each level's parasitics, the partition's once for every copy
read_spef $::env(TOP_SPEF)
set copies [lsort [lmap cell [get_cells -filter "is_hierarchical == 1" u_part*] {get_full_name $cell}]]
if {[llength $copies] != 4} {
  error "flat: bf_top holds [llength $copies] partitions, not 4"
}
foreach copy $copies {
  read_spef -path $copy $::env(PART_SPEF)
}
report_parasitic_annotation

report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "flat: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns]

if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat: FAIL at the $corner corner"
  exit 1
}
puts "flat: PASS at the $corner corner"
