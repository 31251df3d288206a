# Metal-only ECO from spare cells

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
source flow/report.tcl
source flow/spares.tcl
set ::clock_tree_built 1
load_stage 11_eco
read_spef $::env(BUILD_DIR)/11_eco.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch $::env(ECO_PATCH)
set out $::env(ECO_DIR)
set choose [expr {[info exists ::env(ECO_CHOOSE)] && $::env(ECO_CHOOSE) eq "1"}]
puts [format "eco: start setup slack %.3f ns, hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

proc stop {message} {
  puts "eco: STOP $message"
  exit 1
}

proc find_pin {reference} {
  set cut [string last / $reference]
  set inst [[ord::get_db_block] findInst [string range $reference 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    stop "no instance [string range $reference 0 [expr {$cut - 1}]]"
  }
  set iterm [$inst findITerm [string range $reference [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    stop "no pin $reference"
  }
  return $iterm
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Read the patch: start SHA256, reach UM, keep_layers LAYER ..., gate NAME KIND SPARE PIN=REF ..., rewire INST/PIN REF, expect INST/PIN REF. A
# reference is a pin of the start layout, whose net it means, or eco_NAME, the output net of gate NAME.
set gates {}
set rewires {}
set expects {}
set eco_kept_layers {}
set eco_start_digest ""
set eco_spare_reach 0.0
set file [open $patch]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate {
      if {[llength $words] < 5} {
        stop "$patch:$number: a gate needs a name, a kind, a spare and its pins"
      }
      lassign $words - name kind spare
      set pins {}
      foreach pair [lrange $words 4 end] {
        if {![regexp {^([A-Z0-9_]+)=(\S+)$} $pair -> pin reference]} {
          stop "$patch:$number: $pair is no PIN=REFERENCE"
        }
        lappend pins $pin $reference
      }
      lappend gates [list $name $kind $spare $pins]
    }
    reach {
      set eco_spare_reach [lindex $words 1]
    }
    keep_layers {
      set eco_kept_layers [lrange $words 1 end]
    }
    start {
      set eco_start_digest [lindex $words 1]
    }
    expect {
      if {[llength $words] != 3} {
        stop "$patch:$number: an expect needs a pin and a reference"
      }
      lappend expects [lrange $words 1 2]
    }
    rewire {
      if {[llength $words] != 3} {
        stop "$patch:$number: a rewire needs a pin and a reference"
      }
      lappend rewires [lrange $words 1 2]
    }
    default {
      stop "$patch:$number: unknown statement [lindex $words 0]"
    }
  }
}
close $file
# The patch names cells and spares of one layout: stop unless the start is that layout, by its DEF's digest
set start_def $::env(BUILD_DIR)/final.def
set digest [lindex [exec sha256sum $start_def] 0]
if {$digest ne $eco_start_digest} {
  stop "$start_def has the digest $digest, and the patch was written for $eco_start_digest"
}
puts "eco: start layout $start_def, digest $digest as the patch gives"
if {$eco_spare_reach <= 0} {
  stop "$patch gives no reach for its spares"
}
puts "eco: [llength $gates] gates and [llength $rewires] rewired pins in $patch, spares within $eco_spare_reach um"

# Resolve every reference to a pin before anything changes
set start_net [dict create]
proc reference_net {reference} {
  global start_net
  if {[string match eco_* $reference]} {
    return $reference
  }
  if {![dict exists $start_net $reference]} {
    set net [[find_pin $reference] getNet]
    if {$net eq "NULL"} {
      stop "$reference has no net"
    }
    dict set start_net $reference $net
  }
  return [dict get $start_net $reference]
}
foreach gate $gates {
  foreach {pin reference} [lindex $gate 3] {
    reference_net $reference
  }
}
foreach rewire $rewires {
  find_pin [lindex $rewire 0]
  reference_net [lindex $rewire 1]
}
foreach expect $expects {
  lassign $expect pin reference
  if {[[find_pin $pin] getNet] ne [reference_net $reference]} {
    stop "$pin is not on the net of $reference, so the patch does not fit this layout"
  }
}

# Where a gate belongs: the mean of the drivers of its inputs and of the loads of its output, as far as
# they are known. A driver or load that is a gate of the patch counts once its spare is taken.
set spare_of [dict create]
proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [list [pin_point $iterm]]
    }
  }
  return {}
}
proc gate_anchor {gate} {
  global gates rewires spare_of
  lassign $gate name kind spare pins
  set points {}
  foreach {pin reference} $pins {
    set net [reference_net $reference]
    if {[string match eco_* $net]} {
      set source [string range $net 4 end]
      if {[dict exists $spare_of $source]} {
        lappend points [spare_centre [dict get $spare_of $source]]
      }
    } else {
      lappend points {*}[net_driver_point $net]
    }
  }
  foreach other $gates {
    foreach {other_pin reference} [lindex $other 3] {
      if {$reference eq "eco_$name" && [dict exists $spare_of [lindex $other 0]]} {
        lappend points [spare_centre [dict get $spare_of [lindex $other 0]]]
      }
    }
  }
  foreach rewire $rewires {
    if {[lindex $rewire 1] eq "eco_$name"} {
      lappend points [pin_point [find_pin [lindex $rewire 0]]]
    }
  }
  if {[llength $points] == 0} {
    stop "gate $name has no placed driver or load to stand by"
  }
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
}

# Take each gate's spare: the named one must be free, of its kind and within reach. With ECO_CHOOSE=1 the
# nearest free spare of the kind is printed for the patch instead.
set taken {}
foreach gate $gates {
  lassign $gate name kind spare pins
  lassign [gate_anchor $gate] x y
  set candidates [spare_nearest $kind $x $y $eco_spare_reach $taken]
  set where [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[llength $candidates] == 0} {
    stop "no free $kind within $eco_spare_reach um of $where for gate $name"
  }
  if {$choose} {
    lassign [lindex $candidates 0] distance inst
    puts [format "eco: choose gate %-15s %-8s %-26s %6.1f um from %s" $name $kind [$inst getName] $distance $where]
    set spare [$inst getName]
  }
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    stop "gate $name names $spare, which is not in the layout"
  }
  set found 0
  foreach candidate $candidates {
    if {[lindex $candidate 1] eq $inst} {
      set found 1
      set distance [lindex $candidate 0]
    }
  }
  if {!$found} {
    stop "gate $name names $spare, which is no free $kind within $eco_spare_reach um of $where;\
      nearest free: [[lindex $candidates 0 1] getName]"
  }
  lappend taken $spare
  dict set spare_of $name $inst
  puts [format "eco: gate %-15s is %-26s (%s, %.1f um from its drivers and loads)" $name $spare $kind $distance]
}
if {$choose} {
  exit 0
}

# Nets whose wires change: every net that gains or loses a pin
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# Make the netlist change on the spares and the rewired pins. The spares and their tie nets are kept
# from repair by dont_touch, which also bars this change: lift it for the spares that the patch takes.
# Give the global router no room on the layers that the patch keeps, so that their masks stay as they are
foreach layer $eco_kept_layers {
  set_global_routing_layer_adjustment $layer 1.0
}
global_route -start_incremental
foreach name $taken {
  set inst [$block findInst $name]
  unset_dont_touch [get_cells $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      unset_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}
foreach gate $gates {
  lassign $gate name kind spare pins
  set inst [dict get $spare_of $name]
  set output_net [odb::dbNet_create $block eco_$name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $output_net
    }
  }
  touch $output_net
}
foreach gate $gates {
  lassign $gate name kind spare pins
  set inst [dict get $spare_of $name]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      stop "gate $name: $kind has no input $pin"
    }
    set net [reference_net $reference]
    if {[string match eco_* $net]} {
      set net [$block findNet $net]
    }
    $iterm connect $net
    touch $net
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      stop "gate $name leaves input [$mterm getName] of $spare open"
    }
  }
}
foreach rewire $rewires {
  lassign $rewire reference source
  set iterm [find_pin $reference]
  touch [$iterm getNet]
  $iterm disconnect
  set net [reference_net $source]
  if {[string match eco_* $net]} {
    set net [$block findNet $net]
  }
  $iterm connect $net
  touch $net
  puts "eco: $reference now on [$net getName]"
}

# Keep the used spares and the spares' tie nets out of repair again
set_dont_touch [get_cells $taken]
set_dont_touch [get_nets ${spare_prefix}*]

# Open the touched nets' wires, so that the router lays them again, and no other
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $out/12_eco_drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
set antenna_nets [check_antennas]
puts "eco: $antenna_nets antenna nets after routing"

# Write the final layout and netlists before extraction, which drops the router's patches
write_db $out/12_eco.odb
write_def $out/final.def
write_verilog $out/12_eco.v

# Extract and report the final timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/12_eco.spef
read_spef $out/12_eco.spef
report_stage
