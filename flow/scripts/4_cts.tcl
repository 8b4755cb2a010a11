# ------------------------------------------------------------------
# 4_cts.tcl
# Clock trees, link branches and post-tree repair
# ------------------------------------------------------------------

set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl

source [file dirname [info script]]/clock_tree.tcl

read_db $build_dir/3_place.odb
source [file dirname [info script]]/constraints.tcl
load_parasitics
set_dont_use $flow_dont_use

# The platform estimates clock wires at 51 ohm/um. The trunks are
# routed on M5, which has 19.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------
# Clock net edits
# ------------------------------------------------------------------

proc group_loads {net_name prefix} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] && [string first $prefix [[$iterm getInst] getName]] == 0} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc detach_pins {iterms} {
  foreach iterm $iterms {
    $iterm disconnect
  }
  return $iterms
}

proc attach_pins {net_name iterms} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm $iterms {
    $iterm connect $net
  }
}

proc pins_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# One buffer from input_name to the given pins, placed at their center
proc add_branch {input_name iterms master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $input_name]
  [$buffer findITerm Y] connect $net
  attach_pins $name $iterms
  $buffer setLocation {*}[pins_center $iterms]
  $buffer setPlacementStatus PLACED
  utl::info FLW 701 "Branch $name: [llength $iterms] pins from $input_name."
}

set block [ord::get_db_block]
set core_root [[[$block findInst u_clk_rst.u_core_mux.u_cell] findITerm Y] getNet]
set core_root [$core_root getName]

# ------------------------------------------------------------------
# Sinks held off the distribution
# ------------------------------------------------------------------

# SRAM clock pins join the distribution after it is built.
set sram_pins {}
foreach iterm [[$block findNet $core_root] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
detach_pins $sram_pins

# The divider flop takes the clock from the root mux itself. Behind the
# trunk buffer (run R09), cfg_clk's registers ended 99.7 ps after the
# earliest core_clk register at SS, against the 80 ps that the skew
# target allows across both clocks. Synthesis leaves an inverter between
# the flop's QN and the buffer.
set divider [$block findInst u_clk_rst.u_divider_buf.u_cell]
while {[$divider findITerm CLK] eq "NULL"} {
  set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
}
set divider_pins [detach_pins [list [$divider findITerm CLK]]]

# Lane muxes that take core_clk as data (through the select gate of
# each lane) are held off the register tree and fed by a chain of their
# own (design review L1).
set tx_muxes 0
foreach group {0 1 2 3} {
  set mux_pins($group) {}
  foreach iterm [group_loads $core_root u_link_tx$group.] {
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend mux_pins($group) $iterm
    }
  }
  incr tx_muxes [llength $mux_pins($group)]
  detach_pins $mux_pins($group)
}

# Receive capture flops of each group hang on a short branch right
# after the scan mux. The elastic buffer keeps its own tree.
foreach group {0 1 2 3} {
  set rx_mux [$block findInst u_clk_rst.u_rx${group}_mux.u_cell]
  set rx_root($group) [[[$rx_mux findITerm Y] getNet] getName]
  set capture {}
  foreach iterm [group_loads $rx_root($group) u_link_rx$group.] {
    if {[regexp {^u_link_rx[0-3]\.(rise|fall)_} [[$iterm getInst] getName]]} {
      lappend capture $iterm
    }
  }
  if {[llength $capture] != 66} {
    utl::error FLW 702 "Receive group $group has [llength $capture] capture flops on its clock."
  }
  set rx_pins($group) [detach_pins $capture]

  # The mux goes beside its capture flops, and the legalizer moves it
  # out of the fence.
  $rx_mux setLocation {*}[pins_center $capture]
}

# ------------------------------------------------------------------
# Distribution
# ------------------------------------------------------------------

# The scan muxes at the clock roots are SLVT, since their delay adds to
# every register's insertion.
foreach mux {core cfg rx0 rx1 rx2 rx3} {
  set inst [$block findInst u_clk_rst.u_${mux}_mux.u_cell]
  $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
}

# Every register of a domain passes the same stages: the root mux, a
# buffer at the center of the domain, levels of four-way branching to
# taps, and a leaf driver, which is a clock gate or a buffer beside at
# most 20 registers. Gates whose registers lie apart are split into one
# copy for each cluster. The stage count and its delay budget are
# derived in the specification.
set leaf_size 20
set tap_load  24
set micron    [$block getDbUnitsPerMicron]
set leaf_span [expr {30 * $micron}]
set tap_span  [expr {50 * $micron}]
set core_taps [build_clock_tree $core_root core $leaf_size $tap_load]
set cfg_root [[[[$block findInst u_clk_rst.u_cfg_mux.u_cell] findITerm Y] getNet] getName]
build_clock_tree $cfg_root cfg $leaf_size $tap_load
foreach group {0 1 2 3} {
  build_clock_tree $rx_root($group) rx$group $leaf_size $tap_load
}

set branch_buffer BUFx16f_ASAP7_75t_SL
foreach group {0 1 2 3} {
  add_branch $rx_root($group) $rx_pins($group) $branch_buffer rx_capture$group
}

attach_pins $core_root $divider_pins

# Each SRAM clock pin gets a buffer of its own beside it, fed from the
# nearest tap, so that it passes as many stages as a register: a tap
# that drove a macro's clock pin itself was slowed for all its gates.
# Fed one level higher (run R08), the macros ran a stage ahead of their
# registers, and a victim buffer's clock pin set core_clk's skew at
# 88.7 ps at SS. The light load of a single pin still leaves the
# macros a few picoseconds ahead, which gives their inputs hold margin.
set index 0
foreach pin $sram_pins {
  set point [iterm_point $pin]
  set tap [nearest_tap $core_taps [lrange $point 0 1]]
  set net [new_clock_net sram_clock_$index]
  new_buffer BUFx12_ASAP7_75t_SL sram_clock_${index}_buffer [[$tap findITerm Y] getNet] $net [lrange $point 0 1]
  $pin connect $net
  utl::info FLW 707 "[[$pin getInst] getName]/[[$pin getMTerm] getName] on sram_clock_$index, beside [$tap getName]."
  incr index
}

# ------------------------------------------------------------------
# Transmit lane muxes
# ------------------------------------------------------------------

# The transmit muxes' branch: for each group a chain of buffers from
# the root mux, about 80 um apart on the way to the group, ends in a leaf
# buffer at the group's muxes. As one star net from the root, its wires
# alone took 130 ps, which the OCV on a clock that is data doubles.
proc add_chain {input_name from to step master_name name} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil(double($length) / ($step * $micron))))}]
  set net_name $input_name
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_${index}_buffer]
    set net [odb::dbNet_create $block ${name}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($from_x + $fraction * ($to_x - $from_x))}] \
      [expr {int($from_y + $fraction * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    set net_name ${name}_$index
  }
  return $net_name
}

if {$tx_muxes > 0} {
  set root_box [[$block findInst u_clk_rst.u_core_mux.u_cell] getBBox]
  set root_point [list [$root_box xMin] [$root_box yMin]]
  foreach group {0 1 2 3} {
    set chain_end [add_chain core_trunk $root_point [pins_center $mux_pins($group)] 80 \
      $branch_buffer tx_mux_chain$group]
    add_branch $chain_end $mux_pins($group) $branch_buffer tx_mux_leaf$group
  }

  # The lane and clock muxes, their inverters and the port buffers of the
  # transmit groups become SLVT: the lanes that switch through the
  # inverter leave up to 25 ps before or after the clock, and faster
  # cells shrink that spread along with their delays.
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set is_mux_cell [regexp {^u_link_tx[0-3]\.(g_lane\\?\[[0-9]+\\?\]\.)?u_(data|valid|fclk)_out\.} [$inst getName]]
    set is_port_buffer 0
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach bterm [$output getBTerms] {
          if {[regexp {^tx_(data|valid|fclk)} [$bterm getName]]} {
            set is_port_buffer 1
          }
        }
      }
    }
    if {!$is_mux_cell && !$is_port_buffer} {
      continue
    }
    set fast_name [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL]
    if {$is_port_buffer} {
      set fast_name BUFx6f_ASAP7_75t_SL
    }
    set fast [[ord::get_db] findMaster $fast_name]
    if {$fast eq "NULL"} {
      utl::error FLW 709 "No master $fast_name for [$inst getName]."
    }
    $inst swapMaster $fast
    incr swapped
  }
  utl::info FLW 710 "Transmit mux cells and port buffers made SLVT: $swapped."
}

# ------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------

# The copies of a split gate share the test enable net of the gate, and
# the placement's repair had buffered that net for the gates alone. In
# run R08 up to 90 enable pins across the core hung on one net, and 133
# of them saw up to 0.44 ns of slew at SS. Each group of at most 12
# nearby enable pins gets a buffer of its own, which repair_design then
# drives like any other load.
set enable_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict lappend enable_pins [$net getName] [$inst findITerm SE]
    }
  }
}
set enable_index 0
dict for {net_name pins} $enable_pins {
  if {[llength $pins] <= 12} {
    continue
  }
  set net [$block findNet $net_name]
  foreach cluster [cluster_points [lmap iterm $pins {iterm_point $iterm}] 12 $tap_span] {
    set output [odb::dbNet_create $block scan_enable_$enable_index]
    new_buffer BUFx4_ASAP7_75t_L scan_enable_${enable_index}_buffer $net $output [points_center $cluster]
    move_loads $cluster $output
    incr enable_index
  }
}
utl::info FLW 711 "Clock gate test enables: $enable_index buffers."

# ------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------

# The leaf drivers are sized by measured arrival, with the constraints
# of the built tree read and the clocks propagated.
global_connect
detailed_placement
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
set_propagated_clock [all_clocks]
trim_leaf_drivers core_clk tap  10.0 2
trim_leaf_drivers core_clk leaf 10.0 3

global_connect
detailed_placement
check_placement

# ------------------------------------------------------------------
# Constraints with the tree built
# ------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree $build_dir/reports/4_cts_tree.txt
write_db $build_dir/4_1_cts_tree.odb

# ------------------------------------------------------------------
# Setup repair at both corners
# ------------------------------------------------------------------

# Where core_clk is the data of the lane muxes, both corners loaded
# together give the forwarded clock a mix of their latencies, and repair
# stops in the timer on those paths. They are cut for repair, as before
# the tree, and judged one corner at a time at sign-off.
set_false_path -from [get_ports core_clk] -to [get_ports {tx_data* tx_valid*}]

# Slew and capacitance first: the placement's repair saw no tree, and
# sign-off found 248 slew misses where only placement had repaired.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
global_connect
detailed_placement
check_placement -verbose

# Hold is repaired by 4_cts_hold.tcl in a session with the fast corner
# alone: with both corners loaded, cfg_clk took the slow corner's
# latency up to its divider at FF too, and 11,228 endpoints missed hold
# against 5,269 with FF alone.
write_db $build_dir/4_2_cts_setup.odb
