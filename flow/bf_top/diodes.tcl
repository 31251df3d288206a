# Partition edge diodes

# The partition abstract carries no antenna areas, so the router cannot see the gates inside it, nor the
# charge that top wires bring to the top gates behind a partition output. Put a diode on every net that
# crosses a partition edge: beside the partition pin for an input, and beside each top gate for an output.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set reach [expr {round(2.0 * $dbu)}]
set diodes {}

# Add a diode on a net, placed at a point, kept by repair
proc add_diode {net x y} {
  global block diode_master diodes
  set name "edge_diode_[llength $diodes]"
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
  lappend diodes $diode
}

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $block_masters} {
    lappend partitions $inst
  }
}

set input_count 0
set gate_count 0
foreach partition $partitions {
  set box [$partition getBBox]
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

    # Place an input's diode just outside the partition edge nearest to its pin
    if {[$pin isInputSignal]} {
      set at [$pin getBBox]
      set x [expr {([$at xMin] + [$at xMax]) / 2}]
      set y [expr {([$at yMin] + [$at yMax]) / 2}]
      set gaps [list [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
        [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east]
      switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
        north {set y [expr {[$box yMax] + $reach}]}
        south {set y [expr {[$box yMin] - $reach - [$diode_master getHeight]}]}
        east {set x [expr {[$box xMax] + $reach}]}
        west {set x [expr {[$box xMin] - $reach - [$diode_master getWidth]}]}
      }
      add_diode $net $x $y
      incr input_count
      continue
    }

    # Place an output's diodes beside each top gate that it drives
    if {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set gate [$load getInst]
        if {[[$gate getMaster] getType] ne "CORE"} continue
        lassign [$gate getLocation] x y
        add_diode $net $x $y
        incr gate_count
      }
    }
  }
}
puts "diodes: $input_count at partition inputs, $gate_count at gates driven by partitions"

# Connect their supplies and legalize them beside their places
global_connect
detailed_placement
check_placement -verbose
