# Hand-off files and kit views

# Return the path of a hand-off file once its size and SHA-256 sum match its manifest row
proc handoff_file {name} {
  set folder $::env(HANDOFF)
  set channel [open $folder/manifest.tsv]
  set rows [split [string trimright [read $channel] \n] \n]
  close $channel
  foreach row [lrange $rows 1 end] {
    lassign [split $row \t] file bytes sum
    if {$file ne $name} {
      continue
    }
    set path $folder/$name
    if {![file isfile $path]} {
      error "check: FAIL, $name is listed in the manifest but missing"
    }
    if {[file size $path] != $bytes} {
      error "check: FAIL, $name has [file size $path] bytes, the manifest lists $bytes"
    }
    set actual [lindex [exec sha256sum $path] 0]
    if {$actual ne $sum} {
      error "check: FAIL, $name has SHA-256 $actual, the manifest lists $sum"
    }
    puts "check: $name matches the manifest ($bytes bytes)"
    return $path
  }
  error "check: FAIL, $name is not listed in $folder/manifest.tsv"
}

# Read the technology, cells and SRAMs of one corner, as an integrator would
proc read_kit {corner macros} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $macros {
    read_lef $platform/lef/$master.lef
  }
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach master $macros {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_corners $corner].lib
  }
}

# Write a netlist that places one cell as a macro, with every signal port of the cell on a port of its own
proc write_wrapper {cell_name path} {
  set cell [sta::find_liberty_cell $cell_name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "check: FAIL, no timing model defines $cell_name"
  }
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [get_property $port direction]
    if {$direction ni {input output inout}} {
      continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
    }
    lappend declarations "  $direction $range $name;"
    lappend connections "    .$name\($name\)"
  }
  $iterator finish
  set channel [open $path w]
  puts $channel "module ${cell_name}_wrapper ("
  puts $channel "  [join [lmap line $connections {string trim [lindex [split $line (] 1] )}] {, }]"
  puts $channel ");"
  puts $channel [join $declarations \n]
  puts $channel "  $cell_name u_$cell_name ("
  puts $channel [join $connections ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
  puts "check: wrapper of $cell_name with [llength $connections] ports written to $path"
}
