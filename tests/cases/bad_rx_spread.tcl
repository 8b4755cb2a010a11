# ------------------------------------------------------------------
# bad_rx_spread.tcl
# Database copy with one receive lane of group 1 delayed
# ------------------------------------------------------------------

read_db $::env(CHECK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

# The data pin of the rising-edge valid flop of group 1 is fed through
# eight buffers placed on the flop, which spreads the group well past
# 40 ps.
foreach inst [$block getInsts] {
  if {[string match {u_link_rx1.rise_valid*} [$inst getName]]} {
    set flop $inst
    break
  }
}
set data_pin [$flop findITerm D]
set driven [$data_pin getNet]
$data_pin disconnect
lassign [$flop getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] case_lane_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block case_lane_delay_$index]
  [$buffer findITerm Y] connect $driven
}
$data_pin connect $driven
puts "delayed the data of [$flop getName]"
write_db $::env(CASE_DB)
