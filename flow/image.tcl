# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$master.lef
}
if {$::env(LEVEL) eq "bf_top"} {
  read_lef $::env(BLOCK_VIEWS)/bf_part.lef
}
read_def $::env(IMAGE_DEF)

# Leave the supply wires out of the picture, so that the cells show
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# List the spare cells when asked, for flow/image_marks.py to mark them on the picture: one line a spare,
# "free" or "used" and its box in um. A spare other than a tie cell is used when an output drives anything.
# The picture spans exactly the die, the area IMAGE_AREA gives in um, or with IMAGE_AREA=used:MARGIN the
# used spares and MARGIN um round them, so that the marks can be scaled onto it.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set lines {}
set used_box {}
if {[info exists ::env(IMAGE_MARKS)] && $::env(IMAGE_MARKS) ne ""} {
  set count [dict create free 0 used 0]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set state free
    set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {$tie || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
        set state used
      }
    }
    set box [list [expr {[[$inst getBBox] xMin] / $dbu}] [expr {[[$inst getBBox] yMin] / $dbu}] \
      [expr {[[$inst getBBox] xMax] / $dbu}] [expr {[[$inst getBBox] yMax] / $dbu}]]
    lappend lines [format "%s %s %.3f %.3f %.3f %.3f" $state [$inst getName] {*}$box]
    dict incr count $state
    if {$state eq "used"} {
      if {$used_box eq {}} {
        set used_box $box
      } else {
        lassign $used_box ux0 uy0 ux1 uy1
        lassign $box bx0 by0 bx1 by1
        set used_box [list [expr {min($ux0, $bx0)}] [expr {min($uy0, $by0)}] \
          [expr {max($ux1, $bx1)}] [expr {max($uy1, $by1)}]]
      }
    }
  }
  puts "image: [dict get $count free] free and [dict get $count used] used spares"
}
if {[info exists ::env(IMAGE_AREA)] && [regexp {^used:([0-9.]+)$} $::env(IMAGE_AREA) -> margin]} {
  if {$used_box eq {}} {
    error "image: IMAGE_AREA asks for the used spares, and no spare is used (or IMAGE_MARKS is unset)"
  }
  lassign $used_box ux0 uy0 ux1 uy1
  set area [list [expr {$ux0 - $margin}] [expr {$uy0 - $margin}] [expr {$ux1 + $margin}] [expr {$uy1 + $margin}]]
} elseif {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area $::env(IMAGE_AREA)
}
if {[info exists ::env(IMAGE_MARKS)] && $::env(IMAGE_MARKS) ne ""} {
  set marks [open $::env(IMAGE_MARKS) w]
  puts $marks "area $area"
  puts $marks [join $lines "\n"]
  close $marks
  puts "image: spares listed in $::env(IMAGE_MARKS)"
}

# Draw the level
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
puts "image $::env(IMAGE_PNG) written"
