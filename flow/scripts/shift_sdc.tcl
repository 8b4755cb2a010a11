# ------------------------------------------------------------------
# shift_sdc.tcl
# Shift constraints read with every register clocked
# ------------------------------------------------------------------

# The shift constraints hold scan_en at 1. A clock gate whose SE is held
# at 1 passes no clock edge in OpenSTA, so the registers behind the
# gates are left untimed, and the mean arrival of scan_clk, from which
# the tester's ports count, leaves them out. That mean was 13 ps early
# at FF on R10's final database (a register of link group 1 at 183.0 ps,
# where sign-off counts from one at 196.0 ps), which read the AXI4-Lite
# outputs' shift hold 13 ps better than sign-off (-48.7 against
# -61.6 ps). While the constraints are read here, that one constant goes
# to the SE pins of the scan flops instead of the port: every flop
# shifts as in the mode, and the clock gates' SE is left free, so that
# they pass scan_clk as the gates do with SE at 1. The mean arrival is
# then taken with every register clocked, as sign-off takes it.
proc read_shift_sdc {sdc_file} {
  set ::shift_sdc_moved 0
  rename ::set_case_analysis ::shift_sdc_set_case_analysis
  proc ::set_case_analysis {value objects} {
    if {$value eq "1" && [llength $objects] == 1 && [get_full_name [lindex $objects 0]] eq "scan_en"} {
      set objects [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
      if {[llength $objects] == 0} {
        error "shift_sdc: no scan flop found for scan_en's constant"
      }
      incr ::shift_sdc_moved
    }
    ::shift_sdc_set_case_analysis $value $objects
  }
  set failed [catch {uplevel #0 [list read_sdc $sdc_file]} message]
  rename ::set_case_analysis ""
  rename ::shift_sdc_set_case_analysis ::set_case_analysis
  if {$failed} {
    error $message
  }
  if {$::shift_sdc_moved != 1} {
    error "shift_sdc: $sdc_file held scan_en at 1 $::shift_sdc_moved times, once expected"
  }
}
