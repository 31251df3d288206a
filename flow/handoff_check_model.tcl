# Abstract and timing model as a macro

source flow/handoff_files.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
if {$level eq "bf_top"} {
  set name bf_top_$::env(MODE)_$corner
  set macros RM_IHPSG13_1P_256x48_c2_bm_bist
} else {
  set name ${level}_$corner
  set macros RM_IHPSG13_1P_256x64_c2_bm_bist
}
puts "check: $name.lib with $level.lef in a wrapper netlist"

# Read the kit, the abstract and the model
read_kit $corner $macros
read_lef [handoff_file $level.lef]
read_liberty [handoff_file $name.lib]

# Compare the abstract's pins with the model's ports
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "check: FAIL, $level.lef gives no block $level"
}
set lef_pins {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$terminal getName]
  }
}
set cell [sta::find_liberty_cell $level]
set model_pins {}
foreach pin [get_lib_pins -of_objects [get_lib_cells */$level]] {
  if {[get_property $pin direction] in {input output inout} && ![$pin is_bus]} {
    lappend model_pins [get_name $pin]
  }
}
set lef_only [lmap pin $lef_pins {expr {$pin in $model_pins ? [continue] : $pin}}]
set model_only [lmap pin $model_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
puts "check: $level.lef has [llength $lef_pins] signal pins, $name.lib [llength $model_pins]"
if {[llength $lef_only] > 0 || [llength $model_only] > 0} {
  error "check: FAIL, pins only in the abstract: [lrange $lef_only 0 9], only in the model: [lrange $model_only 0 9]"
}

# Count the model's arcs by role
set roles [dict create]
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role]
}
dict for {role count} $roles {
  puts [format "check: %-20s %5d arcs" $role $count]
}
foreach role {setup hold {Reg Clk to Q}} {
  if {![dict exists $roles $role]} {
    error "check: FAIL, $name.lib has no $role arc"
  }
}

# Place the model in a wrapper netlist and link it
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
write_wrapper $level $check_dir/${name}_wrapper.v
read_verilog $check_dir/${name}_wrapper.v
link_design ${level}_wrapper
set instance [get_cells u_$level]
if {[get_property $instance ref_name] ne $level || [get_property [get_lib_cells -of_objects $instance] name] ne $level} {
  error "check: FAIL, the wrapper does not link $level to its model"
}
set pins [get_pins -of_objects $instance]
puts "check: u_$level links to [get_full_name [get_lib_cells -of_objects $instance]] with [llength $pins] pins"
if {[llength $pins] != [llength $lef_pins]} {
  error "check: FAIL, u_$level has [llength $pins] pins, the abstract [llength $lef_pins]"
}
puts "check: PASS, $name.lib"
