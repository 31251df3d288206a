# Top grid

# Connect cells and lane macros to VDD, the partitions to VDD_SA, and all to VSS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $part_net -inst_pattern {u_part.*} -pin_pattern {^VDD_SA$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS!?$} -ground
global_connect
# Lay the VDD_SA and VSS bus along the south edge first, joined to the partitions' TopMetal1 pins. It needs
# VDD_SA as the domain's own power, because straps of a secondary supply are not drawn.
set_voltage_domain -name CORE -power $part_net -ground $ground_net
define_pdn_grid -name bus -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid bus -layer TopMetal2 -width $bus_width -spacing $bus_gap -offset $bus_offset \
  -pitch $die_height -number_of_straps 1 -extend_to_boundary
define_pdn_grid -macro -name partitions -cells $block_masters -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins
pdngen -reset

# Rails and the TopMetal1 and TopMetal2 mesh of the top's own logic. The TopMetal1 pitch is a thirteenth of
# the partition pitch, so that one VSS strap runs down each channel and meets the south bus.
proc on_grid {value} {
  return [expr {round($value * 200) / 200.0}]
}
set partition_pitch [expr {$partition_width + $partition_channel}]
set top1_pitch [on_grid [expr {$partition_pitch / 13.0}]]
set top1_spacing [on_grid [expr {$top1_pitch / 2.0 - $top1_width}]]
set row_x [expr {($die_width - 4 * $partition_width - 3 * $partition_channel) / 2.0}]
set channel_centre [expr {$row_x + $partition_width + $partition_channel / 2.0}]
set vss_offset [expr {$top1_width + $top1_spacing + $top1_width / 2.0}]
set top1_offset [on_grid [expr {fmod($channel_centre - $vss_offset, $top1_pitch)}]]
set top2_offset [expr {$partition_height + $macro_halo}]

set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -spacing $top1_spacing \
  -offset $top1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lane macros: Metal5 straps across their upright Metal4 stripes, reached from the TopMetal1 straps
define_pdn_grid -macro -name lanes -cells $macro_masters -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid lanes -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$metal5_pitch / 2.0}]
add_pdn_connect -grid lanes -layers {Metal4 Metal5}
add_pdn_connect -grid lanes -layers {Metal5 TopMetal1}
pdngen -dont_add_pins
pdngen -reset

# Join the channel VSS straps to the bus, so that VSS is one net in metal
set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $part_net
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

# Put the supply taps on the outermost TopMetal2 straps: VDD and VSS at the north edge, VDD_SA and VSS at the south
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc strap_boxes {net_name want} {
  set boxes {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box getDX] < [$box getDY]} continue
      lappend boxes [list [$box yMin] $box]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  return [lindex [expr {$want eq "north" ? [lindex $boxes end] : [lindex $boxes 0]}] 1]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
set tap_half [expr {round($tap_length * $dbu / 2.0)}]
foreach {net_name kind edge count} [list $power_net POWER north $power_taps $ground_net GROUND north $ground_taps \
    $part_net POWER south $power_taps $ground_net GROUND south $ground_taps] {
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create [$block findNet $net_name] $net_name]
  }
  $port setSigType $kind
  $port setIoType INOUT
  set strap [strap_boxes $net_name $edge]
  for {set k 0} {$k < $count} {incr k} {
    set centre [expr {round($die_width * $dbu * ($k + 0.5) / $count)}]
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$strap getTechLayer] [expr {$centre - $tap_half}] [$strap yMin] \
      [expr {$centre + $tap_half}] [$strap yMax]
    $pin setPlacementStatus FIRM
  }
  puts "grid: $count $net_name taps on the $edge edge"
}
check_power_grid -net $part_net
# Keep signal wires on TopMetal2 clear of the wide supply straps. The kit's rule TM2.bR asks 5 um beside a
# line wider than 5 um over a parallel run of more than 50 um; the detailed router judged each of its own
# segments alone and left long runs of joined segments 3 um from an 8 um strap. A blockage band of
# wide_keepout along each side of every such strap holds signal wires at that band plus the layer's
# 2 um spacing. Bands are made once: a database that has them already gets none.
set wide_keepout_layer TopMetal2
set wide_keepout_width 5.0
set wide_keepout 3.0
proc wide_strap_keepouts {layer_name min_width band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    return 0
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
      return -1
    }
  }
  set min_dbu [expr {round($min_width * $dbu)}]
  set band_dbu [expr {round($band * $dbu)}]
  set made 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {[$box getDX] >= [$box getDY]} {
          if {[$box getDY] < $min_dbu} continue
          odb::dbObstruction_create $block $layer $x0 [expr {$y0 - $band_dbu}] $x1 $y0
          odb::dbObstruction_create $block $layer $x0 $y1 $x1 [expr {$y1 + $band_dbu}]
        } else {
          if {[$box getDX] < $min_dbu} continue
          odb::dbObstruction_create $block $layer [expr {$x0 - $band_dbu}] $y0 $x0 $y1
          odb::dbObstruction_create $block $layer $x1 $y0 [expr {$x1 + $band_dbu}] $y1
        }
        incr made 2
      }
    }
  }
  return $made
}
set made [wide_strap_keepouts $wide_keepout_layer $wide_keepout_width $wide_keepout]
if {$made > 0} {
  puts "grid: $made keep-out bands of $wide_keepout um on $wide_keepout_layer beside straps of $wide_keepout_width um and wider"
} elseif {$made < 0} {
  puts "grid: keep-out bands on $wide_keepout_layer already present"
}
