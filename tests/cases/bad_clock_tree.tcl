# ------------------------------------------------------------------
# bad_clock_tree.tcl
# Database copy with one cfg_clk sink behind a delay chain
# ------------------------------------------------------------------

read_db $::env(CHECK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

# The clock pin of one CONTROL flop is fed through sixteen buffers placed
# on the flop. That adds some 200 ps to its insertion, which makes it the
# latest cfg_clk sink before and after the tree.
foreach inst [$block getInsts] {
  if {[string match {u_cfg.control*} [$inst getName]]} {
    set sink $inst
    break
  }
}
set clock_pin [$sink findITerm CLK]
set driven [$clock_pin getNet]
$clock_pin disconnect
lassign [$sink getLocation] x y
for {set index 0} {$index < 16} {incr index} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] case_clock_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block case_clock_delay_$index]
  [$buffer findITerm Y] connect $driven
}
$clock_pin connect $driven
puts "delayed the clock of [$sink getName]"
write_db $::env(CASE_DB)
