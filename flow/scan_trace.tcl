# Scan tracing helpers

# Read a constant of the shared package
proc package_value {name} {
  set package [open rtl/bf_pkg.sv]
  set text [read $package]
  close $package
  if {![regexp "localparam int $name = (\\d+);" $text -> value]} {
    error "scan: $name not found in bf_pkg"
  }
  return $value
}

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set next NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        foreach input [[$pin getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next $input
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Find what drives a pin or net, through buffers
proc driver_of {iterm} {
  return [driver_of_net [$iterm getNet]]
}
proc driver_of_net {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set found ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set found $pin
      }
    }
    if {$found eq ""} {
      return {}
    }
    set master [[$found getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set net [[[$found getInst] findITerm A] getNet]
      continue
    }
    return [list pin $found]
  }
  return {}
}

# A synchronizer's first stage takes a foreign or constant signal on D, so no chain may end on it.
proc first_stage {inst} {
  global domain_of async_ports
  set source [driver_of [$inst findITerm D]]
  if {$source eq {}} {
    return 0
  }
  lassign $source kind object
  if {$kind eq "port"} {
    return [expr {$object in $async_ports}]
  }
  set driver [$object getInst]
  set name [[$driver getMaster] getName]
  if {[string match sg13g2_tie* $name]} {
    return 1
  }

  # A reset synchronizer's output mux passes its reset pin in test mode, so a
  # flop behind it takes an asynchronous signal on D.
  if {[string match sg13g2_mux2* $name]} {
    foreach input {A0 A1} {
      set mux_source [driver_of [$driver findITerm $input]]
      if {[lindex $mux_source 0] eq "port" && [lindex $mux_source 1] in $async_ports} {
        return 1
      }
    }
  }
  if {[dict exists $domain_of [$driver getName]]} {
    return [expr {[dict get $domain_of [$driver getName]] ne [dict get $domain_of [$inst getName]]}]
  }
  return 0
}
