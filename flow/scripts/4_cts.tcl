# ------------------------------------------------------------------
# 4_cts.tcl
# Clock trees, link branches and post-tree repair
# ------------------------------------------------------------------

set stage_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl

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
# Sinks held off the tree builder
# ------------------------------------------------------------------

# The builder puts the SRAMs on a macro tree of their own, clocked well
# ahead of their registers, so their clock pins are hung on the
# register tree afterwards.
set sram_pins {}
foreach iterm [[$block findNet $core_root] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
detach_pins $sram_pins

# The divider flop sits on its own branch at the root, so that cfg_clk
# starts early enough to keep its insertion within budget.
# Synthesis leaves an inverter between the flop's QN and the buffer.
set divider [$block findInst u_clk_rst.u_divider_buf.u_cell]
while {[$divider findITerm CLK] eq "NULL"} {
  set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
}
set divider_pins [detach_pins [list [$divider findITerm CLK]]]

# The lane muxes and the forwarded-clock mux of each transmit group take
# core_clk as data, and a path that starts at a clock earns no credit
# for the buffers that it shares with the forwarded clock: 5% OCV on
# each side of a 900 ps tree cost up to 45 ps of the 47 ps window. So
# the muxes' clock pins (each AO22 and its inverter) are held off the
# tree and get a short branch of their own from the root. The output
# flops stay on the register tree.
foreach group {0 1 2 3} {
  set mux_pins($group) {}
  foreach iterm [group_loads $core_root u_link_tx$group.] {
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend mux_pins($group) $iterm
    }
  }
  if {[llength $mux_pins($group)] != 68} {
    utl::error FLW 704 "Transmit group $group has [llength $mux_pins($group)] mux clock pins."
  }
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
# Clock gates
# ------------------------------------------------------------------

# Synthesis maps every clock gate to the weakest LVT gate. Each gate
# drives a sub-tree of its own, so its delay adds to the insertion of
# nine in ten registers: the gates become SLVT, and those with more than
# 32 registers behind them get four times the drive.
proc gate_sinks {inst} {
  set count 0
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        incr count
      }
    }
  }
  return $count
}

set gate_counts {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [gate_sinks $inst]
  set size [expr {$sinks > 32 ? "ICGx4_ASAP7_75t_SL" : "ICGx2_ASAP7_75t_SL"}]
  $inst swapMaster [[ord::get_db] findMaster $size]
  dict incr gate_counts $size
}
utl::info FLW 703 "Clock gates resized: $gate_counts."
detailed_placement

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# Clock buffers are SLVT to keep insertion within budget. The builder's
# default rule on the root nets stops timing repair later (ODB-0445), so
# no rule is applied.
set clock_buffer BUFx12_ASAP7_75t_SL
# Leaf clusters of up to 30 registers within 60 um, and clock gates in
# clusters of up to 16 within 60 um: the defaults gave gate clusters
# 176 um across, whose long leaf wires added to the gated registers'
# spread.
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 16 \
  -macro_clustering_max_diameter 60 \
  -apply_ndr none \
  -repair_clock_nets

# ------------------------------------------------------------------
# Branches and leaves
# ------------------------------------------------------------------

set branch_buffer BUFx16f_ASAP7_75t_SL

# The arrival at a buffer's output at the slow corner, for the log
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc slow_arrival {inst} {
  # The path iterators read arrivals as they stand, so the timing is
  # brought up to date first.
  sta::worst_slack_cmd max
  set pin [sta::find_pin "[$inst getName]/Y"]
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if {![dict exists $times {core_clk slow rise}]} {
    return ""
  }
  return [format %.1f [expr {[dict get $times {core_clk slow rise}] * 1e12}]]
}
utl::info FLW 705 "Register mean arrival at SS: [format %.1f [mean_clock_arrival core_clk slow]] ps."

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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_$index]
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

set root_box [[$block findInst u_clk_rst.u_core_mux.u_cell] getBBox]
set root_point [list [$root_box xMin] [$root_box yMin]]
foreach group {0 1 2 3} {
  set chain_end [add_chain $core_root $root_point [pins_center $mux_pins($group)] 80 \
    $branch_buffer tx_mux_chain$group]
  add_branch $chain_end $mux_pins($group) $branch_buffer tx_mux_leaf$group
}

# The lane and clock muxes, their inverters and the port buffers of the
# transmit groups become SLVT, and so does the root mux, whose delay the
# lanes and their clock share without credit: the lanes that switch
# through the inverter leave up to 25 ps before or after the clock, and
# faster cells shrink that spread along with their delays.
set root_mux [$block findInst u_clk_rst.u_core_mux.u_cell]
$root_mux swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$root_mux getMaster] getName] _ASAP7_75t_SL]]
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

foreach group {0 1 2 3} {
  add_branch $rx_root($group) $rx_pins($group) $branch_buffer rx_capture$group
}

# Each SRAM's clock pin taps the ungated tree about 50 ps ahead of the
# registers' mean, counting 1 ps for each micron of wire to the macro:
# data launched at the mean then meets the macros' hold, and the tag
# read gains that time for its compare. On the nearest register leaves,
# 40 to 90 ps after the mean, the write data missed hold by up to 184 ps
# at FF. The tree builder's delay chains are left alone, since a load
# on them moves every register behind them.
proc tree_buffers {root_name} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found $inst
        lappend nets $output
      }
    }
  }
  return $found
}

proc tap_for {buffers point target} {
  lassign $point x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach inst $buffers {
    if {[string match delaybuf* [$inst getName]] || [string match tx_mux_* [$inst getName]]} {
      continue
    }
    set arrival [slow_arrival $inst]
    if {$arrival eq ""} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {double(abs($inst_x - $x) + abs($inst_y - $y)) / $micron}]
    set cost [expr {abs($arrival - $target) + 1.0 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  return $best
}

estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk slow]
set tree [tree_buffers $core_root]
foreach pin $sram_pins {
  set tap [tap_for $tree [pins_center [list $pin]] [expr {$register_mean - 50.0}]]
  attach_pins [[[$tap findITerm Y] getNet] getName] [list $pin]
  utl::info FLW 707 "[[$pin getInst] getName] taps [$tap getName], which arrives at [slow_arrival $tap] ps."
}

attach_pins $core_root $divider_pins
set mux_box [[$block findInst u_clk_rst.u_core_mux.u_cell] getBBox]
$divider setLocation [$mux_box xMin] [$mux_box yMin]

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

repair_timing -setup -setup_margin 0
global_connect
detailed_placement
check_placement -verbose

# Hold is repaired by 4_cts_hold.tcl in a session with the fast corner
# alone: with both corners loaded, cfg_clk took the slow corner's
# latency up to its divider at FF too, and 11,228 endpoints missed hold
# against 5,269 with FF alone.
write_db $build_dir/4_2_cts_setup.odb
