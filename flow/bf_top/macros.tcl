# Top partitions and macros

# Find instances by master, in name order
set block [ord::get_db_block]
proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set partitions [instances_of $block_masters]
set macros [instances_of $macro_masters]
if {[llength $partitions] != 4 || [llength $macros] != 8} {
  error "bf_top expects four partitions and eight lane macros, found [llength $partitions] and [llength $macros]"
}

# Partitions u_part0 to u_part3 west to east along the south edge, 40 um apart
set row_width [expr {4 * $partition_width + 3 * $partition_channel}]
set x [expr {($die_width - $row_width) / 2.0}]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0
  set x [expr {$x + $partition_width + $partition_channel}]
}

# Lane macros in two rows of four in the north band. The upper row keeps its pins on the south edge (R0),
# the lower row is mirrored to face it (MX), so the band channel between them holds the lanes.
set upper_y [expr {$die_height - $north_margin - $macro_height}]
set lower_y [expr {$upper_y - $band_channel - $macro_height}]
set band_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend band_x [expr {$macro_west + $column * ($macro_width + $macro_gap)}]
}
foreach inst $macros slot {0 1 2 3 4 5 6 7} {
  set column [expr {$slot % 4}]
  set x [expr {round([lindex $band_x $column] * 200) / 200.0}]
  if {$slot < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep cells off the macros' outer edges
set dbu [$block getDbUnitsPerMicron]
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Drop the rows beside and between the partitions, where only the partitions' grid runs, and the short rows
# above the upper macro row
set north_edge [expr {round(($upper_y + $macro_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round(($partition_height + $macro_halo) * $dbu) || [$box yMin] >= $north_edge} {
    odb::dbRow_destroy $row
  }
}
