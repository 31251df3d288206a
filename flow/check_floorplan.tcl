# Floorplan and scan check

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
source flow/scan_trace.tcl
# Hold the routed layout to the targets, since scan, the tree and repair add area after placement
load_stage $::env(CHECK_STAGE)

set level $::env(LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures level
  puts "FAIL $level: $message"
  incr failures
}

proc pass {message} {
  global level
  puts "ok   $level: $message"
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Check the outline
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
if {abs($width - $die_width) > 0.01 || abs($height - $die_height) > 0.01} {
  fail "outline [format %.2f $width] x [format %.2f $height] um, the settings give $die_width x $die_height"
} else {
  pass "outline [format %.2f $width] x [format %.2f $height] um"
}

# Check utilization: cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used [expr {$used + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
set without_spares [expr {100.0 * ($used - $spare_area) / $core_area}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  fail "utilization [format %.1f $utilization]% is outside $low to $high%"
} else {
  pass "utilization [format %.2f $utilization]%, [format %.2f $without_spares]% without the spares"
}

# Check macro and block orientation
set before $failures
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set allowed {}
  if {$name in $macro_masters} {
    set allowed $macro_orients
  } elseif {$name in $block_masters} {
    set allowed $block_orients
  } else {
    continue
  }
  if {[$inst getOrient] ni $allowed} {
    fail "[$inst getName] stands [$inst getOrient], allowed are $allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

# Check that every lane or slot macro faces its logic: pins towards the logic column or the band channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set box [$inst getBBox]
  set pin [[$inst findITerm {A_DOUT[0]}] getBBox]
  if {$level eq "bf_part"} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_east [expr {[$pin xMin] > $centre}]
    set die_centre [expr {[$die xMax] / 2}]
    set inner_pair [expr {abs($centre - $die_centre) < ([$die xMax] / 4)}]
    set west_half [expr {$centre < $die_centre}]
    set want_east [expr {$west_half != $inner_pair}]
    if {$pin_east != $want_east} {
      fail "[$inst getName] turns its pins away from its logic column"
    }
  } else {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin_north [expr {[$pin yMin] > $centre}]
    set lower_row [expr {$centre < ([$die yMax] + round($partition_height * $dbu)) / 2}]
    if {$pin_north != $lower_row} {
      fail "[$inst getName] turns its pins away from the band channel"
    }
  }
}
if {$failures == $before} {
  pass "macros fixed, turned and facing their logic"
}

# Check keep-outs: no standard cell on a placement blockage or a macro
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend keepouts [$inst getBBox]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] &&
        [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      if {$intruders < 5} {
        fail "[$inst getName] lies in a keep-out at ([um [$keepout xMin]], [um [$keepout yMin]])"
      }
      incr intruders
      break
    }
  }
}
if {$intruders == 0} {
  pass "[llength $keepouts] keep-outs are free of cells"
} elseif {$intruders > 5} {
  fail "$intruders cells lie in keep-outs in all"
}

# Check pin sides
proc pin_edge {port} {
  global die
  set edges {}
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] == [$die yMax]} {
      lappend edges north
    } elseif {[$box yMin] == [$die yMin]} {
      lappend edges south
    } elseif {[$box xMax] == [$die xMax]} {
      lappend edges east
    } elseif {[$box xMin] == [$die xMin]} {
      lappend edges west
    } else {
      lappend edges inside
    }
  }
  return [lsort -unique $edges]
}
set misplaced 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  if {$level eq "bf_part" || [string match adc_* $name]} {
    set want north
  } else {
    set want east
  }
  set edge [pin_edge $port]
  if {$edge ne $want} {
    fail "pin $name is on the [join $edge /] edge, not the $want edge"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "every signal pin on its edge"
}

# Check supply pins: their layer and edge, and the tap counts at the top
set before $failures
proc supply_pins {net_name} {
  set port [[ord::get_db_block] findBTerm $net_name]
  if {$port eq "NULL"} {
    return {}
  }
  set pins {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend pins [list [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $pins
}
if {$level eq "bf_part"} {
  foreach net_name [list $power_net $ground_net] {
    set pins [supply_pins $net_name]
    if {[llength $pins] == 0} {
      fail "$net_name has no pins"
    }
    foreach pin $pins {
      lassign $pin layer y
      if {$layer ne "TopMetal1" || $y > round($supply_pin_length * $dbu)} {
        fail "$net_name has a pin on $layer at y [um $y], not a TopMetal1 strap end on the south edge"
        break
      }
    }
  }
} else {
  set half [expr {[$die yMax] / 2}]
  foreach {net_name edge count} [list $power_net north $power_taps $ground_net north $ground_taps \
      $part_net south $power_taps $ground_net south $ground_taps] {
    set found 0
    foreach pin [supply_pins $net_name] {
      lassign $pin layer y
      if {$layer ne "TopMetal2"} {
        fail "$net_name has a pin on $layer, taps must be on TopMetal2"
      }
      if {($edge eq "north") == ($y > $half)} {
        incr found
      }
    }
    if {$found != $count} {
      fail "$net_name has $found taps on the $edge edge, not $count"
    }
  }
}
if {$failures == $before} {
  pass "supply pins on their layer and edge"
}

# Check routing layers against the limits, and that nothing is drawn above the top layer
set before $failures
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer = "([A-Za-z0-9]+)"} $text -> top_layer
if {$max_layer ne $top_layer} {
  fail "the flow routes up to $max_layer, the limits allow $top_layer"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "[$net getName] has a wire on [[$box getTechLayer] getName], above $top_layer"
        break
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$port getName] is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
if {$failures == $before} {
  pass "routing layers up to $top_layer"
}

# Check the scan chains: walk each from its scan_in port through SCD and Q to a scan_out port
set domain_of {}
set flops {}
# Spare flops belong to no chain, so the walk below must not find them
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  lappend flops $inst
  dict set domain_of [$inst getName] [clock_port [$inst findITerm CLK]]
}
# Repair may put buffers, hold delay cells or inverter pairs between a Q and the next SCD: look through them, counting inversions.
proc loads_through_buffers {net {inversions 0}} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm X] getNet] $inversions]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    } else {
      lappend loads [list $pin $inversions]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend loads [list $port $inversions]
    }
  }
  return $loads
}
set chain_count [package_value $chain_parameter]
set chains 0
set chained {}
foreach port [$block getBTerms] {
  if {![string match {scan_in\[*} [$port getName]] || [$port getNet] eq "NULL"} continue
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {$end eq ""} {
    set next ""
    foreach entry [loads_through_buffers $net] {
      lassign $entry load inversions
      if {[string match *dbBTerm* $load]} {
        if {![string match {scan_out\[*} [$load getName]]} continue
        set end [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      } else {
        continue
      }
      if {$inversions % 2} {
        fail "the chain from [$port getName] inverts before [expr {$end ne {} ? $end : [$next getName]}]"
      }
    }
    if {$end ne "" || $next eq ""} break
    if {[dict exists $chained [$next getName]]} {
      fail "[$next getName] sits on two chains"
      break
    }
    dict set chained [$next getName] 1
    lappend clocks [dict get $domain_of [$next getName]]
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0} continue
  incr chains
  set clocks [lsort -unique $clocks]
  if {![string match {scan_out\[*} $end]} {
    fail "the chain from [$port getName] ends at [$last getName], not at a scan_out port"
  } elseif {[llength $clocks] != 1} {
    fail "the chain from [$port getName] mixes the clocks $clocks"
  } elseif {[first_stage $last]} {
    fail "the chain from [$port getName] ends on a synchronizer's first stage, [$last getName]"
  } elseif {$length > $chain_limit} {
    fail "the chain from [$port getName] holds $length flops, more than $chain_limit"
  } elseif {[info exists chain_ports] &&
      [regexp {\[(\d+)\]} [$port getName] -> index] && $index ni [dict get $chain_ports $clocks]} {
    fail "the $clocks chain from [$port getName] is not on one of the ports that the settings give $clocks"
  } else {
    pass "chain [$port getName] to $end: $length flops on $clocks"
  }
}
if {$chains != $chain_count} {
  fail "$chains chains, $chain_parameter is $chain_count"
}
if {[dict size $chained] != [llength $flops]} {
  fail "[expr {[llength $flops] - [dict size $chained]}] scan flops are on no chain"
}

if {$failures > 0} {
  puts "$level floorplan check: $failures failures"
  exit 1
}
puts "$level floorplan check passed"
