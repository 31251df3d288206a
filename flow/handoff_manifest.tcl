# Hand-off manifest

set folder [lindex $argv 0]
set names [lrange $argv 1 end]
set manifest $folder/manifest.tsv
file delete $manifest

set corners {
  slow "slow corner (1.08 V, 125 C)"
  typ "typical corner (1.2 V, 25 C)"
  fast "fast corner (1.32 V, -40 C, SRAMs at -55 C)"
}
set modes {
  func "func mode (both rails on)"
  sa_off "sa_off mode (VDD_SA off, partitions clamped)"
  shift "shift mode (scan shift at 25 MHz)"
}

# Describe a file by its name
proc describe {name} {
  global corners modes
  if {[regexp {^bf_top_(\w+)_(slow|typ|fast)\.lib$} $name -> mode corner]} {
    return "timing model of bf_top, [dict get $modes $mode], [dict get $corners $corner]"
  }
  if {[regexp {^bf_part_(slow|typ|fast)\.lib$} $name -> corner]} {
    return "timing model of bf_part, func mode, [dict get $corners $corner]"
  }
  if {[regexp {^(bf_top|bf_part)_(\w+)\.sdc$} $name -> level mode]} {
    return "constraints of $level, [dict get $modes $mode]"
  }
  switch -- $name {
    bf_top.gds {return "layout of bf_top with the four bf_part layouts merged"}
    bf_top.lef {return "abstract of bf_top: outline, signal and supply pins, obstructions up to TopMetal2"}
    bf_top.v {return "routed netlist of bf_top, with bf_part as a block"}
    bf_top.spef {return "parasitics of the routed bf_top, from the flow's extraction"}
    bf_part.gds {return "layout of bf_part"}
    bf_part.lef {return "abstract of bf_part: outline, pins, supply pins, obstructions up to TopMetal1"}
    bf_part.v {return "routed netlist of bf_part"}
    bf_part.spef {return "parasitics of the routed bf_part, from the flow's extraction"}
    bf.upf {return "power intent for the RTL: supplies VDD, VDD_SA and VSS, the VDD_SA domain and its isolation"}
    bf_top.upf {return "power intent for the routed netlist bf_top.v, with the clamp enable named as in the netlist"}
    integration.rst {return "integration notes: supplies, clocks, port timing, resets, power sequence, scan"}
  }
  return ""
}

# Check and describe every file
set rows {}
set faults 0
foreach name $names {
  set path $folder/$name
  set content [describe $name]
  if {![file isfile $path]} {
    puts "handoff: FAIL, $name is missing"
    incr faults
    continue
  }
  set size [file size $path]
  if {$size == 0} {
    puts "handoff: FAIL, $name is empty"
    incr faults
    continue
  }
  if {$content eq ""} {
    puts "handoff: FAIL, $name has no description"
    incr faults
    continue
  }
  set sum [lindex [exec sha256sum $path] 0]
  lappend rows [join [list $name $size $sum $content] \t]
  puts [format "handoff: %-24s %12d bytes" $name $size]
}

# Flag files that the set does not name, which a copy of the folder would carry along
foreach path [lsort [glob -nocomplain -type f $folder/*]] {
  set name [file tail $path]
  if {$name ni $names && $path ne $manifest} {
    puts "handoff: FAIL, $name is not part of the set; remove it"
    incr faults
  }
}

if {$faults > 0} {
  puts "handoff: FAIL, $faults problems, no manifest written"
  exit 1
}

# Write the manifest
set channel [open $manifest w]
puts $channel [join {file bytes sha256 content} \t]
puts $channel [join $rows \n]
close $channel
puts "handoff: PASS, [llength $rows] files listed in $manifest"
