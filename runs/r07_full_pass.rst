========================
R07 First full pass
========================

R07 takes the trial netlist from synthesis to GDS with ``make final`` at 8 threads (commits 8b43f56 to 50b268c) and
runs the full sign-off with ``make signoff``. Synthesis and the floorplan are those of R04: 51,790 cells, core
261.576 x 163.620 um, die 266.976 x 169.020 um. Scan chains are stitched with the falling-edge flops first in each chain
and the cfg_clk divider at the end of its chain.

Clock tree
==========

The tree stage (``flow/scripts/4_cts.tcl``) changes four things against R06, each for a cause read in R06's paths:

- Clock gates become SLVT before the tree, ICGx4 behind more than 32 registers (94 gates) and ICGx2 otherwise (200),
  and the builder clusters leaves of up to 30 registers and gates of up to 16 within 60 um. On the placement of R04
  this moved the gated registers' spread (1st to 99th percentile) from 352-431 ps to 314-415 ps at SS.
- The transmit lane and clock muxes leave the register tree (design review item L1). Each group takes core_clk from
  the root mux over a chain of its own, one BUFx16f every 80 um, and the muxes, their inverters, the lane port buffers
  and the root mux are SLVT. The output flops stay on the register tree.
- Each SRAM clock pin taps the ungated tree where its arrival is about 50 ps ahead of the registers' mean. On the
  nearest register leaves the macros came 40 to 90 ps after the mean and the tag banks' write data missed hold by up
  to 184 ps at FF.
- Setup is repaired with both corners loaded, hold in a session with FF alone (``4_cts_hold.tcl``, 10 ps margin).

Tree stage, parasitics estimated from placement (``build/flow/reports/4_cts_tree_repaired.txt``):

==============  ======  =======  =======  =======  =======
Clock           Corner  Min      Max      Mean     Sinks
==============  ======  =======  =======  =======  =======
core_clk        SS      99 ps    529 ps   397 ps   11,174
core_clk        FF      57 ps    351 ps   253 ps   11,174
cfg_clk         SS      428 ps   465 ps   436 ps   66
cfg_clk         FF      372 ps   406 ps   379 ps   66
==============  ======  =======  =======  =======  =======

The 99 ps sink is the cfg_clk divider on its branch at the root, which the project's clock-tree check counts as the
start of cfg_clk. Setup after the repair at both corners was +0.27 ps. The hold repair at FF alone found 10,202
endpoints below its 10 ps margin, most of them scan inputs one flop behind another, and inserted 11,333 buffers
(+3.4% area), leaving -74 ps on a synchronizer's scan input. With FF alone it also buffered the shared trunk of the
input db_cmd_ready, whose paths then missed setup at SS by 263 ps: hold repair without the slow corner is not safe on
input paths, which is why the later ECO loads both corners.

Global route
============

Global route had no overflow (22% of the resources used, M7 1.3%). Two rounds of setup repair, each followed by an
incremental route of the changed nets, took setup from -263 ps through -56.7 ps to +0.1 ps at both corners on
global-route parasitics; a full route from the start after the first repair had lost it again (-151.7 ps, the
high-fanout payload nets of the tag pipeline). Hold is not repaired at global route: on its parasitics the repair had
not finished its first pass after 15 minutes.

Detailed route, final views and GDS
===================================

Detailed routing on M2 to M7 ran 26 minutes on 8 threads and ended with no violation (718,062 vias, 667,084 um of
signal wire, none on M8 or M9). The first attempt was lost when the fill stopped with DPL-0050: rows with SLVT cells
need SLVT fillers. The route stage now writes ``5_route_unfilled.odb`` before fill and offers both flavors. The
sign-off netlist reader then refused the final netlist, since the tree stage named each transmit chain buffer like the
net that it drives (``tx_mux_chain0_0``); the final stage renames those ten buffers.

A timing ECO on the routed database (repair on extracted parasitics, then an incremental route) was tried twice and
did not land: with the guides of the routed database, repair_timing stopped with GRT-0232 (routing congestion too high)
inside the resizer's incremental route, and with placement estimates instead it found 15,947 hold endpoints and only
2 of the 248 slew misses that sign-off reports, so it was stopped.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` (``signoff run signoff/dollarbird_vct.toml -j 8 --record``, then the project's
own checks) on ``6_final.odb`` and ``6_final.gds``, both modes, SS, TT and FF with extracted parasitics. The run wrote
``runs/signoff.csv``. Verdict: SIGNOFF FAIL, 22 checks passed, failed: rtl, structure, crossings, slack, clocks,
electrical. Structure and crossings then passed in a run of their own (``--only structure,crossings,clocks``) with the
two entries that the first run asked for: the AXI4-Lite inputs that no register reads, and the receive groups' scan
chain ends. In that run the clocks check's only miss is the clock-pin slew; the divider's port skew passes as a listed
offset.

==================================  =============================================================================
Check                               R07
==================================  =============================================================================
lock, design, bench, coverage       pass; coverage 708 of 708 lines, 301 of 301 branches
mutants, gatesim, size, equiv       pass; 30 of 30 and 20 of 20 mutants; bench on both netlists from 3 seeds and
                                    all ones; final netlist proved equal to the synthesized one
rtl                                 fail: 4 outputs, 4,046 registers and 6 macro inputs not shown equal to the RTL
placement, macros, grid, routing    pass; 0 router violations, no open or short
drc, lvs                            pass (the deck's markers in the 17 rules that stock blocks break are not judged)
power, ir                           pass; 58.4 mW on the workload at TT; drop 2.98% on VDD, 1.94% on VSS (limit 3%)
corners, parasitics, sdc            pass
constrained, exceptions             pass
slack                               fail, see below
clocks                              fail: clock-pin slew 97.0 ps at TT against 60 ps (199 pins)
electrical                          fail: 248 slew and 2 capacitance misses at SS; 17 ports without a buffer
==================================  =============================================================================

========================  ============  ============  ============
Slack (ps)                SS            TT            FF
========================  ============  ============  ============
setup, func               -49.2         +144 (*)      +214 (*)
hold, func                -91.5         -81.4         -75.8
output setup, func        -53.7         -40.9         -34.0
output hold, func         -30.8         -42.8         -52.0
setup, shift              +2,335        +2,443        +2,503
hold, shift               -193.6        -164.5        -151.6
output hold, shift        -124.5        -100.6        -87.5
========================  ============  ============  ============

(*) register paths only; the func setup figures of TT and FF in the report's summary include the transmit outputs.

The worst paths of each mode and corner are in ``runs/r07_worst_paths.txt``. Three readings decide the next run:

- Func hold: the worst path is one scan hop, u_resp.tx_flit[77] to the scan input of u_resp.restart_number[1], whose
  launch comes through a clock gate at 329 ps and whose capture comes through the tree builder's root delay chain and
  the ungated register tree at 499 ps at SS. That tree's level-1 net (clkbuf_1_0_0_clk_regs) carries 111 fF with a
  115 ps slew, much of it the three SRAM clock pins that were tapped onto it.
- Shift hold: in shift every domain runs on scan_clk, so the receive groups' pointer synchronizers are ordinary
  paths, launched at about 150 ps through a receive tree and captured at about 450 ps through the core tree. The flow
  repairs hold with the func constraints only.
- Transmit window: data minus clock at tx_valid3 is +63 ps at SS. The root mux, the group's chain and its leaf (245 ps
  shared, no credit) give about 25 ps of OCV; the lane's inverter path and the rise of its port buffer give the rest.

Project's own checks (``make own-checks``, same database, extracted parasitics)
===============================================================================

==============================  ===========  ================  ================
Target                          Limit        SS                FF
==============================  ===========  ================  ================
core_clk insertion              350 ps       527 ps            348 ps
core_clk skew                   80 ps        199 ps            144 ps
cfg_clk insertion               420 ps       548 ps            326 ps
cfg_clk skew                    80 ps        41 ps             37 ps
receive spread per group        40 ps        13.6 to 45.8 ps   6.4 to 21.0 ps
transmit window (nominal)       -37 to +9.7  -17.5 to +8.8 ps  -20.1 to +6.5 ps
SLVT share                      28%          7.24% of 66,196 cells
utilization at the floorplan    54% +/- 2    54.53%
scan shift                      all chains   16 chains, 13,692 flops pass
four-state after reset          no unknown   pass, 3 runs
==============================  ===========  ================  ================

The transmit window script measures nominal offsets without OCV and passes; sign-off's output timing, with OCV and no
credit for the shared clock path, does not. Both stand in the record.

Layout
======

.. image:: final.png

``runs/final.png`` is drawn by ``flow/scripts/6_picture.tcl`` from ``6_final.odb`` (supply nets hidden): the four tag
banks on the south edge, the victim-buffer macros and register files on the north edge, the link groups on the west
edge and the data-bank port on the east edge.
