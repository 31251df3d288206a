# SRAM clock taps

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
if {$tap_master eq "NULL"} {
  error "cts: no master $sram_tap_buffer for the SRAM taps"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return the nets from the trunk's tap down to a clock pin, each with the arrival at its driver. The trunk
# above the taps takes no SRAM.
proc tree_path {pin} {
  set path {}
  set net [get_nets -of_objects $pin]
  while {$net ne "" && [get_full_name $net] ni $::trunk_nets} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set path [linsert $path 0 [list [get_full_name $net] [get_property $driver arrival_max_rise]]]
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    set net [get_nets -of_objects $inputs]
  }
  return $path
}

# Place each SRAM's own buffer and hang the SRAM's clock pins on it
set srams [get_cells -filter "ref_name == [lindex $macro_masters 0]" -hierarchical *]
set taps {}
set index 0
foreach sram $srams {
  set name [get_full_name $sram]
  set unit [string range $name 0 [expr {[string first .u_sram $name] - 1}]]
  set arrivals {}
  foreach pin $capture_pins {
    if {[string first $unit. [get_full_name $pin]] == 0} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "cts: no capture registers found for $name"
  }
  set clock_pin [get_pins -of_objects $sram -filter "name == A_CLK"]
  set path [tree_path $clock_pin]
  set before [get_property $clock_pin arrival_max_rise]

  set sram_inst [$block findInst $name]
  set box [[$sram_inst findITerm A_CLK] getBBox]
  set buffer [odb::dbInst_create $block $tap_master clkbuf_sram_$index]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin_name {A_CLK A_BIST_CLK} {
    set iterm [$sram_inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $net
  }
  lappend taps [list $name $buffer $path]
  puts [format "cts: %s on the tree at %.3f ns, %d capture registers" $name $before [llength $arrivals]]
  incr index
}

# Return the mean clock arrival at the capture registers of an SRAM
proc capture_arrival {name} {
  global capture_pins
  set unit [string range $name 0 [expr {[string first .u_sram $name] - 1}]]
  set arrivals {}
  foreach pin $capture_pins {
    if {[string first $unit. [get_full_name $pin]] == 0} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [mean $arrivals]
}

# Feed an SRAM's buffer from the latest net of its path that clocks the SRAM at least sram_lead ahead
# of its capture registers, walking up from the leaf
proc feed_tap {tap} {
  global block sram_lead
  lassign $tap name buffer path
  set input [$buffer findITerm A]
  set clock_pin [get_pins $name/A_CLK]
  set target [expr {[capture_arrival $name] - $sram_lead}]
  set arrival ""
  for {set level [expr {max(0, [llength $path] - 2)}]} {$level >= 0} {incr level -1} {
    set net [$block findNet [lindex $path $level 0]]
    if {$net eq "NULL"} {
      continue
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival <= $target} {
      return [list [$net getName] [expr {[llength $path] - 1 - $level}] $arrival $target]
    }
  }
  error [format "cts: %s cannot be clocked at %.3f ns, the tap net %s gives %s ns" \
    $name $target [lindex $path 0 0] $arrival]
}

# Set every tap, then set each again, since a tap that moves loads the nets that the others hang from
foreach pass {1 2} {
  foreach tap $taps {
    lassign [feed_tap $tap] net_name levels arrival target
    puts [format "cts: pass %d, %s fed from %s, %d levels above its leaf, %.3f ns (target %.3f)" \
      $pass [lindex $tap 0] $net_name $levels $arrival $target]
  }
}

# Remove the tree buffers that the SRAMs left without a load
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [string match clkbuf_sram_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "cts: $removed tree buffers left without a load removed"

# Report where each SRAM ends against its capture registers
estimate_parasitics -placement
foreach tap $taps {
  set name [lindex $tap 0]
  set sram_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set capture [capture_arrival $name]
  puts [format "cts: %s clocked at %.3f ns, its capture registers at %.3f ns, %.3f ns apart" \
    $name $sram_arrival $capture [expr {$capture - $sram_arrival}]]
}
