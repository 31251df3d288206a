# Port arcs of the timing models against the routed netlist

set folder [lindex $argv 0]
set tolerance [lindex $argv 1]
set modes [lrange $argv 2 end]

# Read one table of port arcs
proc read_arcs {path} {
  if {![file isfile $path]} {
    error "ports: FAIL, $path is missing"
  }
  set channel [open $path]
  set rows [lrange [split [string trimright [read $channel] \n] \n] 1 end]
  close $channel
  set arcs [dict create]
  foreach row $rows {
    lassign [split $row \t] group clock arc value count port
    dict set arcs [list $group $clock $arc] [list $value $count]
  }
  return $arcs
}

# Compare the two sources mode by mode
set faults 0
set lines {}
foreach mode $modes {
  set model [read_arcs $folder/ports_${mode}_model.tsv]
  set netlist [read_arcs $folder/ports_${mode}_netlist.tsv]
  set keys [dict keys $netlist]
  foreach key [dict keys $model] {
    if {$key ni $keys} {
      lappend keys $key
    }
  }
  if {[llength $keys] == 0} {
    puts "ports: FAIL, no port arcs in $mode mode"
    incr faults
  }
  set rule "============== ========== ==================== ===== ======= ======= ======"
  lappend lines "" "$mode mode" [string repeat - [string length "$mode mode"]] "" $rule
  lappend lines [format "%-14s %-10s %-20s %5s %7s %7s %6s" Ports Clock Arc Count Model Netlist Diff]
  lappend lines $rule
  foreach key $keys {
    lassign $key group clock arc
    if {![dict exists $model $key] || ![dict exists $netlist $key]} {
      puts "ports: FAIL, $mode mode, $group $arc to $clock is timed from one source only"
      incr faults
      continue
    }
    lassign [dict get $model $key] model_value model_count
    lassign [dict get $netlist $key] netlist_value netlist_count
    set difference [expr {round(($model_value - $netlist_value) * 1000.0)}]
    lappend lines [format "%-14s %-10s %-20s %5d %7.3f %7.3f %6d" $group $clock $arc $netlist_count $model_value $netlist_value $difference]
    if {$model_count != $netlist_count} {
      puts "ports: FAIL, $mode mode, $group $arc to $clock covers $model_count ports in the model and $netlist_count in the netlist"
      incr faults
    }
    if {abs($model_value - $netlist_value) > $tolerance} {
      puts "ports: FAIL, $mode mode, $group $arc to $clock differs by $difference ps"
      incr faults
    }
  }
  lappend lines $rule
}

# Write the tables, times in ns and differences in ps
set channel [open $folder/ports.rst w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$faults > 0} {
  puts "ports: FAIL, $faults differences between the timing models and the routed netlist"
  exit 1
}
puts "ports: PASS, every port arc of the timing models is within [expr {round($tolerance * 1000)}] ps of the routed netlist"
