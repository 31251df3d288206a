# Spare cells

# Spare instances and their tie nets carry this prefix, and the group number follows it
set spare_prefix spare_

proc spare_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

# Kind of a spare cell: its master without the library prefix
proc spare_kind {inst} {
  return [string map {sg13g2_ {}} [[$inst getMaster] getName]]
}

proc spare_instances {} {
  global spare_prefix
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

proc spare_group_of {inst} {
  global spare_prefix
  if {![regexp "^${spare_prefix}g(\\d+)_" [$inst getName] -> group]} {
    error "spares: [$inst getName] carries no group number"
  }
  return [scan $group %d]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Channels: the space between two macros or blocks that face each other across less than the limit
proc spare_channels {limit_um} {
  set block [ord::get_db_block]
  set limit [expr {round($limit_um * [spare_dbu])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set channels {}
  foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      # b north of a, overlapping in x
      set x0 [expr {max($ax0, $bx0)}]
      set x1 [expr {min($ax1, $bx1)}]
      if {$x1 > $x0 && $by0 >= $ay1 && $by0 - $ay1 < $limit} {
        lappend channels [list $x0 $ay1 $x1 $by0]
      }
      # b east of a, overlapping in y
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      if {$y1 > $y0 && $bx0 >= $ax1 && $bx0 - $ax1 < $limit} {
        lappend channels [list $ax1 $y0 $bx0 $y1]
      }
      # b north-east or north-west of a, where two channels cross
      if {$by0 >= $ay1 && $by0 - $ay1 < $limit} {
        if {$bx0 >= $ax1 && $bx0 - $ax1 < $limit} {
          lappend channels [list $ax1 $ay1 $bx0 $by0]
        } elseif {$ax0 >= $bx1 && $ax0 - $bx1 < $limit} {
          lappend channels [list $bx1 $ay1 $ax0 $by0]
        }
      }
    }
  }
  return $channels
}

proc spare_overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      return 1
    }
  }
  return 0
}

# Areas where no spare may stand: macros and blocks with their halo, channels and placement blockages
proc spare_keepouts {halo_um channel_um} {
  set block [ord::get_db_block]
  set halo [expr {round($halo_um * [spare_dbu])}]
  set keepouts [spare_channels $channel_um]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $keepouts
}

# Position of a tile along the Hilbert curve that fills a square of size tiles, size a power of two
proc spare_hilbert {size x y} {
  set index 0
  for {set half [expr {$size / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
    set rx [expr {($x & $half) > 0}]
    set ry [expr {($y & $half) > 0}]
    incr index [expr {$half * $half * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Masters of one group, each as often as the plan gives, and the tie-low cells that its inputs need
proc spare_group_masters {} {
  global spare_group spare_tie_fanout
  set db [ord::get_db]
  set masters {}
  set inputs 0
  foreach {name count} $spare_group {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
    }
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  return [list $masters $ties $inputs]
}

# Place the spare groups over the standard-cell area in proportion to the placed logic
proc spare_insert {} {
  global spare_prefix spare_area_pct spare_tile spare_halo spare_channel spare_tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [spare_dbu]
  lassign [spare_group_masters] masters ties inputs
  set tielo [$db findMaster sg13g2_tielo]
  set group_area 0.0
  foreach master [concat $masters [lrepeat $ties $tielo]] {
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # Weigh tiles by the standard-cell area placed in them
  set core [$block getCoreArea]
  set tile [expr {round($spare_tile * $dbu)}]
  set columns [expr {[$core dx] / $tile}]
  set rows [expr {[$core dy] / $tile}]
  set weight [dict create]
  set logic_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set logic_area [expr {$logic_area + $area}]
    lassign [spare_centre $inst] x y
    set column [expr {($x - [$core xMin]) / $tile}]
    set row [expr {($y - [$core yMin]) / $tile}]
    set key "$column,$row"
    if {[dict exists $weight $key]} {
      set area [expr {$area + [dict get $weight $key]}]
    }
    dict set weight $key $area
  }
  set groups [expr {max(1, round($spare_area_pct / 100.0 * $logic_area / $group_area))}]
  puts [format "spares: %d groups of %d cells (%.1f um2 each) for %.0f um2 of logic, %d inputs on %d tie cells a group" \
    $groups [expr {[llength $masters] + $ties}] $group_area $logic_area $inputs $ties]

  # Order the eligible tiles along a Hilbert curve, so that neighbours in the order are neighbours on the
  # die in both directions, and take a tile at each equal step of the accumulated logic area
  set keepouts [spare_keepouts $spare_halo $spare_channel]
  set size 1
  while {$size < max($columns, $rows)} {
    set size [expr {$size * 2}]
  }
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr {[$core xMin] + $column * $tile}]
      set y0 [expr {[$core yMin] + $row * $tile}]
      set box [list $x0 $y0 [expr {$x0 + $tile}] [expr {$y0 + $tile}]]
      if {[spare_overlaps $box $keepouts]} continue
      if {![dict exists $weight "$column,$row"]} continue
      lappend order [list [spare_hilbert $size $column $row] [dict get $weight "$column,$row"] $x0 $y0]
    }
  }
  if {[llength $order] == 0} {
    error "spares: no tile is free of macros, channels and blockages"
  }
  set walk {}
  set total 0.0
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry - area x0 y0
    set total [expr {$total + $area}]
    lappend walk [list $total $x0 $y0]
  }
  set step [expr {$total / $groups}]
  set index 0
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set group 0} {$group < $groups} {incr group} {
    set target [expr {($group + 0.5) * $step}]
    while {[lindex $walk $index 0] < $target} {
      incr index
    }
    lassign [lindex $walk $index] - x0 y0
    set name [format "%sg%02d" $spare_prefix $group]

    # Tie-low cells first, then the group's cells in rows across the tile
    set x $x0
    set y $y0
    set placed {}
    set count [dict create]
    foreach master [concat [lrepeat $ties $tielo] $masters] {
      set kind [string map {sg13g2_ {}} [$master getName]]
      dict incr count $kind
      set inst [odb::dbInst_create $block $master "${name}_${kind}_[expr {[dict get $count $kind] - 1}]"]
      if {$x + [$master getWidth] > $x0 + $tile} {
        set x $x0
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [expr {[$master getWidth] + $site_width}]
      lappend placed $inst
    }

    # Tie every input low, at most spare_tie_fanout inputs to a tie cell
    set tie_nets {}
    for {set i 0} {$i < $ties} {incr i} {
      set net [odb::dbNet_create $block "${name}_tie_$i"]
      [[lindex $placed $i] findITerm L_LO] connect $net
      lappend tie_nets $net
    }
    set loads 0
    foreach inst [lrange $placed $ties end] {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        $iterm connect [lindex $tie_nets [expr {$loads / $spare_tie_fanout}]]
        incr loads
      }
    }
  }
  puts "spares: [llength [spare_instances]] cells placed"
}

# Fix the legalized spares in place and keep them and their tie nets out of repair
proc spare_fix {} {
  global spare_prefix
  set spares [spare_instances]
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }
  set_dont_touch [get_cells ${spare_prefix}*]
  set_dont_touch [get_nets ${spare_prefix}*]
  puts "spares: [llength $spares] cells fixed and kept out of repair"
}

# Role of a spare: tie (a tie cell that feeds spares only), free (inputs tied, outputs open), used (an output
# drives logic); anything else is a fault, returned as its text
proc spare_state {inst} {
  global spare_prefix
  set kind [spare_kind $inst]
  set driven 0
  set tied 1
  set fault ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set driven 1
      }
      continue
    }
    if {$net eq "NULL"} {
      return "input [$mterm getName] is open"
    }
    set source ""
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
        set source [[$other getInst] getMaster]
      }
    }
    if {$source eq "" || ![string match sg13g2_tie* [$source getName]]} {
      set tied 0
    }
  }
  if {[string match tie* $kind]} {
    # a tie cell of the plan feeds spare inputs or nothing
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm && ![string match ${spare_prefix}* [[$load getInst] getName]]} {
          return used
        }
      }
    }
    return tie
  }
  if {$driven} {
    return used
  }
  if {!$tied} {
    return "inputs are not all tied, but no output is used"
  }
  return free
}

# Free spares of one kind within reach of a point, nearest first: {distance_um inst}
proc spare_nearest {kind x y reach_um {taken {}}} {
  set dbu [spare_dbu]
  set found {}
  foreach inst [spare_instances] {
    if {[spare_kind $inst] ne $kind || [$inst getName] in $taken} continue
    if {[spare_state $inst] ne "free"} continue
    lassign [spare_centre $inst] sx sy
    set distance [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]
    if {$distance <= $reach_um} {
      lappend found [list $distance $inst]
    }
  }
  return [lsort -real -index 0 $found]
}
