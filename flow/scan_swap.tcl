# Scan flop swap

source flow/$::env(LEVEL)/settings.tcl
source flow/libs.tcl
load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Pair each plain flop with its scan twin
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "$::env(LEVEL) has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap every flop: a new instance takes over the nets of the old one, and its name.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && ![string match *lgcp* $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set master [$db findMaster [dict get $twins $master_name]]
  set twin [odb::dbInst_create $block $master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $enable_net
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
if {[llength $left] > 0} {
  error "scan: flops without a scan twin: [join [lrange $left 0 9] {, }]"
}

save_stage 2_scan
