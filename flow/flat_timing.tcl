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

# FLAT_ADJUST_SHIFT (ns at the slow corner) moves the delay of the trunk's adjustment cell, which stands for
# a partition whose insertion delay is that much longer: the edges of the window that the trunk accepts are
# timed so. At another corner the shift is scaled by the partition's insertion delays in the two timing
# views of BLOCK_VIEWS, as a partition's tree scales.
proc view_insertion {corner} {
  set path $::env(BLOCK_VIEWS)/bf_part_$corner.lib
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first {timing_type : max_clock_tree_path;} $text]
  if {$start < 0 || ![regexp {cell_rise\([^)]*\)\s*\{\s*values\(\"([0-9.]+)} [string range $text $start end] -> delay]} {
    error "flat: $path gives no rising max_clock_tree_path"
  }
  return $delay
}
if {[info exists ::env(FLAT_ADJUST_SHIFT)] && $::env(FLAT_ADJUST_SHIFT) ne ""} {
  set shift $::env(FLAT_ADJUST_SHIFT)
  if {$corner ne "slow"} {
    set scale [expr {[view_insertion $corner] / [view_insertion slow]}]
    set shift [expr {$shift * $scale}]
    puts [format "flat: a shift of %+.3f ns at the slow corner is %+.3f ns at the %s corner" \
      $::env(FLAT_ADJUST_SHIFT) $shift $corner]
  }
  set adjust [get_cells -quiet trunk_adjust]
  if {$adjust eq ""} {
    error "flat: FLAT_ADJUST_SHIFT is set, but the top has no trunk_adjust cell"
  }
  set from [get_pins -of_objects $adjust -filter "direction == input"]
  set to [get_pins -of_objects $adjust -filter "direction == output"]
  set edge [get_timing_edges -from $from -to $to]
  foreach transition {rise fall} {
    set delay [get_property $edge delay_max_$transition]
    set new [expr {$delay + $shift}]
    if {$new <= 0} {
      error "flat: the adjustment cell's $transition delay $delay ns cannot be moved by $shift ns"
    }
    set_assigned_delay -cell -from $from -to $to -$transition $new
    puts [format "flat: trunk_adjust %s delay %.3f ns moved by %+.3f ns to %.3f ns" $transition $delay $shift $new]
  }
}

report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
# Paths across the partitions' edges, from or to a partition pin other than clk
set boundary [get_pins -of_objects [get_cells $copies] -filter "name != clk"]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "flat: no $check path across the partitions' edges"
  }
  set path [lindex $paths 0]
  puts [format "flat: %s boundary %s WNS %.3f ns, from %s to %s" $corner $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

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
