# Routed top: output buffers of long wires

# Give each buffer that drives a long wire towards an output port a drive of 4, so that the port arc is
# not set by a slow edge on that wire.
set block [ord::get_db_block]
set resized 0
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
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> drive]} {
      break
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$span > 150.0 && $drive < 4} {
      puts "eco: [$inst getName] ($master) drives [format %.0f $span] um towards [$bterm getName], now sg13g2_buf_4"
      replace_cell [$inst getName] sg13g2_buf_4
      incr resized
    }
    set net [[$inst findITerm A] getNet]
  }
}
puts "eco: $resized output buffers resized"
