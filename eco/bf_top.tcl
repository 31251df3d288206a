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
  for {set stage 0} {$stage < 3 && $net ne "NULL"} {incr stage} {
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
    } else {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
puts "eco: $resized output buffers resized, $buffered delay cells buffered"
