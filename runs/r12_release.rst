==========================
R12 Release 1.0 build
==========================

R12 is the release build of release 1.0. It continues R11's build folder (a clean checkout with an empty build folder,
runs/r11_release_run.rst) with the flow of commit 4e2cf11: a fresh checkout of that commit took R11's results through
the routed database, whose inputs are unchanged by content, and ``make signoff THREADS=8`` with an empty HOME redid
the ECO, the final stage, the views, the full sign-off and the own checks (``release.log``, 5,910 s). The only change
from R11 is the ECO's slew repair: a buffer of drive 12 or more now has its net's loads split into groups before a
stronger size is tried.

Stage times at 8 threads: ECO 1,854 s (16.9 GB peak), final 79 s. R11's stages before the ECO are listed in its
record.

ECO stage
=========

=========================  ===============================  ================================
Round                      Before (flow view, both corners)  After
=========================  ===============================  ================================
func                       setup -17.7 ps, hold -11.0 ps    setup +15.8 ps, hold +8.0 ps
shift                      hold -60.0 ps                    hold +4.6 ps after the route
=========================  ===============================  ================================

The functional round upsized 315 of the 428 drivers of nets within 20% of the slew limit, split the loads of 15 nets
behind 192 buffers (R11: 14 nets; the enable net of the clock gate _85494_ is the new one), resized 13 cells and cloned
one for setup, and inserted 487 hold buffers. The shift round counted the tester ports from
u_resp.data_first[0][70] and inserted 1,096 hold buffers on 765 endpoints. The full detailed route went from 19,301
violations to 0 in five iterations (1,438 s).

Sign-off
========

``make signoff`` ended in SIGNOFF FAIL for the same three bookkeeping reasons as R11: slack, because four pending rows
had nothing left under them; rebuilt, because the committed views were R10's; record, because the worst hold figure
moved. Electrical stayed open. The figures, from ``build/signoff/dollarbird_vct`` of the release build:

=============================  =============================  =============================
Check                          R11                            R12
=============================  =============================  =============================
setup func SS, registers       +14.0 ps                       +13.0 ps (u_tag_pipe.t2_victim[0])
setup func TT / FF, registers  +139.1 / +195.2 ps             +142.2 / +198.0 ps
hold func SS / TT / FF         +13.6 / +15.1 / +4.5 ps        +14.4 / +13.8 / +5.2 ps
hold shift SS / TT / FF        +25.2 / +15.1 / +4.5 ps        +24.3 / +13.8 / +4.6 ps
output hold shift              pass                           pass
output setup func SS/TT/FF     -45.1 / -33.1 / -26.9 ps       -45.3 / -33.3 / -27.0 ps
output hold func SS/TT/FF      -17.8 / -5.7 ps / pass         -17.5 / -5.6 ps / pass
signal slew SS / TT / FF       21 / 22 / 23 pins              2 / 0 / 0 pins (0.3202 ns, limit 0.32)
routing, DRC, LVS              pass                           pass
=============================  =============================  =============================

Every register path meets setup and hold in both modes at SS, TT and FF. What fails is the transmit window in
sign-off's output timing (design review L1, three attempts recorded in runs/r08_transmit_probe.rst and R10) and two
load pins of one net at SS, 0.2 ps over the slew limit: net _43717_, 20 loads, driven by an OA211x2 SLVT cell, which has
neither a stronger size nor a faster flavor. The ECO leaves such logic drivers alone, since splitting their nets puts
a stage into logic paths whose new wires its view does not see (120 nets behind 616 buffers when tried on R10's
database).

The own checks passed at SS and FF: core_clk insertion 322.8 / 223.9 ps, skew 72.4 / 61.2 ps, cfg_clk insertion
306.4 / 182.5 ps, cfg_clk to core_clk 72.4 / 61.2 ps, receive spread 13.3 to 20.6 ps at SS, transmit offsets -8.7 to
+9.2 ps at SS, SLVT share 10.30%, scan shift through all 16 chains and the four-state runs. Sign-off also gave 60.0 mW
on the workload at TT, 0.95% IR drop on the worse rail and 47.6 ps of clock-pin slew at TT.

The views of R12 (``make views`` inside the release build) were then committed, with the pending rows above, and two
sign-off runs followed on the same build:

- ``signoff run signoff/dollarbird_vct.toml -j 8 --record`` (``build/signoff/r12_record``): SIGNOFF OPEN, 26 checks
  passed, slack and electrical open; rebuilt passes on the committed views; runs/signoff.csv renewed from it.
- ``signoff run signoff/dollarbird_vct.toml -j 6 --release`` (``build/signoff/r12_release``): SIGNOFF FAIL, 27 checks
  passed, slack and electrical failed, since the release bars allow no open row.

Lock is not applicable in the release build's checkout, which lies outside the project folder; ``signoff lock`` in the
project passes.
