# ------------------------------------------------------------------
# bad_scan.tcl
# Database copy with one clock gate shut in shift mode
# ------------------------------------------------------------------

read_db $::env(CHECK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

# The enable and test enable of one clock gate are tied low, so its
# flops hold while the others shift and their chains lose the pattern.
# The chains themselves stay whole.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] case_gate_tie]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block case_gate_low]
[$tie findITerm L] connect $low
foreach pin {ENA SE} {
  [$gate findITerm $pin] disconnect
  [$gate findITerm $pin] connect $low
}
puts "shut clock gate [$gate getName]"
write_db $::env(CASE_DB)
