# ------------------------------------------------------------------
# bad_clock_tree.tcl
# Database copy with a delayed, an unclocked and a tied clock pin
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

# COUNT_CLEAR's flop takes its clock from an inverter on a tie cell, so
# no clock reaches it, and a STATUS read flop gets a tie cell straight
# on its clock pin, as a spare flop has. Only the first may fail.
proc tie_off {block db inst name through_inverter} {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  lassign [$inst getLocation] x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${name}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $net
  if {$through_inverter} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] ${name}_inverter]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clock]
    [$inverter findITerm Y] connect $net
  }
  $clock_pin connect $net
}
foreach {pattern name through_inverter} {u_cfg.count_clear* case_unclocked 1 u_cfg.cfg_rvalid* case_tied 0} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      tie_off $block $db $inst $name $through_inverter
      puts "tied off the clock of [$inst getName], through an inverter: $through_inverter"
      break
    }
  }
}
write_db $::env(CASE_DB)
