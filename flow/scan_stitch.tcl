# Scan chain stitch

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
load_stage 4_global

set block [ord::get_db_block]

source flow/scan_trace.tcl
set chain_count [package_value $chain_parameter]

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  dict set domain_of [$inst getName] $clock
  dict lappend domains $clock $inst
}

# Take the scan ports that the netlist leaves free: inputs with no load, outputs tied or open
set heads {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} continue
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend heads [list $index $port]
  }
}
set tails {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^scan_out\[(\d+)\]$} $name -> index]} continue
  set net [$port getNet]
  set source {}
  if {$net ne "NULL"} {
    set source [driver_of_net $net]
  }
  set tied 0
  if {[lindex $source 0] eq "pin"} {
    set tied [string match sg13g2_tie* [[[[lindex $source 1] getInst] getMaster] getName]]
  }
  if {$source eq {} || $tied} {
    lappend tails [list $index $port]
  }
}
set heads [lsort -integer -index 0 $heads]
set tails [lsort -integer -index 0 $tails]
if {[llength $heads] != $chain_count || [llength $tails] != $chain_count} {
  error "scan: $chain_parameter is $chain_count, but [llength $heads] free scan_in and [llength $tails] free scan_out ports"
}

# Share the chains among the domains: one each, then each further chain to the domain with the longest chains
if {[dict size $domains] > $chain_count} {
  error "scan: [dict size $domains] clock domains need more than $chain_count chains"
}
set shares {}
dict for {clock members} $domains {
  dict set shares $clock 1
}
for {set given [dict size $domains]} {$given < $chain_count} {incr given} {
  set best ""
  dict for {clock members} $domains {
    set load [expr {double([llength $members]) / [dict get $shares $clock]}]
    if {$best eq "" || $load > $best_load} {
      set best $clock
      set best_load $load
    }
  }
  dict incr shares $best
}

# Cut each domain into strips west to east, one chain each, and snake through a strip north to south.
set lane_width [expr {50.0 * [$block getDbUnitsPerMicron]}]
set chains {}
foreach clock [lsort [dict keys $domains]] {
  set members {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    lappend members [list $x $y $inst]
  }
  set members [lsort -integer -index 0 $members]
  set share [dict get $shares $clock]
  set size [expr {int(ceil(double([llength $members]) / $share))}]
  for {set k 0} {$k < $share} {incr k} {
    set strip [lrange $members [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    # Use an even number of lanes, so that the chain ends at the north, beside the scan pins.
    set x0 [lindex $strip 0 0]
    set span [expr {[lindex $strip end 0] - $x0 + 1}]
    set lane_count [expr {max(2, 2 * int(round($span / (2.0 * $lane_width))))}]
    set lanes {}
    foreach member $strip {
      dict lappend lanes [expr {min($lane_count - 1, ([lindex $member 0] - $x0) * $lane_count / $span)}] $member
    }
    set order {}
    foreach lane [lsort -integer [dict keys $lanes]] {
      set column [lsort -integer -index 1 [dict get $lanes $lane]]
      if {$lane % 2 == 0} {
        set column [lreverse $column]
      }
      foreach member $column {
        lappend order [lindex $member 2]
      }
    }
    if {[llength $order] == 0} continue

    # Move a synchronizer's first stage away from the end of the chain
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
      if {![first_stage [lindex $order $i]]} break
    }
    if {$i < 0} {
      error "scan: every flop of a $clock chain is a synchronizer's first stage"
    }
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    lappend chains [list $clock $order]
  }
}

# Remove a net that drives nothing, with the buffers and tie cells that fed only it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} return
    set driver [$pin getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set name [[$driver getMaster] getName]
  if {[string match sg13g2_tie* $name]} {
    odb::dbInst_destroy $driver
  } elseif {[string match sg13g2_buf_* $name]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {$input ne "NULL"} {
      remove_unloaded $input
    }
  }
}

# Give each chain its port pair: the settings may list each domain's ports, west to east, and otherwise the
# free ports are taken in order.
set inputs [dict create {*}[concat {*}$heads]]
set outputs [dict create {*}[concat {*}$tails]]
set free [lsort -integer [dict keys $inputs]]
if {$free ne [lsort -integer [dict keys $outputs]]} {
  error "scan: the free scan_in bits $free and scan_out bits [lsort -integer [dict keys $outputs]] differ"
}
if {[llength $chains] != $chain_count} {
  error "scan: [llength $chains] chains formed, $chain_parameter is $chain_count"
}
set indices {}
if {[info exists chain_ports]} {
  set taken {}
  foreach chain $chains {
    set clock [lindex $chain 0]
    if {![dict exists $chain_ports $clock]} {
      error "scan: the settings list no ports for the $clock chains"
    }
    set index [lindex [dict get $chain_ports $clock] [dict size [dict filter $taken value $clock]]]
    if {$index eq ""} {
      error "scan: $clock has more chains than the [llength [dict get $chain_ports $clock]] ports that the settings list"
    }
    dict set taken $index $clock
    lappend indices $index
  }
  set listed [lsort -integer [concat {*}[dict values $chain_ports]]]
  if {$listed ne $free} {
    error "scan: the settings list the ports $listed, the free ports are $free"
  }
} else {
  set indices [lrange $free 0 [expr {[llength $chains] - 1}]]
}

# Link each chain from its scan_in port through Q to SCD, and its last Q to its scan_out port
set number 0
foreach chain $chains index $indices {
  lassign $chain clock order
  set in_port [dict get $inputs $index]
  set out_port [dict get $outputs $index]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    remove_unloaded $old
  }
  $out_port connect $net
  puts "scan: chain $number on $clock, [llength $order] flops, [$in_port getName] to [$out_port getName]"
  incr number
}

save_stage 5_stitch
