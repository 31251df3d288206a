# IR drop summary

lassign $argv top_file part_file limit_mv
proc read_result {path} {
  set channel [open $path]
  set result [read $channel]
  close $channel
  return $result
}
set top [read_result $top_file]
set part [read_result $part_file]

# Add the partition's own VDD_SA drop to the top's drop up to the partition pins
set rails [list \
  VDD [dict get $top VDD] 0.0 \
  VDD_SA [dict get $top VDD_SA] [dict get $part VDD_SA]]

puts [format "%-8s %10s %10s %10s %10s" rail top_mV part_mV total_mV limit_mV]
set failed 0
foreach {rail top_drop part_drop} $rails {
  set total [expr {$top_drop + $part_drop}]
  set verdict ok
  if {$total > $limit_mv} {
    set verdict FAIL
    incr failed
  }
  puts [format "%-8s %10.2f %10.2f %10.2f %10.2f  %s" $rail $top_drop $part_drop $total $limit_mv $verdict]
}
puts "ir-drop: top and partitions [format %.1f [expr {[dict get $top power_w] * 1e3}]] mW from [dict get $top source]"
puts "ir-drop: partition power [format %.1f [expr {[dict get $part power_w] * 1e3}]] mW each from [dict get $part source]"
puts "ir-drop: drops at [dict get $top scale] times that power"

if {$failed > 0} {
  puts "ir-drop: FAIL, $failed rails over $limit_mv mV"
  exit 1
}
if {[string match *estimate* "[dict get $top source] [dict get $part source]"]} {
  puts "ir-drop: PASS, on estimated power"
} else {
  puts "ir-drop: PASS"
}
