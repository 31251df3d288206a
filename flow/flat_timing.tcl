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

# Read each level's parasitics, the partition's once for every copy
set copies [lsort [lmap cell [get_cells -filter "is_hierarchical == 1" u_part*] {get_full_name $cell}]]
if {[llength $copies] != 4} {
  error "flat: bf_top holds [llength $copies] partitions, not 4"
}
proc read_parasitics {copies} {
  read_spef $::env(TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(PART_SPEF)
  }
}
read_parasitics $copies
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Count the port budgets from the top's own registers, as the top's sign-off does. Flat, the constraints'
# mean clock arrival also takes in the partition registers, which lie later by the partition's own tree.
set moved {}
foreach clock [get_clocks *] {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[string match u_part* [get_full_name $cell]] || [string match RM_* [get_property $cell ref_name]]} continue
    lappend pins [list $pin [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]]
  }
  if {[llength $pins] == 0} continue
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 1}]] / [llength $pins]}]
  set nearest [lindex [lsort -real -index 1 [lmap entry $pins {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0 0]
  dict set moved [get_name $clock] [get_full_name $nearest]
  puts [format "flat: %s port budgets count from %s, the mean of %d top registers (%.3f ns)" \
    [get_name $clock] [get_full_name $nearest] [llength $pins] $mean]
}
set written $::env(FLAT_DIR)/flat_$corner.sdc
write_sdc $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
set channel [open $written w]
foreach line $lines {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] && [dict exists $moved $clock]
      && [regexp {\-reference_pin \[get_pins \{[^\}]+\}\]} $line old]} {
    set line [string map [list $old "-reference_pin \[get_pins {[dict get $moved $clock]}\]"] $line]
  }
  puts $channel $line
}
close $channel
link_design -hier bf_top
read_parasitics $copies
read_sdc $written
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
