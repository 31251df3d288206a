# Static IR drop of a routed level

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
read_db $::env(BUILD_DIR)/$::env(IR_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(IR_SPEF)

# Reset every layer to the kit's resistance from the technology LEF. The stage databases keep the timing
# set-up's per-micron wire values in their layers, which the grid solver reads as sheet resistance (Metal1
# ten times too high, the cuts ten times too low), so that set-up is not loaded here either.
set tech [ord::get_db_tech]
set layer NULL
set channel [open $platform/lef/sg13g2_tech.lef]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*END\s} $line]} {
    set layer NULL
  } elseif {$layer ne "NULL" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)} $line -> unit ohms]} {
    $layer setResistance $ohms
  }
}
close $channel
foreach name {Metal1 Via1 Metal5 TopVia1 TopMetal1} {
  lappend kit_ohms "$name [[$tech findLayer $name] getResistance]"
}
puts "ir: kit resistances [join $kit_ohms {, }] ohm"

set level $::env(LEVEL)
set scale $::env(IR_SCALE)
set out_dir $::env(IR_DIR)
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take each instance's power from the workload table, or else from the timer's default activity
set table $::env(IR_POWER_TABLE)
set power [dict create]
if {$table ne ""} {
  set source "workload activity ($table)"
  set channel [open $table]
  gets $channel header
  if {[lindex [split $header \t] 5] ne "total_w"} {
    error "ir: $table has no total_w column"
  }
  while {[gets $channel line] >= 0} {
    set row [split $line \t]
    dict set power [lindex $row 0] [lindex $row 5]
  }
  close $channel
} else {
  set source "default activity, an estimate"
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    dict set power $name [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  }
}
puts "ir: $level power from $source"

# Give each partition the power that its own analysis found
set block_power 0.0
if {[llength $block_masters] > 0} {
  set channel [open $::env(IR_BLOCK_RESULT)]
  set block_result [read $channel]
  close $channel
  set block_power [dict get $block_result power_w]
  puts "ir: each partition draws [format %.2f [expr {$block_power * 1e3}]] mW ($::env(IR_BLOCK_RESULT))"
}

# Set every instance to the scaled power
set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set master [[$inst getMaster] getName]
  if {$master in $block_masters} {
    set watts $block_power
  } elseif {[dict exists $power $plain]} {
    set watts [dict get $power $plain]
  } elseif {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  } else {
    if {$missing < 5} {
      puts "ir: no power for $name ($master)"
    }
    incr missing
    continue
  }
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
  set total [expr {$total + $watts}]
}
if {$missing > 0} {
  error "ir: $missing instances of $level have no power in $source"
}
puts "ir: $level and its partitions draw [format %.2f [expr {$total * 1e3}]] mW, analysed at $scale times that"

# Feed each net at its own supply pins on their highest layer, and find its lowest cell voltage
set supply $::env(IR_SUPPLY)
set result [dict create level $level power_w $total scale $scale source $source]
foreach net_name $::env(IR_NETS) {
  set pins {}
  set top_layer -1
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set number [[$box getTechLayer] getRoutingLevel]
      if {$number > $top_layer} {
        set top_layer $number
        set pins {}
      }
      if {$number == $top_layer} {
        lappend pins $box
      }
    }
  }
  if {[llength $pins] == 0} {
    error "ir: $net_name has no supply pins on $level"
  }
  set sources $out_dir/$level.$net_name.vsrc
  set channel [open $sources w]
  foreach box $pins {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $supply]
  }
  close $channel
  puts "ir: $net_name fed at [llength $pins] pins on [[[lindex $pins 0] getTechLayer] getName]"

  set_pdnsim_net_voltage -net $net_name -voltage $supply
  set voltages $out_dir/$level.$net_name.voltage.csv
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

  # Read the worst drop from the voltage of every cell pin
  set lowest $supply
  set worst ""
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    if {$volts < $lowest} {
      set lowest $volts
      set worst "$instance at $x, $y"
    }
  }
  close $channel
  set drop [expr {($supply - $lowest) * 1e3}]
  dict set result $net_name $drop
  puts "ir: $level $net_name worst drop [format %.2f $drop] mV at $scale times the power, at $worst"
}

# Write the figures for the summary
set channel [open $out_dir/$level.result w]
puts $channel $result
close $channel
puts "ir: $level figures written to $out_dir/$level.result"
