# ------------------------------------------------------------------
# eco_wires.tcl
# Routed wires before and after a metal change
# ------------------------------------------------------------------

# A wire is known by its length and its count of shapes and vias, which
# a rerouting almost always changes.
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    dict set signatures [$net getName] [list [$wire length] [$wire count]]
  }
  return $signatures
}

# Reports the nets whose wires changed although their pins did not, and
# the clock nets among them. Returns the count of rerouted nets.
proc report_rerouted {label wires_before nets_before} {
  set block [ord::get_db_block]
  set rerouted 0
  set bystanders {}
  set clocks {}
  set signatures [net_signatures]
  dict for {name signature} [wire_signatures] {
    if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $signature} {
      continue
    }
    incr rerouted
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $signatures $name]} {
      lappend bystanders $name
      if {[[$block findNet $name] getSigType] eq "CLOCK"} {
        lappend clocks $name
      }
    }
  }
  utl::info FLW 841 "$label: $rerouted nets rerouted, [llength $bystanders] of them without a change of pins,\
    [llength $clocks] clock nets among those: [lrange $clocks 0 9]"
  foreach name $bystanders {
    puts "rerouted without a pin change: $name"
  }
  return $rerouted
}

# Finds an instance by the name that Yosys writes, whose brackets the
# database escapes.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 842 "No instance $name."
  }
  return $inst
}
