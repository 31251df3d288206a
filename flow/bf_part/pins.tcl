# Partition pins

# Collect each group's ports in bit order
set block [ord::get_db_block]
set groups {}
set total 0
foreach {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
    if {$matched eq ""} {
      error "pin group $group: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  dict set groups $group $names
  incr total [llength $names]
}
if {$total != [llength [get_ports *]]} {
  error "pin groups hold $total ports, the design has [llength [get_ports *]]"
}

# Lay the groups along the north edge west to east, with the clock group centred.
set gap [expr {8 * $pin_pitch}]
set before 0
set groups_before 0
foreach {group patterns} $pin_groups {
  if {$group eq "clock"} break
  incr before [llength [dict get $groups $group]]
  incr groups_before
}
set group_count [llength [dict keys $groups]]
set x [expr {$die_width / 2.0 - $before * $pin_pitch - $groups_before * $gap}]
if {$x < $pin_pitch} {
  error "north edge too short for [llength [get_ports *]] pins at $pin_pitch um"
}
foreach {group patterns} $pin_groups {
  foreach name [dict get $groups $group] {
    set x_track [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x_track [expr {$die_height - 0.5}]] -pin_size {0.2 1.0}
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x + $gap}]
}
set x_end [expr {$x - $gap}]
if {$x_end > $die_width - $pin_pitch} {
  error "pins run past the north-east corner to $x_end um"
}
puts "placed $total pins in $group_count groups on the north edge"
