# Partition macros

# Find the slot macros by master, in slot order
set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend found [list [$inst getName] $inst]
  }
}
set macros {}
foreach entry [lsort -dictionary -index 0 $found] {
  lappend macros [lindex $entry 1]
}
if {[llength $macros] != 4} {
  error "bf_part expects four slot macros, found [llength $macros]"
}

# Two facing pairs along the south edge, pins towards a shared logic column between the macros of each pair.
# R90 turns the pin edge east and MXR90 west, both with bit 0 at the south end. The east pair mirrors the west one.
set column_width [expr {($die_width - 4 * $macro_width - $spine_gap) / 2.0}]
set pair_width [expr {2 * $macro_width + $column_width}]
set inner_x [expr {$macro_width + $column_width}]
set x_west [list 0.0 $inner_x [expr {$die_width - $inner_x - $macro_width}] [expr {$die_width - $macro_width}]]
set orients {R90 MXR90 R90 MXR90}
puts "logic column width [format %.2f $column_width] um"

foreach inst $macros x $x_west orient $orients {
  set x [expr {round($x * 200) / 200.0}]
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orient
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Drop the rows on the south and north edges. Their rails would lie half outside the die, and the vias from
# them to the TopMetal1 straps 0.63 um outside it, where the top's own metal runs.
set die_top [[$block getDieArea] yMax]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_top} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "$dropped row segments dropped along the south and north edges"

# Keep cells out of the spine between the two pairs and off the macros' north ends
set dbu [$block getDbUnitsPerMicron]
set spine_x0 [expr {round(($pair_width - $macro_halo) * $dbu)}]
set spine_x1 [expr {round(($pair_width + $spine_gap + $macro_halo) * $dbu)}]
odb::dbBlockage_create $block $spine_x0 0 $spine_x1 [expr {round(($macro_height + $north_halo) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($north_halo * $dbu)}]
}
