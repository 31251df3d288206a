# Timing model of a routed level, one mode and corner a session

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
if {[llength $corners] != 1} {
  error "handoff: load exactly one corner, CORNERS gives '$corners'"
}
set corner [lindex $corners 0]
set mode $::env(MODE)
set name $::env(LEVEL)_${mode}_$corner

# Copy the constraints without their driving cells, which the timing model would count into every arc.
# Each session takes its own folder, so that sessions can run side by side.
set sdc_dir $::env(WORK_DIR)/sdc_$name
file mkdir $sdc_dir
foreach path [glob [file dirname $::env(SDC)]/$::env(LEVEL)*] {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  set file [open $sdc_dir/[file tail $path] w]
  puts -nonewline $file $text
  close $file
}

# Time the final layout in this mode
puts "handoff: $::env(LEVEL) in $mode mode at the $corner corner"
set ::clock_tree_built 1

# Read the final layout: the ECO stage of the level, or the stage that FINAL_STAGE names
set final_stage 11_eco
if {[info exists ::env(FINAL_STAGE)] && $::env(FINAL_STAGE) ne ""} {
  set final_stage $::env(FINAL_STAGE)
}
read_db $::env(BUILD_DIR)/$final_stage.odb
read_sdc $sdc_dir/[file tail $::env(SDC)]
read_spef $::env(BUILD_DIR)/$final_stage.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model
write_timing_model -library_name $::env(LEVEL)_${mode}_[dict get $cell_corners $corner] \
  $::env(HANDOFF_DIR)/$name.lib
puts "handoff: $::env(HANDOFF_DIR)/$name.lib written"
