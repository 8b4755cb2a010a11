===============================================================
R26 and R27 Layout from the mended clock and reset unit (1.4)
===============================================================

Release 1.3's cfg_clk divider stopped eight core cycles after the core reset rose, counted by an unreset shift
register, and from some power-up states it stopped before the configuration domain had taken its reset. The clock and
reset unit now keeps cfg_clk running through every reset and stops only the forwarded copy (specification, section
3.2). The unit's RTL changed, so the layout was built again from it (R26, the base with spares) and ECO 1 was made
again on that base in the metal layers (R27).

Run
===

R26 is ``make final THREADS=8`` on an empty build folder from the mended RTL, restarted at the stage that changed
after each of the three stops below, then ``make -j4 views`` and ``make views-commit``, ``signoff run
signoff/dollarbird_vct.toml -j 4 --record``, ``make own-checks`` and ``signoff run signoff/dollarbird_vct.toml -j 3
--release``. R27 is ``make eco1 THREADS=8`` on R26's build, ``make -j4 eco1-views``, ``make eco1-views-commit``,
``signoff run signoff/dollarbird_vct_eco1.toml -j 4 --record``, ``make eco1-own-checks`` and the ECO configuration's
release run. Stage times of R26 at 8 threads: global placement 419 s, placement 353 s, tree 224 s, global route 238 s,
route 1,335 s, ECO 1,629 s (16.9 GB peak), setup and hold pass 372 s, spare stage 1,555 s (17.3 GB peak), final 76 s.

Synthesis gave 52,384 cells (R19 51,868). The tree builder hangs the forwarded copy's clock gate as one more leaf
driver of cfg_clk (4 gates, 15 free registers, 9 leaf drivers).

Stops and fixes
===============

The flow stopped three times, and each fix was committed before the stage ran again.

- The setup and hold pass stopped with FLW-0779: u_link_rx2.g_gray[1].u_write_sync.sync_first/D, a synchronizer's
  first stage 3.4 ps short of the 4 ps target in shift mode, has no hold path in the func session that measures what
  a delay adds. The measure now falls back to the unconstrained arrival, which gave that input one delay of 8.9 ps.
- At the 4 ps target the pass put 34 delays on shift-mode paths of the receive buffer in the north-west corner
  (u_rx_align.vb_write_data, 1.8 to 3.8 ps), and the route of their nets held 39 violations through three attempts.
  At 2 ps its two delays, in front of vb_write_data[19] and [47], still left 6 violations beside u_link_rx0.word[47].
  The target is now 1.5 ps, below which no input read, so the pass made 138 cells SLVT and changed no wire. In R19
  the pass's view of shift hold equalled sign-off's (+3.3 ps at FF).
- The spare stage's route of the 92 tie nets alone held 141 violations through three attempts, in 28 of the 46
  clusters, shorts against existing wires on M2 and M3. The stage now routes every signal net again from its guides
  with the spares in place: 0 violations. Its wire comparison read 20,892 nets rerouted, 20,800 of them without a
  change of pins, 1,229 of them clock nets. Its register slack guard (func, two corners loaded) read setup at SS
  20.5 -> 14.0 ps and hold at FF 4.9 -> 2.6 ps.

Sign-off of the base
====================

The recording run (``signoff run signoff/dollarbird_vct.toml -j 4 --record``) ended in SIGNOFF FAIL with 27 checks
passed: electrical failed on slew, and slack was open on the transmit window only. Lock, rebuilt (with this run's
views committed), size, structure, design, bench, equivalence, crossings, LVS, grid, RTL, parasitics, corners, power,
coverage, IR, routing, exceptions, constrained, clocks, SDC, macros, gate simulation, mutants, DRC and goals passed.
The slew misses were then listed in ``signoff/pending`` with their figures, and a second recording run ended in
SIGNOFF OPEN with 27 checks passed and slack and electrical open. The release run
(``--release``, made before the slew rows were listed) ended in SIGNOFF FAIL with 28 passed, failing slack and
electrical. Register paths, read from sign-off's timing tables (ps):

=====  ==============================  =====================
Mode   Setup SS / TT / FF              Hold SS / TT / FF
=====  ==============================  =====================
func   +14.0 / +171.7 / +240.9         +14.2 / +11.0 / +2.6
shift  +2,465.4 / +2,522.4 / +2,554.9  +22.4 / +11.0 / +1.1
=====  ==============================  =====================

The worst shift hold, +1.1 ps at FF, is u_rx_align.vb_write_data[19]/D, one of the two inputs that the setup and hold
pass left at 1.8 ps in its own view; the spare stage's route took 0.7 ps of it.

Figures against release 1.3's base (R23) are listed below.

============================  ==========  ==========
Figure                        R23         R26
============================  ==========  ==========
synthesized cells             51,868      52,376
placed standard cells         64,770      65,824
cell area, um2                10,391.9    10,522.2
utilization after routing     59.2%       59.5%
wire length, um               623,469     655,970
power, mW                     60.047      60.280
IR drop, worse rail           0.95%       0.948%
clock-pin slew at TT, ps      46.6        50.3
output setup SS, ps           -44.2       -43.9
output hold SS / FF, ps       -18.2/+0.4  -19.6/-1.0
============================  ==========  ==========

Slew failed at SS and TT in both modes on three pins: _48435_/B at 0.360 ns against 0.32 ns (net _16572_, driven by
the SLVT OR2x2 _48434_), _74053_/Y at 0.3215 ns and _68977_/A2 at 0.3207 ns. The ECO's slew round had met them before
the spare stage routed every net again, which lengthened the wire length by 5%. No repair was made on this layout.

The project's own checks (``make own-checks``) pass for cells (SLVT 7.13%, utilization 54.53% at the floorplan),
scan (16 chains, 13,710 flops, 2,124 shift cycles), the four-state run, receive spread (SS and FF) and the spare count
(46 clusters, 690 cells, none used). Two fail: the transmit window, as in every release, and the clock tree's span
from cfg_clk's earliest to core_clk's latest register, 80.8 ps at SS and 92.5 ps at FF against 80 ps (R19: 74.8 and
53.9 ps). cfg_clk's registers now arrive at 233 to 254 ps at SS (R19: up to 322.9 ps), because the forwarded copy's
clock gate is a leaf of the cfg tree, so the cfg root mux drives only the tree's root buffer, where R19's AND gate sat
on the root net with its wire to the north edge. Insertion and skew within each clock pass: core_clk 313.9 ps and
63.0 ps, cfg_clk 253.7 ps and 20.6 ps at SS.

ECO 1 on the new base (R27)
===========================

``make eco1`` synthesized the patched copy with the base's settings. The cone script found one changed sink again,
u_cfg.cfg_bresp[1]/D, and mapped its cone onto 5 NAND2, 4 NOR2, 3 INV and an AOI22, as in R24. The first metal route
took five of the gates from grid cluster spare_g50, and held a short between VDD and net eco1_internal16 on M3 at
(17.24, 154.15) um, beside that cluster, through the passes of two attempts; it was stopped. The script now leaves
spare_g50 out. The second run took 7 gates from the AXI4-Lite write channel's cluster, 5 from link group 0's and one
NAND2 from spare_g40, 38 um from the patch's anchor, and routed the 31 changed nets with 31, 22, 4 and 0 violations
in its passes. Its wire comparison read 30 nets rerouted, none without a change of pins, no clock net.

The changed path, u_cfg.cfg_bresp[1]/D in func mode, sign-off before (R26) and after (R27), ps:

======  =================  =================
Corner  Setup              Hold
======  =================  =================
SS      2,034.9 / 1,966.4  62.9 / 90.4
FF      2,148.3 / 2,121.0  27.8 / 40.9
======  =================  =================

Every other register figure equals R26's but shift setup at SS (+2,466.0 ps, R26 +2,465.4) and at FF (+2,553.8 ps,
R26 +2,554.9). The slew misses and the transmit window are R26's, listed under the ECO's own name in
``signoff/pending``.

The recording run (``signoff run signoff/dollarbird_vct_eco1.toml -j 5 --record``, with the slew rows listed)
ended in SIGNOFF OPEN with 29 checks passed, slack and electrical open. Frozen passed all 8 items with 0 changes
(ports, pins, pin order, outline, base layers, clock tree, M8, M9), the goals passed (cells added, removed and moved
0, nets rerouted 31 against at most 31), and the fault that reverts the patch was caught by the bench (reset_rx).
The ECO's release run was not made. ``make eco1-own-checks`` gave the base's results: the cfg_clk to core_clk span
80.7 ps at SS and 92.5 ps at FF and the transmit window fail, spare count passes with 13 used, and the cone fault case
is refused.

Not done
========

The slew misses and the cfg_clk to core_clk span were not repaired; no clean-clone rebuild of R26 or R27 was run; the
flow stages after the tree ran at 8 threads only; the spare stage's register slack guard reads the functional mode
only, and shift hold at FF came out at +1.1 ps.
