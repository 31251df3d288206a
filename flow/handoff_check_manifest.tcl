# Hand-off manifest against the folder

source flow/handoff_files.tcl
set folder $::env(HANDOFF)

# Check every listed file
set channel [open $folder/manifest.tsv]
set rows [lrange [split [string trimright [read $channel] \n] \n] 1 end]
close $channel
set listed {}
set faults 0
foreach row $rows {
  set name [lindex [split $row \t] 0]
  lappend listed $name
  if {[catch {handoff_file $name} message]} {
    puts $message
    incr faults
  }
}

# Every file in the folder must be listed
foreach path [lsort [glob -nocomplain -type f $folder/*]] {
  set name [file tail $path]
  if {$name ni $listed && $name ne "manifest.tsv"} {
    puts "check: FAIL, $name is in the folder but not in the manifest"
    incr faults
  }
}

if {$faults > 0} {
  puts "check: FAIL, $faults problems with the manifest"
  exit 1
}
puts "check: PASS, [llength $listed] files match the manifest"
