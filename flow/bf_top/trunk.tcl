# Clock trunk of the top, from the floorplan
#
# The clk port is on the east edge. A root buffer beside it drives two branches:
#   partitions: the adjustment cell and a driver at the middle of the four partition clk pins, just above
#     the partitions' north edges, and a buffer midway between each pair of pins, which drives the pair.
#     The partition pins get no tree; each pin sees the same three buffers and lengths of wire.
#   top logic: a chain of delay cells and a centre buffer in the strip, at the middle gap of the lower
#     SRAM row, and a buffer at each of the two other gaps. Each of these drives four regional taps: two in
#     the strip (sequencer, register file, ring, output FIFO, the partial sums and bus copies over the
#     partitions) and two in the central channel of the SRAM band (ADC capture, lanes, stage-one sum), which
#     its wire reaches through the gap between the lower SRAMs.
# The regions are the strip and the band, each cut into four columns at the gaps of the SRAM rows.
#
# The adjustment cell is the one point that follows the partition: it is picked from trunk_adjust_cells by
# the partition's insertion delay in its slow timing view (trunk_insertion_delay), so that the partition's
# registers are clocked about when the top's are. Nothing else of the trunk depends on the partition.

# Insertion delay of the partition in its slow timing view: the rising max_clock_tree_path of the clk pin
# at the view's smallest input slew
proc trunk_insertion_delay {} {
  set path $::env(BLOCK_VIEWS)/bf_part_slow.lib
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first {timing_type : max_clock_tree_path;} $text]
  if {$start < 0} {
    error "trunk: $path has no max_clock_tree_path"
  }
  if {![regexp {cell_rise\([^)]*\)\s*\{\s*values\(\"([0-9.]+)} [string range $text $start end] -> delay]} {
    error "trunk: the max_clock_tree_path of $path has no rising values"
  }
  return $delay
}

# Pick the adjustment cell whose delay comes nearest to what the partition's insertion delay leaves
proc trunk_adjust_cell {insertion} {
  global trunk_adjust_target trunk_adjust_cells
  set need [expr {$trunk_adjust_target - $insertion}]
  set best ""
  foreach {cell delay} $trunk_adjust_cells {
    if {$best eq "" || abs($delay - $need) < abs($best_delay - $need)} {
      set best $cell
      set best_delay $delay
    }
  }
  puts [format "trunk: partition insertion delay %.3f ns leaves %.3f ns to the adjustment point: %s (%.2f ns)" \
    $insertion $need $best $best_delay]
  return $best
}

proc trunk_plan {} {
  global macro_masters block_masters trunk_block trunk_dbu trunk_cells trunk_top_delay
  set dbu $trunk_dbu
  set die [$trunk_block getDieArea]
  set top [expr {[$die yMax] / double($dbu)}]
  set right [expr {[$die xMax] / double($dbu)}]

  set port [[$trunk_block findBTerm clk] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$port yMin] + [$port yMax]) / 2.0 / $dbu}]

  # The partitions and their clk pins, west to east
  set partitions {}
  foreach inst [$trunk_block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
      set box [[$inst findITerm clk] getBBox]
      lappend partitions [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[[$inst getBBox] yMax] / double($dbu)}]]
    }
  }
  if {[llength $partitions] != 4} {
    error "trunk: [llength $partitions] partitions found, 4 expected"
  }
  set partitions [lsort -real -index 1 $partitions]
  set part_top [tcl::mathfunc::max {*}[lmap part $partitions {lindex $part 2}]]

  # The SRAM rows: the lower row's gaps and edges, and the central channel
  set lower {}
  set lower_all {}
  set upper_low $top
  set lower_top 0.0
  set lower_low $top
  foreach inst [$trunk_block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    lappend lower_all [list [expr {[$box xMin] / double($dbu)}] $y0 [expr {[$box xMax] / double($dbu)}] $y1]
  }
  set low_y [tcl::mathfunc::min {*}[lmap box $lower_all {lindex $box 1}]]
  foreach box $lower_all {
    if {[lindex $box 1] == $low_y} {
      lappend lower $box
      set lower_top [expr {max($lower_top, [lindex $box 3])}]
    } else {
      set upper_low [expr {min($upper_low, [lindex $box 1])}]
    }
  }
  if {[llength $lower] != 4} {
    error "trunk: [llength $lower] SRAMs in the lower row, 4 expected"
  }
  set lower [lsort -real -index 0 $lower]
  set gaps {}
  foreach west [lrange $lower 0 2] east [lrange $lower 1 3] {
    lappend gaps [expr {([lindex $west 2] + [lindex $east 0]) / 2.0}]
  }
  set bounds [list 0.0 {*}$gaps $right]
  set strip_y [expr {($part_top + $low_y) / 2.0}]
  set channel_y [expr {($lower_top + $upper_low) / 2.0}]
  set spine_y [expr {$low_y - 60.0}]

  # Partition branch
  set pins_x [expr {([lindex $partitions 0 1] + [lindex $partitions 1 1] + [lindex $partitions 2 1] \
    + [lindex $partitions 3 1]) / 4.0}]
  set west_x [expr {([lindex $partitions 0 1] + [lindex $partitions 1 1]) / 2.0}]
  set east_x [expr {([lindex $partitions 2 1] + [lindex $partitions 3 1]) / 2.0}]
  set branch_y [expr {$part_top + 20.0}]
  set adjust [trunk_adjust_cell [trunk_insertion_delay]]
  set nodes [list \
    [list trunk_root [dict get $trunk_cells root] [expr {$port_x - 20.0}] $port_y port] \
    [list trunk_adjust $adjust [expr {$pins_x + 10.0}] $branch_y trunk_root left] \
    [list trunk_part [dict get $trunk_cells spine] $pins_x $branch_y trunk_adjust] \
    [list trunk_part_w [dict get $trunk_cells node] $west_x $branch_y trunk_part] \
    [list trunk_part_e [dict get $trunk_cells node] $east_x $branch_y trunk_part]]
  set pins {}
  foreach part $partitions index {0 1 2 3} {
    lappend pins [list [lindex $part 0] clk [expr {$index < 2 ? "trunk_part_w" : "trunk_part_e"}]]
  }

  # Top logic branch
  set parent trunk_root
  set index 0
  foreach cell $trunk_top_delay {
    lappend nodes [list trunk_delay_$index $cell [expr {[lindex $gaps 1] + 20.0 + 12.0 * $index}] $spine_y $parent]
    set parent trunk_delay_$index
    incr index
  }
  lappend nodes \
    [list trunk_centre [dict get $trunk_cells spine] [lindex $gaps 1] $spine_y $parent] \
    [list trunk_west [dict get $trunk_cells node] [lindex $gaps 0] $spine_y trunk_centre] \
    [list trunk_east [dict get $trunk_cells node] [lindex $gaps 2] $spine_y trunk_centre]
  set taps {}
  foreach column {0 1 2 3} {
    set x0 [lindex $bounds $column]
    set x1 [lindex $bounds [expr {$column + 1}]]
    set x [expr {($x0 + $x1) / 2.0}]
    set feed [expr {$column < 2 ? "trunk_west" : "trunk_east"}]
    lappend nodes [list trunk_tap_s$column [dict get $trunk_cells tap] $x $strip_y $feed] \
      [list trunk_tap_b$column [dict get $trunk_cells tap] $x $channel_y $feed]
    lappend taps trunk_tap_s$column [list $x0 0.0 $x1 $low_y] trunk_tap_b$column [list $x0 $low_y $x1 $top]
  }
  dict set plan nodes $nodes
  dict set plan taps $taps
  dict set plan pins $pins
  return $plan
}
