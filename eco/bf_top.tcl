# Routed top: output buffers of long wires

# Give each buffer that drives a long wire towards an output port a drive of 4, so that the port arc is
# not set by a slow edge on that wire. A delay cell that hold repair put there gets a drive-4 buffer after
# it, because its own edge on 80 fF of wire took 0.5 ns and set the timing model 30 ps apart from the
# routed netlist.
set block [ord::get_db_block]
set resized 0
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  for {set stage 0} {$stage < 8 && $net ne "NULL"} {incr stage} {
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> drive]} {
      if {$span > 150.0 && $drive < 4} {
        puts "eco: [$inst getName] ($master) drives [format %.0f $span] um towards [$bterm getName], now sg13g2_buf_4"
        replace_cell [$inst getName] sg13g2_buf_4
        incr resized
      }
    } elseif {[string match sg13g2_dlygate* $master]} {
      if {$span > 150.0} {
        puts "eco: [$inst getName] ($master) drives [format %.0f $span] um towards [$bterm getName], now through a sg13g2_buf_4"
        set port_buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name eco_port_buf \
          -net_name eco_port_net]
        puts "eco: inserted [get_full_name $port_buffer]"
        set_dont_touch $port_buffer
        incr buffered
      }
    } elseif {[string match *_clamp.g_bit*.u_and [$inst getName]]} {
      if {$span > 150.0} {
        # Free the clamp for the insertion alone, which changes its output net and not the gate
        puts "eco: clamp [$inst getName] drives [format %.0f $span] um towards [$bterm getName], now through a sg13g2_buf_4"
        set clamp [get_cells [get_name [sta::db_inst_to_sta $inst]]]
        unset_dont_touch $clamp
        set port_buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name eco_port_buf \
          -net_name eco_port_net]
        set_dont_touch $clamp
        set_dont_touch $port_buffer
        incr buffered
      }
      break
    } else {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
puts "eco: $resized output buffers resized, $buffered delay cells and clamps buffered"

# Give the buffers and inverters that carry the clamp enable to the 188 clamps a drive of at least 4. The
# enable crosses the die to every partition, and its slow edges set the scan outputs' arcs in the func mode
# timing model 31 ps apart from the routed netlist.
set stack {}
foreach clamp [get_cells *_clamp.g_bit*.u_and] {
  lappend stack [[[$block findInst [get_full_name $clamp]] findITerm B] getNet]
}
set seen [dict create]
set strengthened 0
set enable_gates {}
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive]} {
      lappend enable_gates $inst
      continue
    }
    if {$drive < 4} {
      replace_cell [$inst getName] sg13g2_${kind}_4
      incr strengthened
    }
    lappend stack [[$inst findITerm A] getNet]
  }
}
puts "eco: [dict size $seen] clamp enable nets, $strengthened buffers and inverters given a drive of 4"

# Give each input of the enable's logic that a widely loaded net drives a buffer of its own beside the gate.
# Such a net is the test_mode distribution (0.34 pF, 0.58 ns edges), held constant in the func mode, and the
# sign-off timer still carries a constant input's slew into the gate's output: it made the enable's edge
# 0.145 ns there against 0.055 ns in the layout tool, whose timing models come out 36 ps faster.
set isolated 0
foreach inst $enable_gates {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 5} {
      continue
    }
    set pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == [[$iterm getMTerm] getName]"]
    set input_buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name eco_side_buf \
      -net_name eco_side_net]
    set_dont_touch $input_buffer
    puts "eco: [get_full_name $pin] now behind [get_full_name $input_buffer], away from [$net getName]"
    incr isolated
  }
}
puts "eco: $isolated inputs of the clamp enable's logic given a buffer of their own"

# Drive every output port from a drive-4 buffer, after hold repair, which puts drive-1 buffers and delay
# cells at the ports. The timing model tabulates a port arc at loads of 0.2 and 108 fF only, so a weak
# driver's bend between them set the model 33 ps faster than the routed netlist at the 10 fF of the check.
# The added buffer only lengthens these paths, so hold stays met.
proc eco_after_repair {} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> drive] && $drive >= 4} {
      continue
    }
    set port_buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name eco_pin_buf \
      -net_name eco_pin_net]
    set_dont_touch $port_buffer
    incr added
  }
  puts "eco: $added output ports given a drive-4 buffer after repair"
}
