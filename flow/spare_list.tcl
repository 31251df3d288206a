# Spare listing

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
source flow/spares.tcl
read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {message} {
  global faults
  puts "FAIL spares: $message"
  incr faults
}

# Sort the spares by group and state
set spares [spare_instances]
if {[llength $spares] == 0} {
  fault "no cell named ${spare_prefix}* in $::env(SPARE_DB)"
}
set kinds {}
foreach {name count} $spare_group {
  lappend kinds [string map {sg13g2_ {}} $name]
}
set keepouts [spare_keepouts 0.0 $spare_channel]
set groups [dict create]
set used {}
foreach inst $spares {
  set kind [spare_kind $inst]
  set group [spare_group_of $inst]
  set state [spare_state $inst]
  if {$state ni {free used tie}} {
    fault "[$inst getName]: $state"
    continue
  }
  if {$kind ni $kinds && $kind ne "tielo"} {
    fault "[$inst getName] is a $kind, which the plan does not hold"
  }
  if {$state ne "used" && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {$state ne "used" && ![$inst isDoNotTouch]} {
    fault "[$inst getName] is open to repair"
  }
  set box [$inst getBBox]
  if {[spare_overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} {
    fault "[$inst getName] stands in a channel or on a macro"
  }
  if {$state eq "used"} {
    lappend used "[$inst getName] ($kind)"
  }
  lassign [spare_centre $inst] x y
  dict lappend groups $group [list $kind $state $x $y]
}

# One row a group: its centre and the free cells of each kind
set header [format "%-6s %8s %8s" group x_um y_um]
foreach kind $kinds {
  append header [format " %9s" $kind]
}
append header [format " %5s" used]
puts $header
set totals [dict create]
foreach group [lsort -integer [dict keys $groups]] {
  set sx 0.0
  set sy 0.0
  set cells [dict get $groups $group]
  set free [dict create]
  set taken 0
  foreach cell $cells {
    lassign $cell kind state x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    if {$state eq "free" || ($state eq "tie" && $kind in $kinds)} {
      dict incr free $kind
      dict incr totals $kind
    } elseif {$state eq "used"} {
      incr taken
      dict incr totals used
    }
  }
  set line [format "g%02d    %8.1f %8.1f" $group [expr {$sx / [llength $cells] / $dbu}] [expr {$sy / [llength $cells] / $dbu}]]
  foreach kind $kinds {
    append line [format " %9d" [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]]
  }
  append line [format " %5d" $taken]
  puts $line
}
set line [format "%-24s" "all [dict size $groups] groups"]
foreach kind $kinds {
  append line [format " %9d" [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]]
}
append line [format " %5d" [expr {[dict exists $totals used] ? [dict get $totals used] : 0}]]
puts $line
foreach name $used {
  puts "used: $name"
}

if {$faults > 0} {
  puts "spares: $faults faults in $::env(SPARE_DB)"
  exit 1
}
puts "spares: [llength $spares] cells in [dict size $groups] groups, [llength $used] used"
