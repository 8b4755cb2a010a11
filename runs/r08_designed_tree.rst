=====================================
R08 Designed clock tree, tree stage
=====================================

R08 rebuilds the frozen design from synthesis with three changes (commits e70b120 and 7d8ed9a) and stops after the
tree stage: the synthesis that keeps one flop row per register word, the designed clock distribution in place of the
tree builder, and hold repair in both modes with both corners loaded. ``make cts`` at 8 threads, parasitics estimated
from placement. Global route, detailed route and sign-off have not been run on it yet.

Cause
=====

In R07 the tree builder put the clock gates on a tree of their own and balanced the free registers against it with a
chain of six delay buffers at the root (``delaybuf_34_core_clk`` to ``delaybuf_39_core_clk``, 127 ps at SS). The root
mux drove six loads 85 um apart (87 ps, slew 181 ps). A gated register passed nine stages and a free one twelve, and
the registers arrived between 300 and 530 ps at SS. The worst func hold path of R07 was one scan hop from a gated to
a free register across that skew.

Fix
===

``flow/scripts/clock_tree.tcl`` builds every domain with the same stages for every register:

- the root mux, which drives only a BUFx16f beside it (the trunk buffer), whose wire runs to a BUFx16f at the center of
  the domain's leaf drivers;
- two levels of four-way branching, each cutting the box of the leaf drivers at its middle, with one BUFx12 at the
  center of each quarter's leaf drivers (a node that feeds more than four branches gets BUFx16f or BUFx24);
- taps of at most 24 leaf drivers within 50 um, sized by their count;
- a leaf driver beside at most 20 registers within 30 um: a clock gate, or a buffer for free registers. A clock gate
  whose registers lie apart is split into one copy for each cluster, sharing its enables. Sign-off's equiv check
  passed on a layout with one gate split in this way (``--only equiv`` on R07's database with the split applied).
- SRAM clock pins on buffers of their own, fed from the level above the taps, one leaf stage ahead of the registers.

Taps and leaf drivers are then sized in five rounds by the measured arrival of their registers at SS: one step
stronger when the mean is more than 10 ps late, one weaker when more than 10 ps early. The divider flop takes its clock
from the trunk buffer. repair_design now runs after the tree.

Figures
=======

``build/flow/reports/4_cts_tree_repaired.txt`` (the flow's tree report, clock wires estimated on M5, after the hold
repair), against R07 at the same stage:

==============  ======  =================  ======  =================  ======
Clock           Corner  R07 min to max     R07     R08 min to max     R08
                                           mean                       mean
==============  ======  =================  ======  =================  ======
core_clk        SS      99 to 529 ps       397 ps  65 to 327 ps       301 ps
core_clk        FF      57 to 351 ps       253 ps  41 to 228 ps       207 ps
cfg_clk         SS      428 to 465 ps      436 ps  318 to 355 ps      340 ps
cfg_clk         FF      372 to 406 ps      379 ps  243 to 270 ps      262 ps
==============  ======  =================  ======  =================  ======

The minimum of core_clk is the divider flop (67 ps at SS). The register distribution of core_clk at SS in the tree
session before repair: 291 registers between 260 and 280 ps, 10,567 between 280 and 320 ps, 304 above 320 ps.

The project's clock-tree check (``make check-clock-tree`` on ``4_1_cts_tree.odb``) estimates clock wires with the
platform's own clock RC (51 ohm/um, against 19 on M5), and reads core_clk 253 to 400 ps at SS and 175 to 306 ps at
FF, skew 147 and 131 ps; cfg_clk 432 to 488 ps at SS. R07's check on the extracted layout agreed with the flow's M5
estimate within 2 ps (527 against 529 ps), so the routed, extracted figures decide, and they are not measured yet.

Hold after the tree, func, both corners: 5,665 endpoints below the 10 ps margin (R07, FF alone: 10,202) took 6,192
buffers (R07: 11,333). What remains is -52.1 ps on the transmit output registers to the lanes of group 3 (the
transmit window, with the corners' latencies mixed on the forwarded clock). Setup after the stage: -10.1 ps on the
input db_cmd_ready. In shift, 35 endpoints took 93 buffers and the stage ended at -75.8 ps; that path was not read.

Global route
============

Global route had no overflow (21.4% of the resources, 745,659 um of wire). The first of the two setup repair rounds
found 379 endpoints and left +0.1 ps, the second found none (``build/flow/reports/5_1_grt_timing.txt``, both corners,
global-route parasitics). Hold at global route is -65.4 ps, and only the transmit output registers to the lanes miss
(groups 3 and 2), as at the tree stage.

Not done
========

Detailed route, extraction, sign-off and the own checks on the routed layout. The receive groups keep
their branch per group without the matched lane delays of design review F9. The transmit lanes keep the AO22 muxes on
their chains (runs/r08_transmit_probe.rst).
