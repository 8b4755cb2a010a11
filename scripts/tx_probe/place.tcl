# ------------------------------------------------------------------
# place.tcl
# Floorplan and fixed placement of the probed group
# ------------------------------------------------------------------

set probe_dir   $::env(PROBE_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach vt {LVT SLVT} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_verilog $probe_dir/probe_top.v
link_design probe_top

initialize_floorplan -die_area {0 0 40 27} -core_area {2.7 2.7 37.3 24.3} -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set ports [open $probe_dir/ports.txt]
while {[gets $ports line] >= 0} {
  lassign $line name y
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
}
close $ports
place_pin -pin_name core_clk -layer M4 -location {40 13.5} -pin_size {0.24 0.024} -force_to_die_boundary
set index 0
foreach port [get_ports {hi* lo*}] {
  place_pin -pin_name [get_full_name $port] -layer M5 -location [list [expr {10 + 0.2 * $index}] 27] \
    -pin_size {0.024 0.24} -force_to_die_boundary
  incr index
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

set block [ord::get_db_block]

proc place_cell {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
}

source $probe_dir/place_cells.tcl

# Ties and anything left go to the middle for the legalizer
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    $inst setLocation 20000 20000
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement
write_db $probe_dir/probe.odb
