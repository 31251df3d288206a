# Hand-off power intent on the routed top

source flow/handoff_files.tcl

# Read the routed top with the partition as a block
read_kit slow RM_IHPSG13_1P_256x48_c2_bm_bist
read_lef [handoff_file bf_part.lef]
read_liberty [handoff_file bf_part_slow.lib]
read_verilog [handoff_file bf_top.v]
link_design bf_top

# Find a design object of the UPF in the flat netlist, where synthesis joined the hierarchy with dots
proc find_object {kind name} {
  set flat [string map {/ .} $name]
  switch $kind {
    instance {
      set found [get_cells -quiet [list $name $flat]]
      if {$found eq ""} {
        set found [get_cells -quiet "$flat.*"]
      }
    }
    signal {
      set found [concat [get_nets -quiet [list $name $flat]] [get_pins -quiet [list $name $flat]]]
    }
  }
  return [llength $found]
}

# Read the file one command at a time, so that a command the tool refuses does not hide the rest
set channel [open [handoff_file bf_top.upf]]
set text [read $channel]
close $channel
set read_commands 0
set unread {}
set partial {}
set missing {}
set found 0
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  regsub -all {\\\n\s*} [string trim $command] " " statement
  set command ""
  if {$statement eq "" || [string index $statement 0] eq "#"} {
    continue
  }
  if {![catch {uplevel #0 $statement} message]} {
    incr read_commands
  } else {
    lappend unread "[lindex $statement 0] ([lindex [split $message \n] 0])"
    puts "check: not read: [lindex $statement 0], $message"

    # Retry a refused isolation strategy without its list of existing clamp instances, which the tool does not
    # take. The rest of the strategy is then read, and the instances are looked up in the netlist below.
    set position [lsearch -exact $statement -instance]
    if {$position >= 0 && ![catch {uplevel #0 [lreplace $statement $position $position+1]}]} {
      set unread [lrange $unread 0 end-1]
      lappend partial "[lindex $statement 0] -instance"
      puts "check: read [lindex $statement 0] without -instance"
      incr read_commands
    }
  }

  # Look up the design objects that the command names
  set words {}
  foreach word [lrange $statement 1 end] {
    if {[regexp {^\$(\w+)$} $word -> variable]} {
      set word [set ::$variable]
    }
    lappend words $word
  }
  foreach option {-elements -instance -isolation_signal} {
    set position [lsearch -exact $words $option]
    if {$position < 0} {
      continue
    }
    foreach item [lindex $words $position+1] {
      set kind [expr {$option eq "-isolation_signal" ? "signal" : "instance"}]
      set name [lindex $item 0]
      if {[find_object $kind $name] == 0} {
        lappend missing "$option $name"
      } else {
        incr found
      }
    }
  }
}

# Report what was read and what was not
puts "check: bf_top.upf gives $read_commands commands that the tool read, and $found of its design objects are in bf_top.v"
foreach item $partial {
  puts "check: the tool did not take $item, whose objects were looked up in bf_top.v instead"
}
foreach item $unread {
  puts "check: FAIL, not read: $item"
}
foreach item [lsort -unique $missing] {
  puts "check: FAIL, $item is not in bf_top.v"
}
foreach domain [[ord::get_db_block] getPowerDomains] {
  puts "check: power domain [$domain getName] holds [$domain getElements]"
}
foreach strategy [[ord::get_db_block] getIsolations] {
  puts "check: isolation [$strategy getName] applies to [$strategy getAppliesTo], clamp [$strategy getClampValue],\
    signal [$strategy getIsolationSignal] active [$strategy getIsolationSense], at the [$strategy getLocation]"
}
if {[llength $unread] > 0 || [llength $missing] > 0} {
  puts "check: FAIL, bf_top.upf: [llength $unread] commands not read, [llength [lsort -unique $missing]] objects not in the netlist"
  exit 1
}
puts "check: PASS, bf_top.upf"
