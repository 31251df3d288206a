# Clock trunk: fixed buffers from the clock port down to the regional taps
#
# Each level's flow/LEVEL/trunk.tcl defines trunk_plan, which returns the trunk from the floorplan alone:
#   nodes    {name master x y parent ?anchor?}, parent "port" for the root; x and y in microns, the cell's
#            centre, or its left edge and middle for the anchor "left"
#   taps     {name box}, the nodes whose output nets feed the region box {x0 y0 x1 y1} below them
#   pins     {instance pin parent}, block clock pins that hang on a trunk node's net without a tree
# The builder then makes the tree below each tap, and nothing above. No place of the trunk depends on
# where the placer put a register, so a new placement below the taps leaves the trunk as it is.

set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]

# Return the row that spans x and lies nearest to y
proc trunk_row_at {x y} {
  global trunk_block
  set best ""
  set best_distance ""
  foreach row [$trunk_block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "trunk: no row spans x = [expr {$x / double($::trunk_dbu)}]"
  }
  return $best
}

# Return 1 if the box {x0 y0 x1 y1} overlaps a fixed instance, a macro or a placement blockage
proc trunk_blocked {x0 y0 x1 y1} {
  global trunk_block
  foreach inst [$trunk_block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  foreach blockage [$trunk_block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# Place an instance on the row and site nearest to its centre (x, y), or with its left edge at x for the
# anchor "left", moving along the row, and then to the rows above and below, to the first place clear of
# fixed cells, and lock it there
proc trunk_place {inst x y {anchor centre}} {
  global trunk_block trunk_dbu
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set cx [expr {round($x * $trunk_dbu)}]
  set cy [expr {round($y * $trunk_dbu)}]
  foreach dy {0 1 -1 2 -2 3 -3} {
    set row [trunk_row_at $cx $cy]
    set box [$row getBBox]
    set row_y [expr {[$box yMin] + $dy * $height}]
    set row [trunk_row_at $cx [expr {$row_y + $height / 2}]]
    set box [$row getBBox]
    if {[$box yMin] != $row_y} {
      continue
    }
    set site [[$row getSite] getWidth]
    set left_edge [expr {$anchor eq "left" ? $cx : $cx - $width / 2}]
    set x0 [expr {[$box xMin] + round(double($left_edge - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$x0 + $sign * $step * $site}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
          continue
        }
        if {![trunk_blocked $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left $row_y
          $inst setPlacementStatus LOCKED
          return
        }
      }
    }
  }
  error "trunk: no free site near ([format %.1f $x], [format %.1f $y]) for [$inst getName]"
}

# Output and input terminals of a buffer or delay cell
proc trunk_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "trunk: [$inst getName] has no output"
}
proc trunk_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "trunk: [$inst getName] has no input"
}

# Build the trunk of the clock whose port is root_port, hang every sink of the port's net on the tap
# whose region holds it, and return the list of tap nets
proc trunk_build {root_port plan} {
  global trunk_block trunk_dbu
  set db [ord::get_db]
  set port [$trunk_block findBTerm $root_port]
  if {$port eq "NULL"} {
    error "trunk: no port $root_port"
  }
  set root_net [$port getNet]
  set sinks [$root_net getITerms]

  # Cells and nets of the trunk, parents first
  set made {}
  set nets {}
  foreach node [dict get $plan nodes] {
    lassign $node name master_name x y parent anchor
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "trunk: no master $master_name for $name"
    }
    set inst [odb::dbInst_create $trunk_block $master $name]
    trunk_place $inst $x $y [expr {$anchor eq "" ? "centre" : $anchor}]
    set net [odb::dbNet_create $trunk_block ${name}_net]
    $net setSigType CLOCK
    [trunk_output $inst] connect $net
    if {$parent eq "port"} {
      [trunk_input $inst] connect $root_net
    } else {
      [trunk_input $inst] connect [dict get $nets $parent]
    }
    dict set made $name $inst
    dict set nets $name $net
  }

  # Block clock pins on their trunk nets
  set pinned {}
  foreach entry [dict get $plan pins] {
    lassign $entry inst_name pin_name parent
    set iterm [[$trunk_block findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect [dict get $nets $parent]
    lappend pinned [$iterm getName]
  }

  # Every other sink to the tap of its region; a sink that no region holds is an error
  set taps [dict get $plan taps]
  set counts {}
  foreach iterm $sinks {
    if {[$iterm getName] in $pinned || ![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $trunk_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $trunk_dbu}]
    set found ""
    foreach {tap region} $taps {
      lassign $region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set found $tap
        break
      }
    }
    if {$found eq ""} {
      error "trunk: [$iterm getName] at ([format %.1f $x], [format %.1f $y]) lies in no tap's region"
    }
    $iterm disconnect
    $iterm connect [dict get $nets $found]
    dict incr counts $found
  }

  # Report the trunk
  set tap_nets {}
  foreach node [dict get $plan nodes] {
    set name [lindex $node 0]
    set inst [dict get $made $name]
    set location [$inst getLocation]
    set load [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    puts [format "trunk: %-16s %-22s at (%8.2f, %8.2f) from %-14s %4d sinks" $name [[$inst getMaster] getName] \
      [expr {[lindex $location 0] / double($trunk_dbu)}] [expr {[lindex $location 1] / double($trunk_dbu)}] \
      [lindex $node 4] $load]
  }
  foreach {tap region} $taps {
    lappend tap_nets [[dict get $nets $tap] getName]
  }
  return [list $tap_nets [dict values $made] [dict values $nets] $root_net]
}

# Register clock pins below a tap net, through the tree's buffers and the clock gates, by the database
proc trunk_registers_below {net_name} {
  global trunk_block
  set pins {}
  set nets [list [$trunk_block findNet $net_name]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && [$master isSequential] && [$iterm getSigType] eq "CLOCK" \
        && [$inst findITerm GCLK] eq "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      if {[$master getType] ne "CORE"} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $pins
}

# Mean late arrival at a list of clock pins
proc trunk_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Load pins of the net that a tap's output drives, for insert_buffer, which leaves the kept tap as it is
proc trunk_loads {driver} {
  set pins {}
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Even out the regions below the taps. The builder balances each tap's tree, but not one tap against
# another, because the trunk above is kept. Each tap whose registers are clocked earlier on average than
# those of the latest tap gets delay cells between it and its tree, chosen from trunk_pad_cells (cell and
# its delay at the slow corner, longest first) and ended by a buffer that drives the tree. A tap with no
# register below it (only SRAM clock pins) is left alone.
proc trunk_balance_taps {tap_nets} {
  global trunk_block trunk_dbu trunk_pad_cells trunk_pad_driver trunk_pad_least
  estimate_parasitics -placement
  set means {}
  set regs {}
  foreach net $tap_nets {
    set pins [trunk_registers_below $net]
    dict set regs $net $pins
    set mean [trunk_mean_arrival $pins]
    if {$mean ne ""} {
      dict set means $net $mean
    }
    puts [format "trunk: %-20s %5d registers, mean arrival %s ns" $net [llength $pins] \
      [expr {$mean eq "" ? "-" : [format %.3f $mean]}]]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set index 0
  dict for {net mean} $means {
    set need [expr {$target - $mean}]
    if {$need < $trunk_pad_least} {
      continue
    }
    set driver [lindex [lmap iterm [[$trunk_block findNet $net] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0]
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $trunk_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $trunk_dbu}]
    # The driver first, right after the tap, then the delay cells ahead of it
    insert_buffer -load_pins [trunk_loads $driver] -buffer_cell $trunk_pad_driver -location [list $x $y] \
      -buffer_name trunk_pad_${index} -net_name trunk_pad_${index}_net]
    set chain [list $trunk_pad_driver]
    set left [expr {$need - [dict get $trunk_pad_cells $trunk_pad_driver]}]
    set step 0
    foreach {cell delay} $trunk_pad_cells {
      while {$left >= $delay * 0.75 && $cell ne $trunk_pad_driver} {
        insert_buffer -load_pins [trunk_loads $driver] -buffer_cell $cell -location [list $x $y] \
          -buffer_name trunk_pad_${index}_$step -net_name trunk_pad_${index}_${step}_net
        lappend chain $cell
        set left [expr {$left - $delay}]
        incr step
      }
    }
    puts [format "trunk: %-20s %.3f ns early, padded with %s" $net $need $chain]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {net pins} $regs {
    set mean [trunk_mean_arrival $pins]
    puts [format "trunk: %-20s after padding, mean arrival %s ns" $net [expr {$mean eq "" ? "-" : [format %.3f $mean]}]]
  }
}

# Names of the trunk's nets in a saved stage, by structure: from the clock port's net through every trunk
# cell that is not a regional tap or a padding cell
proc trunk_net_names {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "trunk: no net on the port $port_name"
  }
  set names {}
  set nets [list [$port getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend names [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![$iterm isInputSignal] || ![string match trunk_* $name] || [string match trunk_tap_* $name]
          || [string match trunk_pad_* $name]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $names
}

# Write the wires of the named nets as a Tcl list of wire-encoder steps, one net a line
proc trunk_write_wires {names path} {
  set block [ord::get_db_block]
  set channel [open $path w]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "trunk: the trunk net $name has no wire"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      switch -- $op \
        $odb::dbWireDecoder_PATH {
          lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } $odb::dbWireDecoder_JUNCTION {
          lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        } $odb::dbWireDecoder_SHORT {
          lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        } $odb::dbWireDecoder_RULE {
          set rule [$decoder getRule]
          lappend steps [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
        } $odb::dbWireDecoder_POINT {
          lappend steps [list point {*}[$decoder getPoint]]
        } $odb::dbWireDecoder_POINT_EXT {
          lappend steps [list point_ext {*}[$decoder getPoint_ext]]
        } $odb::dbWireDecoder_TECH_VIA {
          lappend steps [list tech_via [[$decoder getTechVia] getName]]
        } $odb::dbWireDecoder_VIA {
          lappend steps [list via [[$decoder getVia] getName]]
        } $odb::dbWireDecoder_RECT {
          lappend steps [list rect {*}[$decoder getRect]]
        } $odb::dbWireDecoder_ITERM {
          set iterm [$decoder getITerm]
          lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        } $odb::dbWireDecoder_BTERM {
          lappend steps [list bterm [[$decoder getBTerm] getName]]
        } default {
          error "trunk: wire step $op of $name cannot be written"
        }
    }
    puts $channel [list $name $steps]
  }
  close $channel
}

# Give the named nets the wires that trunk_write_wires wrote, in place of any they have
proc trunk_read_wires {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $path]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trunk: $path names the net $name, which the design lacks"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set pending {}
    foreach step [concat $steps [list {end}]] {
      set kind [lindex $step 0]
      # A path starts once its rule, if any, is known
      if {$pending ne "" && $kind ne "rule"} {
        trunk_start_path $encoder $pending ""
        set pending {}
      }
      switch -- $kind {
        path - junction - short {
          set pending $step
        }
        rule {
          lassign $step - ndr_name layer_name
          set ndr [$block findNonDefaultRule $ndr_name]
          if {$ndr eq "NULL"} {
            error "trunk: no rule $ndr_name in the design"
          }
          trunk_start_path $encoder $pending [$ndr getLayerRule [$tech findLayer $layer_name]]
          set pending {}
        }
        point {
          $encoder addPoint [lindex $step 1] [lindex $step 2]
        }
        point_ext {
          $encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3]
        }
        tech_via {
          $encoder addTechVia [$tech findVia [lindex $step 1]]
        }
        via {
          $encoder addVia [$block findVia [lindex $step 1]]
        }
        rect {
          $encoder addRect {*}[lrange $step 1 4]
        }
        iterm {
          $encoder addITerm [[$block findInst [lindex $step 1]] findITerm [lindex $step 2]]
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $step 1]]
        }
        end {
        }
        default {
          error "trunk: step $kind of $name cannot be read"
        }
      }
    }
    $encoder end
    incr count
  }
  close $channel
  return $count
}

proc trunk_start_path {encoder step rule} {
  set tech [[ord::get_db] getTech]
  switch -- [lindex $step 0] {
    path {
      set arguments [list [$tech findLayer [lindex $step 1]] [lindex $step 2]]
      set command newPath
    }
    junction {
      set arguments [list [lindex $step 1] [$tech findLayer [lindex $step 2]] [lindex $step 3]]
      set command newPathJunction
    }
    short {
      set arguments [list [lindex $step 1] [$tech findLayer [lindex $step 2]] [lindex $step 3]]
      set command newPathShort
    }
  }
  if {$rule ne ""} {
    lappend arguments $rule
  }
  $encoder $command {*}$arguments
}
