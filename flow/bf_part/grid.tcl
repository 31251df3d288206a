# Partition grid

# Connect cells and macros to VDD_SA and VSS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails, Metal5 straps and full-height TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Centre each Metal5 strap between two rails. A strap laid over a rail of its own net takes the place of that
# rail's stacks to the TopMetal1 straps, and the narrow via below it then feeds the whole rail from one point.
set row_height 3.78
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {1.5 * $row_height}] -spacing [expr {$row_height - $metal5_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset \
  -spacing [expr {$top1_pitch / 2.0 - $top1_width}] -extend_to_boundary
# Keep every stack from the rails narrow. Under a TopMetal1 strap, a stack as wide as the strap blocks half
# the vertical tracks of Metal2 to Metal4.
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# Reach the turned macros' Metal4 stripes from the TopMetal1 straps by stacked vias.
define_pdn_grid -macro -name sram -cells $macro_masters -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

# Keep supply pins only on the south ends of the TopMetal1 straps, where the top's bus lands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach {net_name kind} [list $power_net POWER $ground_net GROUND] {
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  $port setSigType $kind
  $port setIoType INOUT
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set count 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box yMin] > 0} continue
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] 0 [$box xMax] $pin_length
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  puts "grid: $count $net_name pins on the south edge"
}
