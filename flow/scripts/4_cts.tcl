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

# Buffers of a tree that drive register clock pins, found from the root
# net through buffers only. Buffers that drive only clock gates and
# further buffers lie higher up and are passed through.
proc leaf_buffers {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }

      # Dummy loads of the tree builder drive nothing.
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      foreach load [$output getITerms] {
        set master [[[$load getInst] getMaster] getName]
        if {[$load isInputSignal] && ![string match BUF* $master] && ![string match ICG* $master]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

proc nearest_leaf {leaves point} {
  lassign $point x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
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

# Transmit output flops, their lane muxes and the forwarded-clock mux
# of each group share one leaf.
foreach group {0 1 2 3} {
  set tx_pins($group) [detach_pins [group_loads $core_root u_link_tx$group.]]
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
# Clock trees
# ------------------------------------------------------------------

# Clock buffers are SLVT to keep insertion within budget. The builder's
# default rule on the root nets stops timing repair later (ODB-0445), so
# no rule is applied.
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets

# ------------------------------------------------------------------
# Branches and leaves
# ------------------------------------------------------------------

set branch_buffer BUFx16f_ASAP7_75t_SL
set leaves [leaf_buffers $core_root]

# Each transmit leaf hangs below the nearest register leaf, one buffer
# later than the mean, since a level above can span half the die.
foreach group {0 1 2 3} {
  set leaf [nearest_leaf $leaves [pins_center $tx_pins($group)]]
  set input [[[$leaf findITerm Y] getNet] getName]
  add_branch $input $tx_pins($group) $branch_buffer tx_leaf$group
}

foreach group {0 1 2 3} {
  add_branch $rx_root($group) $rx_pins($group) $branch_buffer rx_capture$group
}

foreach pin $sram_pins {
  set leaf [nearest_leaf $leaves [pins_center [list $pin]]]
  attach_pins [[[$leaf findITerm Y] getNet] getName] [list $pin]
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
# Timing repair at both corners
# ------------------------------------------------------------------

# Where core_clk is the data of the lane muxes, both corners loaded
# together give the forwarded clock a mix of their latencies, and repair
# stops in the timer on those paths. They are cut for repair, as before
# the tree, and judged one corner at a time at sign-off.
set_false_path -from [get_ports core_clk] -to [get_ports {tx_data* tx_valid*}]

set hold_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

write_db $build_dir/4_cts.odb

estimate_parasitics -placement
report_tree $build_dir/reports/4_cts_tree_repaired.txt
report_stage_timing $build_dir/reports/4_cts_timing.txt
