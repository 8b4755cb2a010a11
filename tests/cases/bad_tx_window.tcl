# ------------------------------------------------------------------
# bad_tx_window.tcl
# Database copy with one transmit lane of group 2 delayed
# ------------------------------------------------------------------

read_db $::env(CHECK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

# The port tx_data2[5] is fed through six buffers placed at its pin,
# which moves that lane far past the window's late edge.
set port [$block findBTerm {tx_data2[5]}]
set driven [$port getNet]
$port disconnect
set box [[lindex [$port getBPins] 0] getBBox]
for {set index 0} {$index < 6} {incr index} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] case_port_delay_$index]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block case_port_delay_$index]
  [$buffer findITerm Y] connect $driven
}
$port connect $driven
write_db $::env(CASE_DB)
