# ------------------------------------------------------------------
# 4_cts_hold_shift.tcl
# Hold repair after the tree, in scan shift
# ------------------------------------------------------------------

set hold_mode shift
source [file dirname [info script]]/4_cts_hold.tcl
