# ------------------------------------------------------------------
# ir_estimate.tcl
# Static drop of the placed grid with macro power added
# ------------------------------------------------------------------

set stage_corners {slow}
source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_place.odb
source [file dirname [info script]]/constraints.tcl
load_parasitics
estimate_parasitics -placement

# The SRAM models carry no power, so each macro gets the estimate of
# the specification on top of the cells' own.
set macro_power {
  fakeram7_256x256   3.0e-3
  fakeram7_64x256    2.0e-3
  fakeregfile_128x64 0.8e-3
  fakeregfile_64x64  0.8e-3
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set report [open $build_dir/reports/3_place_ir.txt w]
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -corner slow
  set text [utl::teeStringEnd]
  puts $report $text
}
report_power > $build_dir/reports/3_place_power.txt
close $report
