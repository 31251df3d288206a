# Timing view of a routed level, one corner a session

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
if {[llength $corners] != 1} {
  error "views: load exactly one corner, CORNERS gives '$corners'"
}
set corner [lindex $corners 0]

# Copy the constraints without their driving cells, which the timing model would count into every arc
set sdc_dir $::env(BUILD_DIR)/views_sdc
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

# Time the final layout with its extracted parasitics
set ::clock_tree_built 1
read_db $::env(BUILD_DIR)/11_eco.odb
read_sdc $sdc_dir/[file tail $::env(SDC)]
read_spef $::env(BUILD_DIR)/11_eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing view of this corner
write_timing_model -library_name $::env(LEVEL)_[dict get $cell_corners $corner] \
  $::env(BLOCK_VIEWS)/$::env(LEVEL)_$corner.lib
puts "views: $::env(BLOCK_VIEWS)/$::env(LEVEL)_$corner.lib written"
