# ------------------------------------------------------------------
# floorplan.tcl
# Core outline, scan flops, macros, regions, pins and grid
# ------------------------------------------------------------------

# The fences and the tie repair query the timing graph at one corner.
set stage_corners {slow}
source [file dirname [info script]]/setup.tcl

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_verilog $build_dir/1_synth.v
link_design $design_name
source [file dirname [info script]]/constraints.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Core outline
# ------------------------------------------------------------------

# The outline is frozen: 261.576 x 163.620 um of core, sized at RTL
# freeze for the synthesized cells, an allowance for the larger scan
# flops and the macros at the starting utilization and aspect below.
# The utilization that the netlist gives in it is reported.
set utilization    0.54
set aspect_ratio   1.6
set scan_allowance 0.10
set core_margin    2.7
set core_width     261.576
set core_height    163.620

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set starting_utilization [expr {($cell_area * (1.0 + $scan_allowance) + $macro_area) / ($core_width * $core_height)}]
if {abs($starting_utilization - $utilization) > 0.02 || abs($core_width / $core_height - $aspect_ratio) > 0.02} {
  utl::warn FLW 105 "The netlist fills the frozen core to [format %.1f [expr {100.0 * $starting_utilization}]]%."
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
load_parasitics

set report [open $build_dir/reports/2_floorplan_area.txt w]
puts $report [format "synthesized cell area  %10.1f um2" $cell_area]
puts $report [format "macro area             %10.1f um2" $macro_area]
puts $report [format "core                   %7.3f x %7.3f um" $core_width $core_height]
puts $report [format "die                    %7.3f x %7.3f um" $die_width $die_height]
puts $report [format "starting utilization   %10.1f %%" [expr {100.0 * $starting_utilization}]]
close $report

# ------------------------------------------------------------------
# Floorplan steps
# ------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/scan_swap.tcl
source $script_dir/macros.tcl
source $script_dir/regions.tcl
source $script_dir/pins.tcl
source $script_dir/pdn.tcl

# ------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------

repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
global_connect

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

report_design_area
write_db $build_dir/2_floorplan.odb
