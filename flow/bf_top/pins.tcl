# Top pins

# Place a list of pins in a row, centred on a point of one edge
proc pin_row {names layer pitch edge centre} {
  global die_width die_height
  set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    set along [expr {round($first / 0.48) * 0.48}]
    if {$edge eq "north"} {
      place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_height - 0.5}]] -pin_size {0.2 1.0}
    } else {
      place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.5}] $along] -pin_size {1.0 0.2}
    }
    set first [expr {$first + $pitch}]
  }
}

proc port_names {pattern} {
  set names [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
  if {$names eq ""} {
    error "no port matches $pattern"
  }
  return $names
}

# Read the pins that the latest release added. They stand apart from their groups, so that every earlier
# pin keeps its place and the chip's connections to it stay valid.
set added {}
set list_file [open $added_pins_file]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend added $line
  }
}
close $list_file
foreach name $added {
  if {[get_ports -quiet $name] eq ""} {
    error "$added_pins_file lists $name, which the design does not have"
  }
}

# Split the sample bus over the three gaps of the upper macro row, with its clock and controls in the middle one
set data [port_names adc_data*]
set third [expr {[llength $data] / 3}]
set rows [list [lrange $data 0 [expr {$third - 1}]] \
  [concat [lrange $data $third [expr {2 * $third - 1}]] [port_names {adc_clk adc_rst_n adc_valid}]] \
  [lrange $data [expr {2 * $third}] end]]
set placed 0
for {set gap 0} {$gap < 3} {incr gap} {
  set west [expr {$macro_west + ($gap + 1) * $macro_width + $gap * $macro_gap}]
  set names [lindex $rows $gap]
  if {$gap == 1} {
    set controls [lrange $names end-2 end]
    set half [expr {($third) / 2}]
    set names [concat [lrange $names 0 [expr {$half - 1}]] $controls [lrange $names $half end-3]]
  }
  if {[llength $names] * $north_pitch > $macro_gap} {
    error "[llength $names] sample bus pins do not fit a gap of $macro_gap um"
  }
  pin_row $names $north_layer $north_pitch north [expr {$west + $macro_gap / 2.0}]
  incr placed [llength $names]
}

# Stack the east groups northwards from the strip above the partitions
set y $east_start
set stack {}
foreach {group patterns} $east_groups {
  set names {}
  set later {}
  foreach pattern $patterns {
    foreach name [port_names $pattern] {
      if {$name in $added} {
        lappend later $name
      } else {
        lappend names $name
      }
    }
  }
  set length [expr {([llength $names] - 1) * $east_pitch}]
  pin_row $names $east_layer $east_pitch east [expr {$y + $length / 2.0}]
  set y [expr {$y + $length + 8 * $east_pitch}]
  incr placed [llength $names]
  lappend stack [list $group $names $later]
}

# Height of a placed pin's centre, in um
proc pin_height {name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

# Put each group's added pins into the gap north of it, one pitch on from its last pin, and keep at least
# one free pitch below the next group.
foreach entry $stack next [lrange $stack 1 end] {
  lassign $entry group names later
  if {[llength $later] == 0} continue
  set last [tcl::mathfunc::max {*}[lmap name $names {pin_height $name}]]
  set limit [expr {$next eq {} ? $die_height : [tcl::mathfunc::min {*}[lmap name [lindex $next 1] {pin_height $name}]]}]
  set first [expr {$last + $east_pitch}]
  set length [expr {([llength $later] - 1) * $east_pitch}]
  if {$first + $length + $east_pitch > $limit} {
    error "the gap north of the $group pins, [format %.2f $last] to [format %.2f $limit] um, holds no [llength $later] added pins"
  }
  pin_row $later $east_layer $east_pitch east [expr {$first + $length / 2.0}]
  incr placed [llength $later]
  set heights [lmap name $later {format %.2f [pin_height $name]}]
  puts "pins: [join $later {, }] added north of the $group group at [join $heights {, }] um, below [format %.2f $limit] um"
}
if {$placed != [llength [get_ports *]]} {
  error "placed $placed pins, the design has [llength [get_ports *]]"
}
puts "placed $placed pins"
