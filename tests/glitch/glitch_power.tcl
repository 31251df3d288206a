# Power of a routed level under the activity of the glitch runs

source flow/$::env(LEVEL)/settings.tcl

# Read the abstracts and the slow corner's Liberty, as the layout flow does
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach master $block_masters {
  read_lef $::env(BLOCK_VIEWS)/$master.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
foreach master $block_masters {
  read_liberty $::env(BLOCK_VIEWS)/${master}_slow.lib
}

# Load the final layout and its extracted parasitics
read_def $::env(BUILD_DIR)/final.def
read_spef $::env(BUILD_DIR)/11_eco.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Port drive and load of the constraints, without their clocks, so that every clock net takes the run's toggles
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Index the nets and ports by their plain names
set nets [dict create]
foreach net [get_nets *] {
  dict set nets [string map {\\ {}} [get_full_name $net]] $net
}
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [string map {\\ {}} [get_full_name $port]] $port
}
puts "glitch-power: $::env(LEVEL), [dict size $nets] nets and [dict size $ports] ports"

# Connected signal pins of the leaf cells
set leaf_pins {}
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    lappend leaf_pins $pin
  }
}

# Whether a pin lies on a net that a memory or partition output drives, directly or through buffers
proc from_macro {pin} {
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match RM_IHPSG13_* $cell] || $cell in $::block_masters} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $cell]} {
      return 0
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  return 0
}

foreach {label activity table} $::env(GLITCH_RUNS) {
  set file [open $activity]
  lassign [gets $file] word length cycles
  if {$word ne "window" || $cycles <= 0} {
    error "glitch-power: $activity has no window line"
  }

  # Give every pin of a net the toggles of the net, per second as the timer counts them
  set given 0
  set unknown {}
  set seconds [expr {$length * 1e-12}]
  while {[gets $file line] >= 0} {
    lassign $line name toggles duty
    set density [expr {$toggles / $seconds}]
    if {[dict exists $ports $name]} {
      set port [dict get $ports $name]
      if {[get_property $port direction] eq "input"} {
        sta::set_power_input_port_activity $port $density $duty
      }
    }
    if {![dict exists $nets $name]} {
      if {![dict exists $ports $name]} {
        lappend unknown $name
      }
      continue
    }
    foreach pin [get_pins -quiet -of_objects [dict get $nets $name]] {
      sta::set_power_pin_activity $pin $density $duty
      incr given
    }
  }
  close $file
  if {[llength $unknown]} {
    error "glitch-power: $activity names [llength $unknown] nets that the layout lacks, such as [lrange $unknown 0 4]"
  }

  # Write the power of every instance, in the columns of sign-off's instance table that the IR drop reads
  set out [open $table w]
  puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set total 0.0
  foreach inst [sta::network_leaf_instances] {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      $internal $switching $leakage [expr {$internal + $switching + $leakage}]] \t]
    set total [expr {$total + $internal + $switching + $leakage}]
  }
  close $out

  # Every connected pin must have carried the run's activity, which the timer settles while it sums power.
  # The memory and partition views make their outputs clocked, so the timer takes the activity of those
  # nets and of the buffers after them from the clock, whatever the run gave. Those pins are counted apart.
  set left 0
  set read_data 0
  foreach pin $leaf_pins {
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      if {[from_macro $pin]} {
        incr read_data
        continue
      }
      incr left
      if {$left <= 5} {
        puts "glitch-power: $label: no activity on [get_full_name $pin] ([get_property $pin activity])"
      }
    }
  }
  if {$left} {
    error "glitch-power: $label: $left of [llength $leaf_pins] pins have no activity from the run"
  }

  puts [format "glitch-power: %s %s, %d of %d pins given activity, %d after memory or partition outputs timed from the clock, %.3f mW with any partition as a box" \
    $::env(LEVEL) $label $given [llength $leaf_pins] $read_data [expr {$total * 1e3}]]
}
puts "glitch-power: done"
