# Clock-tree power of a stage

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE)
estimate_parasitics -placement

# Annotate the workload's activity from a sign-off power run of the same netlist. Only its table of
# pins is read. The tree's own cells are new in every run and take the activity of the net that drives them.
set activity_file [open $::env(ACTIVITY)]
while {[gets $activity_file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    set activity([string map {\\ {}} $name]) [list $rate $duty]
  }
}
close $activity_file
puts "clock power: [array size activity] pins in the workload's activity"

set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lassign $activity($name) rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists activity($name)]} {
    lassign $activity($name) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
  }
}
puts "clock power: $annotated pins annotated"
if {$annotated < [array size activity] / 2} {
  error "clock power: only $annotated pins match the activity of $::env(ACTIVITY), which belongs to another netlist"
}

# Sum power by class of cell
set classes {tree gate flop other}
foreach class $classes {
  set power($class) 0.0
  set count($class) 0
}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match clkbuf* $name]} {
    set class tree
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set class gate
  } elseif {[string match sg13g2_*df* $master]} {
    set class flop
  } else {
    set class other
  }
  set power($class) [expr {$power($class) + [lindex [sta::instance_power $inst $scene] 3]}]
  incr count($class)
}

# Report the tree beside its skew and latency
set total 0.0
foreach class $classes {
  puts [format "clock power: %-5s %6d cells %8.3f mW" $class $count($class) [expr {$power($class) * 1e3}]]
  set total [expr {$total + $power($class)}]
}
puts [format "clock power: total %21.3f mW" [expr {$total * 1e3}]]
report_clock_skew -digits 3
report_clock_latency -digits 3
