# ------------------------------------------------------------------
# scan_swap.tcl
# Scan flops in place of plain flops
# ------------------------------------------------------------------

set db     [ord::get_db]
set block  [ord::get_db_block]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 101 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable_net [port_net $block scan_en]

# ------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------

# Rising-edge DFFHQN becomes SDFH and falling-edge DFFLQN becomes SDFL
# of the same drive and threshold. Both keep QN, so the data path keeps
# its polarity. The instance keeps its name for the constraints.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
utl::info FLW 102 "Swapped $swapped flops for scan flops."

# ------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $scan_enable_net
  incr gates
}
utl::info FLW 103 "Tied $gates clock gate test enables to scan_en."

# ------------------------------------------------------------------
# Unloaded tie cells
# ------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# ------------------------------------------------------------------
# Leftover plain sequential cells
# ------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    utl::error FLW 104 "[$inst getName] ($master_name) has no scan equivalent."
  }
}
