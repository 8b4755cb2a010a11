# ------------------------------------------------------------------
# bad_spares.tcl
# Database copy with one spare cluster short
# ------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The NAND2 cells of the first grid cluster are removed, as a stitch
# step that sweeps undriven cells would do, one gate of the next loses
# its dont_touch, and its flop's clock pin is left open.
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_g00_nand2_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
[$block findInst spare_g02_nor2_0] setDoNotTouch 0
[[$block findInst spare_g02_dffhqn_0] findITerm CLK] disconnect
puts "removed $removed spare cells"
write_db $::env(CASE_DB)
