# Power intent of the routed top

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl

# Read the final layout: the ECO stage of the level, or the stage that FINAL_STAGE names
set final_stage 11_eco
if {[info exists ::env(FINAL_STAGE)] && $::env(FINAL_STAGE) ne ""} {
  set final_stage $::env(FINAL_STAGE)
}
read_db $::env(BUILD_DIR)/$final_stage.odb
set block [ord::get_db_block]

# Follow a net back through buffers, delay cells and inverters to the net that the logic drives,
# and count the inversions on the way
proc root_net {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match {sg13g2_inv_*} $master]} {
      incr inversions
    } elseif {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_dlygate*} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list [$net getName] [expr {$inversions % 2}]]
}

# Find the clamp gates and the one net that enables them all
set roots {}
set clamp_count 0
foreach inst [$block getInsts] {
  if {![string match {g_port*_clamp.g_bit*.u_and} [$inst getName]]} continue
  if {![string match {sg13g2_and2_*} [[$inst getMaster] getName]]} {
    error "upf: clamp [$inst getName] is a [[$inst getMaster] getName], not an AND gate"
  }
  incr clamp_count
  dict incr roots [root_net [[$inst findITerm B] getNet]]
}
puts "upf: $clamp_count clamp gates, enabled from [dict size $roots] nets: $roots"
if {$clamp_count == 0 || [dict size $roots] != 1} {
  error "upf: the clamp gates must share exactly one enable net"
}
lassign [lindex [dict keys $roots] 0] enable inverted

# The clamps pass data while their enable is high. Behind an odd number of inverters the root net is
# low while they pass, so the strategy clamps while it is high.
set sense [expr {$inverted ? "high" : "low"}]

# Name the enable net in a copy of the power intent, since the netlist has no clamp_en of the RTL hierarchy
set channel [open constraints/bf.upf]
set text [read $channel]
close $channel
set count [regsub -all {(-isolation_signal\s+)u_power_ctl/clamp_en} $text "\\1{$enable}" text]
if {$count != 1} {
  error "upf: constraints/bf.upf names u_power_ctl/clamp_en $count times, expected once"
}
if {[regsub -all {(-isolation_sense\s+)low} $text "\\1$sense" text] != 1} {
  error "upf: constraints/bf.upf must give -isolation_sense low once"
}
regsub {^# [^\n]*\n} $text "# Brachiumo-BF power intent of the routed netlist bf_top.v\n# Written by flow/handoff_upf.tcl from constraints/bf.upf, with the clamp enable\n# named as the netlist names it.\n" text
set channel [open $::env(HANDOFF_DIR)/bf_top.upf w]
puts -nonewline $channel $text
close $channel
puts "upf: $::env(HANDOFF_DIR)/bf_top.upf written, isolation signal $enable, clamping while it is $sense"
