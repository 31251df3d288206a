# SRAM read and input paths of a routed level, one corner a session

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
if {[llength $corners] != 1} {
  error "sram-paths: load exactly one corner, CORNERS gives '$corners'"
}
set corner [lindex $corners 0]
set ::clock_tree_built 1
load_stage $::env(STAGE)
read_spef $::env(BUILD_DIR)/$::env(STAGE).spef

# Find the SRAMs and their capture registers as the clock tree stage does
set srams [get_cells -filter "ref_name == [lindex $macro_masters 0]" -hierarchical *]
if {[llength $srams] != $sram_count} {
  error "sram-paths: [llength $srams] SRAMs found, $sram_count expected"
}
set capture_pins [get_pins $capture_clock_pins]
if {[llength $capture_pins] != $capture_count} {
  error "sram-paths: [llength $capture_pins] capture register clock pins found, $capture_count expected"
}
puts [format "sram-paths: %s at the %s corner, %d SRAMs of %s, each planned %.2f ns ahead of its capture registers" \
  $::env(LEVEL) $corner $sram_count [lindex $macro_masters 0] $sram_lead]

# Report the worst path of a group, and fail on a group without one
proc worst_path {label delay args} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    error "sram-paths: no $delay path $label"
  }
  puts [format "sram-paths: %-5s %-24s %7.3f ns  %s -> %s" $delay $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Clock arrival at each SRAM and at its capture registers
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
foreach sram $srams {
  set name [get_full_name $sram]
  set clock_pin [get_pins -of_objects $sram -filter "name == A_CLK"]
  set sram_arrival [get_property $clock_pin arrival_max_rise]
  set unit [string range $name 0 [expr {[string first .u_sram $name] - 1}]]
  set arrivals {}
  foreach pin $capture_pins {
    if {[string first $unit. [get_full_name $pin]] == 0} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "sram-paths: no capture registers found for $name"
  }
  puts [format "sram-paths: late clock %-36s SRAM %.3f ns, its %d capture registers %.3f ns on average, %.3f ns apart" \
    $name $sram_arrival [llength $arrivals] [mean $arrivals] [expr {[mean $arrivals] - $sram_arrival}]]
}

# Read data into the capture registers, then the capture registers' own loads
set read_pins [get_pins -of_objects $srams -filter "name =~ A_DOUT*"]
set capture_cells [get_cells -of_objects $capture_pins]
if {$corner eq "fast"} {
  set delays {min}
} else {
  set delays {max min}
}
foreach delay $delays {
  worst_path "read" $delay -through $read_pins
  worst_path "from capture registers" $delay -from $capture_cells

  # Inputs of the SRAMs, held to their setup and hold times
  foreach group {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN A_BIST_*} {
    set pins [get_pins -quiet -of_objects $srams -filter "name =~ $group"]
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -to $pins] 0]
    if {$path eq ""} {
      puts "sram-paths: $delay into $group: no timed path (tied or unused pins)"
      continue
    }
    worst_path "into $group" $delay -to $pins
  }
}
puts "sram-paths: done"
