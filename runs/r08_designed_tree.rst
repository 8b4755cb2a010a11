=========================================
R08 Designed clock tree, second full pass
=========================================

R08 rebuilds the frozen design from synthesis with three changes (commits e70b120 and 7d8ed9a), routes it and runs the
full sign-off: the synthesis that keeps one flop row per register word, the designed clock distribution in place of the
tree builder, and hold repair in both modes with both corners loaded. ``make cts`` at 8 threads, parasitics estimated
from placement for the tree stage.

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

Detailed route and sign-off
===========================

Detailed routing ended with 0 violations in about 12 minutes at 8 threads, and the final stage wrote the GDS.
``signoff run signoff/dollarbird_vct.toml -j 8 --record`` on ``6_final.odb`` (both modes, SS, TT and FF, extracted)
ended in SIGNOFF FAIL with 22 checks passed. rtl now passes (the final netlist is proved equal to the RTL), and so do
crossings, structure, equiv, gatesim, coverage, mutants, bench, power, ir, drc, lvs, sdc, constrained and exceptions.
rebuilt failed in that run because the views were committed after it started; ``--only rebuilt`` then passed 9 of 9
(``build/signoff/r08_rebuilt``). The failures and open items are these.

====================================  ==========================================  ====================================
Item                                  R07                                         R08
====================================  ==========================================  ====================================
setup, func, SS                       -49.2 ps, 65 endpoints                      -14.8 ps, 9 endpoints
hold, func, SS / TT / FF              -91.5 / -81.4 / -75.8 ps                    -1.7 ps / pass / -9.4 ps
hold, shift, SS / TT / FF             -193.6 / -164.5 / -151.6 ps                 -1.7 / -5.0 / -12.2 ps
output setup, func, SS (window)       -53.7 ps                                    -49.5 ps
output hold, func, SS / FF            -30.8 / -52.0 ps (divider at scan_out[6])  -37.0 / -26.3 ps (lanes only)
output hold, shift, SS                -124.5 ps (transmit lanes)                  -78.4 ps (cfg_clk_out and lanes)
clock-pin slew at TT                  97.0 ps, 199 pins                           107.0 ps, 908 pins
signal slew at SS                     248 pins, 0.499 ns                          261 pins, 0.433 ns (clock-gate SE)
capacitance                           2 to 4 pins                                 pass
ports without a buffer                17                                          pass
rtl                                   fail                                        pass
routing                               pass                                        1 corner-spacing marker on M3
die_area_um2 goal                     (not a goal then)                           45,025 um2, outline not frozen
====================================  ==========================================  ====================================

The project's own checks (``make own-checks`` on the same database, extracted):

==============================  ===========  ================  ================  ================
Target                          Limit        R07 SS            R08 SS            R08 FF
==============================  ===========  ================  ================  ================
core_clk insertion              350 ps       527 ps            319.8 ps          221.0 ps
core_clk skew                   80 ps        199 ps            88.7 ps           67.8 ps
cfg_clk insertion               420 ps       548 ps            360.8 ps          202.9 ps
cfg_clk to core_clk skew        80 ps        (not listed)      129.7 ps          67.8 ps
receive spread per group        40 ps        13.6 to 45.8 ps   10.3 to 17.6 ps   8.7 to 11.5 ps
transmit window (nominal)       -37 to +9.7  -17.5 to +8.8 ps  -31.1 to +9.1 ps  -35.3 to +8.5 ps
SLVT share                      28%          7.24%             10.17%
scan shift, four-state          pass         pass              pass (13,717 flops)
==============================  ===========  ================  ================  ================

Three findings decide the next run. The core_clk skew at SS is set by the victim-buffer macro's clock pin, which
its own buffer feeds one leaf stage ahead of the registers, so the macros should be fed at the leaf level. The trim
makes early leaf drivers weaker without a slew bound, which leaves 908 clock pins over 60 ps at TT. The split clock
gates share the scan_en net, which now reaches about 1,400 SE pins unbuffered (0.433 ns). The outline came out
266.814 x 168.750 um because the floorplan script still sized the core from the cell area; it now takes the frozen
outline.

Not done
========

A routed-database ECO, which the remaining hold and setup misses and the M3 marker need. The receive groups keep
their branch per group without matched lane delays (design review F9); their spread passes at both corners. The transmit lanes keep the AO22 muxes on
their chains (runs/r08_transmit_probe.rst).
