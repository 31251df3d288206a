# Placement stage

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
source flow/spares.tcl
load_stage 5_stitch

# Start each register that captures an SRAM output beside its pin, since the read takes most of the cycle
set block [ord::get_db_block]
set reach [expr {round(($macro_halo + 2.0) * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    if {![string match {A_DOUT*} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set at [$pin getBBox]
    set x [expr {([$at xMin] + [$at xMax]) / 2}]
    set y [expr {([$at yMin] + [$at yMax]) / 2}]
    if {$x <= [$box xMin]} {
      set x [expr {[$box xMin] - $reach}]
    } elseif {$x >= [$box xMax]} {
      set x [expr {[$box xMax] + $reach}]
    } elseif {$y <= [$box yMin]} {
      set y [expr {[$box yMin] - $reach}]
    } else {
      set y [expr {[$box yMax] + $reach}]
    }
    foreach load [[$pin getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
        [$load getInst] setLocation $x $y
        incr moved
      }
    }
  }
}
puts "place: $moved capture registers moved beside their SRAM pins"

# Put a buffer of its own at every input and output port, as sign-off asks
buffer_ports

# Keep the partition clamps as the plain AND gates of the power intent. Timing repair may otherwise rebuild
# a clamp into the logic behind it, and the isolation would be gone from the netlist.
set clamps [get_cells -quiet *_clamp.g_bit*.u_and]
if {[llength $clamps] != $clamp_count} {
  error "place: [llength $clamps] clamp gates found, $clamp_count expected"
}
if {$clamp_count > 0} {
  set_dont_touch $clamps
}
puts "place: $clamp_count clamp gates kept as they are"

# Place again for timing, from these places
global_placement -timing_driven -incremental -density $place_density

# Repair slew, capacitance and fanout, then the worst setup paths, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05

# Spread the spare groups over the placed logic, then fix them where the legalizer put them
spare_insert
detailed_placement
spare_fix
improve_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_place
write_def $::env(BUILD_DIR)/6_place.def
