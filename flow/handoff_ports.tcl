# Port timing of the hand-off top

source flow/handoff_files.tcl
set mode $::env(MODE)
set source $::env(SOURCE)
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir

# Read the port constraints of the mode from its hand-off SDC
set channel [open [handoff_file bf_top_$mode.sdc]]
set sdc_text [read $channel]
close $channel
set periods [dict create]
set port_delays {}
set port_cases {}
foreach line [split $sdc_text \n] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) } $line -> clock period]} {
    dict set periods $clock $period
  } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} \
      $line -> direction value clock bound port]} {
    lappend port_delays [list $direction $value $clock $bound $port]
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
    lappend port_cases [list $value $port]
  } elseif {[regexp {^set_(input|output)_delay} $line]} {
    error "ports: FAIL, port delay line not understood: $line"
  }
}
if {[dict size $periods] != 3 || [llength $port_delays] == 0} {
  error "ports: FAIL, bf_top_$mode.sdc gives [dict size $periods] clocks and [llength $port_delays] port delays"
}

# Load the top
read_kit slow RM_IHPSG13_1P_256x48_c2_bm_bist
if {$source eq "model"} {
  read_lef [handoff_file bf_top.lef]
  read_liberty [handoff_file bf_top_${mode}_slow.lib]
  write_wrapper bf_top $out_dir/bf_top_wrapper_$mode.v
  read_verilog $out_dir/bf_top_wrapper_$mode.v
  link_design bf_top_wrapper
} else {
  read_lef [handoff_file bf_part.lef]
  read_liberty [handoff_file bf_part_slow.lib]
  read_verilog [handoff_file bf_top.v]
  link_design bf_top
}
puts "ports: bf_top $source in $mode mode at the slow corner"

# Clocks at the ports, without uncertainty
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}

# The netlist keeps the mode's own case analysis, derates and exceptions, and its clock tree.
# Drivers, uncertainty and port delays are left out here, because both sources get the same port delays below.
if {$source eq "netlist"} {
  set kept {}
  set command ""
  foreach line [split $sdc_text \n] {
    append command $line \n
    if {[string index $line end] eq "\\"} {
      continue
    }
    if {![regexp {^(create_clock|set_clock_uncertainty|set_driving_cell|set_input_delay|set_output_delay)\s} $command]} {
      append kept $command
    }
    set command ""
  }
  set kept_sdc $out_dir/bf_top_${mode}_kept.sdc
  set channel [open $kept_sdc w]
  puts -nonewline $channel $kept
  close $channel
  read_sdc $kept_sdc
  read_spef [handoff_file bf_top.spef]
} else {
  # Propagate the clocks, because the model carries its insertion delay in its clock tree arcs and its
  # clock-to-output arcs count from the clock pins inside it. Apply the mode's derates, which the model's
  # delay arcs leave out and its setup and hold arcs already contain.
  set_propagated_clock [all_clocks]
  foreach line [split $sdc_text \n] {
    if {[regexp {^set_timing_derate\s} $line]} {
      eval $line
    }
  }
  foreach case $port_cases {
    set_case_analysis {*}$case
  }
  set_load 0.010 [all_outputs]
}

# Apply the port delays of the SDC without their reference pins
foreach delay $port_delays {
  lassign $delay direction value clock bound port
  set_${direction}_delay $value -clock $clock -$bound -add_delay [get_ports $port]
}

# Port groups
set groups {
  "sample bus"     {adc_data[*] adc_valid}
  "stream ready"   {m_axis_tready}
  "stream output"  {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
  "ring input"     {ring_in ring_update}
  "ring output"    {ring_out}
  "scan input"     {scan_in[*]}
  "scan output"    {scan_out[*]}
}

# Index the port delays by port and bound
set delay_of [dict create]
foreach delay $port_delays {
  lassign $delay direction value clock bound port
  dict set delay_of $port $bound $value
  dict set delay_of $port clock $clock
}

# Slack of the worst path, read before the next search frees it
proc path_slack {args} {
  set ends [find_timing_paths {*}$args]
  if {$ends eq ""} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Measure every port of each group against its own clock
set table $out_dir/ports_${mode}_$source.tsv
set channel [open $table w]
puts $channel [join {group clock arc ns ports port} \t]
dict for {group patterns} $groups {
  set worst [dict create]
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {![dict exists $delay_of $name]} {
      continue
    }
    set clock [dict get $delay_of $name clock]
    set period [dict get $periods $clock]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set arcs {}
      set slack [path_slack -from $port -to [get_clocks $clock] -path_delay max]
      if {$slack ne ""} {
        lappend arcs setup [expr {$period - [dict get $delay_of $name max] - $slack}]
      }
      set slack [path_slack -from $port -to [get_clocks $clock] -path_delay min]
      if {$slack ne ""} {
        lappend arcs hold [expr {[dict get $delay_of $name min] - $slack}]
      }
    } else {
      set arcs {}
      set slack [path_slack -from [get_clocks $clock] -to $port -path_delay max]
      if {$slack ne ""} {
        lappend arcs "max clock to output" [expr {$period - [dict get $delay_of $name max] - $slack}]
      }
      set slack [path_slack -from [get_clocks $clock] -to $port -path_delay min]
      if {$slack ne ""} {
        lappend arcs "min clock to output" [expr {$slack - [dict get $delay_of $name min]}]
      }
    }
    foreach {arc value} $arcs {
      set key [list $clock $arc]
      if {![dict exists $worst $key]} {
        dict set worst $key [list $value $name 0]
      }
      lassign [dict get $worst $key] best best_port count
      incr count
      set better [expr {$arc eq "min clock to output" ? $value < $best : $value > $best}]
      if {$better} {
        set best $value
        set best_port $name
      }
      dict set worst $key [list $best $best_port $count]
    }
  }
  dict for {key entry} $worst {
    lassign $key clock arc
    lassign $entry value port count
    puts $channel [join [list $group $clock $arc [format %.3f $value] $count $port] \t]
    puts [format "ports: %-14s %-9s %-20s %7.3f ns over %3d ports (%s)" $group $clock $arc $value $count $port]
  }
}
close $channel
puts "ports: $table written"
