# Hand-off constraints on their routed netlist

source flow/handoff_files.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set sdc_name ${level}_$mode.sdc

# Fail on every warning or error of a step, because a constraint that matches nothing is only a warning
proc read_clean {step command} {
  tee -variable output $command
  set faults [regexp -all -line -inline {^.*\[(WARNING|ERROR) [A-Z]+-\d+\].*$} $output]
  if {[llength $faults] > 0} {
    puts "check: FAIL, $step gives [expr {[llength $faults] / 2}] warnings or errors"
    exit 1
  }
  puts "check: $step is clean"
}

# Read the routed netlist, the partition as a block at the top
if {$level eq "bf_top"} {
  read_kit slow RM_IHPSG13_1P_256x48_c2_bm_bist
  read_lef [handoff_file bf_part.lef]
  read_liberty [handoff_file bf_part_slow.lib]
} else {
  read_kit slow RM_IHPSG13_1P_256x64_c2_bm_bist
}
read_verilog [handoff_file $level.v]
link_design $level
puts "check: $level has [llength [get_cells *]] instances"

# Read the parasitics and the constraints
read_clean "$level.spef" "read_spef [handoff_file $level.spef]"
read_clean "$sdc_name on $level.v" [list read_sdc [handoff_file $sdc_name]]
puts "check: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "check: PASS, $sdc_name"
