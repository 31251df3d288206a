# Clock arrival at every register, SRAM and partition clock pin of a routed level, one corner a session

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
if {[llength $corners] != 1} {
  error "clock-arrivals: load exactly one corner, CORNERS gives '$corners'"
}
set ::clock_tree_built 1
load_stage $::env(STAGE)
read_spef $::env(BUILD_DIR)/$::env(STAGE).spef

# Write one line a clock pin of the core clock: kind, pin and late rising arrival
set output [open $::env(ARRIVALS) w]
set counts [dict create register 0 sram 0 partition 0]
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_clock]} {
    continue
  }
  set clock_names {}
  foreach clock [get_property $pin clocks] {
    lappend clock_names [get_name $clock]
  }
  if {[lsearch -exact $clock_names clk] < 0} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[lsearch -exact $macro_masters $master] >= 0} {
    set kind sram
  } elseif {[lsearch -exact $block_masters $master] >= 0} {
    set kind partition
  } elseif {[string match sg13g2_*df* $master]} {
    set kind register
  } else {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "-INF" || $arrival eq "INF"} {
    continue
  }
  puts $output [format "%s %s %.4f" $kind [get_full_name $pin] $arrival]
  dict incr counts $kind
}
close $output
if {[dict get $counts register] == 0} {
  error "clock-arrivals: no register clock pin with an arrival"
}
puts "clock-arrivals: $::env(ARRIVALS): [dict get $counts register] registers, [dict get $counts sram] SRAM pins,\
  [dict get $counts partition] partition pins"
