# Clock trunk of the partition, from the floorplan
#
# The clk pin is in the middle of the north edge. The trunk runs straight down from it: a root buffer at
# the pin drives a north node in the middle of the north logic region and a south node just above the SRAM
# strips. Each node feeds two regional taps, west and east of the pin's line:
#   north region: the slots' logic, the slot sum and the pin registers, a tap at the centre of each half
#   south region: the logic columns between each facing pair of SRAMs, a tap at the column's centre
# Every region hangs three buffers below the pin, so each sink of the builder's trees sees the same stages.

proc trunk_plan {} {
  global macro_masters trunk_block trunk_dbu trunk_cells
  set dbu $trunk_dbu
  set die [$trunk_block getDieArea]
  set top [expr {[$die yMax] / double($dbu)}]
  set right [expr {[$die xMax] / double($dbu)}]

  set pin [[$trunk_block findBTerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]

  # The SRAM strips, west to east, and the logic column between each facing pair
  set boxes {}
  foreach inst [$trunk_block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $boxes] != 4} {
    error "trunk: [llength $boxes] SRAM strips found, 4 expected"
  }
  set boxes [lsort -real -index 0 $boxes]
  set west_x [expr {([lindex $boxes 0 2] + [lindex $boxes 1 0]) / 2.0}]
  set east_x [expr {([lindex $boxes 2 2] + [lindex $boxes 3 0]) / 2.0}]
  set strip_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set strip_top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set south_y [expr {($strip_low + $strip_top) / 2.0}]
  set north_y [expr {($strip_top + $top) / 2.0}]
  set split_y [expr {$strip_top + 10.0}]

  dict set plan nodes [list \
    [list trunk_root  [dict get $trunk_cells root]  $pin_x [expr {$top - 12.0}] port] \
    [list trunk_north [dict get $trunk_cells node]  $pin_x $north_y trunk_root] \
    [list trunk_south [dict get $trunk_cells node]  $pin_x [expr {$strip_top + 12.0}] trunk_root] \
    [list trunk_tap_nw [dict get $trunk_cells tap] $west_x $north_y trunk_north] \
    [list trunk_tap_ne [dict get $trunk_cells tap] $east_x $north_y trunk_north] \
    [list trunk_tap_sw [dict get $trunk_cells tap] $west_x $south_y trunk_south] \
    [list trunk_tap_se [dict get $trunk_cells tap] $east_x $south_y trunk_south]]
  dict set plan taps [list \
    trunk_tap_nw [list 0 $split_y $pin_x $top] \
    trunk_tap_ne [list $pin_x $split_y $right $top] \
    trunk_tap_sw [list 0 0 $pin_x $split_y] \
    trunk_tap_se [list $pin_x 0 $right $split_y]]
  dict set plan pins {}
  return $plan
}
