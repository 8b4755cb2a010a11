=================================================
R11 Clean checkout with the ECO in the final path
=================================================

R11 is the run from a clean checkout of commit f38f721 into an empty build folder (``make signoff THREADS=8``, with an
empty HOME), with the routed-database ECO between route and final again. Its ECO script was brought to commit 039307f
before that stage started (the commits between change only ``flow/scripts/5_2_eco.tcl`` and the ECO stage's list of
inputs), so every result is that of commit 039307f. Wall time from checkout to the end of the own checks: 7,579 s
(2 h 6 min), views included.

Stage times at 8 threads (``build/flow/logs/*.time``):

==================  ==========  ==========
Stage               Elapsed     Peak
==================  ==========  ==========
synthesis           82 s        0.4 GB
global placement    517 s       1.2 GB
placement           269 s       0.8 GB
tree and hold       376 s       1.7 GB
global route        265 s       2.3 GB
detailed route      1,378 s     14.3 GB
ECO                 1,698 s     16.8 GB
final               84 s        1.9 GB
==================  ==========  ==========

Placement is not repeatable across runs at 8 threads: R10 and R11 ran the same flow scripts and RTL through the
routed database, and their placement timing reports list different paths after the first few, the tree reports differ
by 0.1 ps, and the detailed route's first iteration left 18,840 and 18,713 violations. The figures below are R11's.

ECO stage
=========

The incremental detailed route of the changed nets, which did not converge on R09's and R10's databases, is replaced
by a full detailed route from the guides: every signal wire is removed after the incremental global route, and the
router runs as the routing stage does. A probe of it on R10's routed database routed to 0 violations in 1,385 s.

=========================  ===============================  ================================
Round                      Before (flow view, both corners)  After
=========================  ===============================  ================================
func                       setup -17.7 ps, hold -11.0 ps    setup +15.8 ps, hold +8.0 ps
shift                      hold -60.0 ps                    hold +8.0 ps
=========================  ===============================  ================================

The functional round upsized 316 of the 428 drivers of nets within 20% of the slew limit, split the loads of 14 nets
behind 178 buffers, resized 15 cells and cloned one for setup, and inserted 487 hold buffers. The shift round, which
now counts the tester ports from the mean arrival with every register clocked and leaves the functional inputs
alone, inserted 1,096 hold buffers on 765 endpoints (the margin of 8 ps, and nets that the functional round changed
carry no wire in its view). The full route went from 19,284 violations to 0 in seven iterations (1,335 s).

Two causes found on the way are now in the ECO script:

- The shift constraints take the mean scan_clk arrival while the scan enable holds the clock gates' SE at 1, where
  the timer passes no clock edge, so the gated registers were left out of it. On R10's final database the mean came
  out 13 ps early at FF (a link group 1 register at 183.0 ps against sign-off's 196.0 ps), and the ECO read the
  AXI4-Lite outputs' shift hold at -48.7 ps where sign-off read -61.6 ps. The shift round sets the tester budgets
  again once the scan flops hold SE instead; a probe then read -61.1 ps before repair.
- On R10's database the shift round had put a hold buffer on db_cmd_ready, which cost its functional paths 35 ps
  and left them 13.3 ps short at SS after the full route. The shift round now holds the functional input nets, as
  the tree stage does.

Sign-off
========

``make signoff`` ended in SIGNOFF FAIL, with 25 checks passed: slack failed only because four pending rows had
nothing left under them, rebuilt because the committed views were R10's, and record because the worst hold figure
moved (-61.6 to -17.8 ps); electrical stayed open. Lock is not applicable in a clean checkout outside the project
folder (``build/signoff/dollarbird_vct``, ``release.log``).

=============================  =============================  =============================
Check                          R10                            R11
=============================  =============================  =============================
setup func SS, registers       -22.4 ps, 40 endpoints         +14.0 ps (clock-gate enable)
setup func TT / FF, registers  pass                           +139.1 / +195.2 ps
hold func SS / TT / FF         pass / pass / -10.2 ps         +13.6 / +15.1 / +4.5 ps
hold shift SS / TT / FF        -24.6 / -20.1 / -21.4 ps       +25.2 / +15.1 / +4.5 ps
output hold shift              -61.6 ps, 34 endpoints         pass
output setup func SS/TT/FF     -44.7 / -33.0 / -26.8 ps       -45.1 / -33.1 / -26.9 ps
output hold func SS/TT/FF      -18.7 / -6.7 / -0.2 ps         -17.8 / -5.7 ps / pass
signal slew SS / TT / FF       185 / 27 / 38 pins             21 / 22 / 23 pins
routing, DRC, LVS              pass                           pass
power at TT                    59.9 mW                        60.05 mW
SLVT share                     10.59%                         10.31%
=============================  =============================  =============================

The remaining slew misses are one clock-gate enable net, 38 loads across 104 by 75 um, whose BUFx16f driver the ECO
made a BUFx24 and whose far loads still saw 0.407 ns at SS; run R12 splits that net's loads instead. The transmit
window is unchanged (design review L1, three attempts, runs/r08_transmit_probe.rst).

The own checks (``make own-checks``) passed at SS and FF: core_clk insertion 323.8 / 222.6 ps, skew 73.0 / 59.6 ps,
cfg_clk insertion 306.7 / 182.7 ps, cfg_clk to core_clk 73.0 / 59.6 ps, transmit offsets -8.8 to +8.9 ps at SS,
SLVT share 10.31%, utilization 54.48%, scan shift through all 16 chains and the four-state runs.
