==========================================
R15 SRAM write-data nets behind a buffer
==========================================

R15 continues R14's build folder (a clean checkout of release 1.1, runs/r14_clean_release.rst) with the ECO of
commit 139ec3c: a driver into the SRAMs that has no stronger size gets one BUFx6f beside it, which takes the whole
net. R14 had left 18 such drivers, OA211x2 cells of the tag banks' write data, at up to 0.3518 ns at their own
outputs at SS. ``make signoff THREADS=8`` in a checkout of 139ec3c with R14's build copied redid the ECO (1,528 s,
16.7 GB peak), the final stage, the views, the full sign-off and the own checks (3,751 s in all).

ECO
===

The functional round buffered 128 nets into the SRAMs (FLW-0752), copied the same four logic drivers as R13 and R14,
upsized and split as in R14, and inserted 544 hold buffers. The shift round met +8.0 ps of hold at both corners with
1,341 hold buffers (R14: 1,061). The full detailed route went from 19,809 violations to 0 in six iterations.

Sign-off
========

``make signoff`` ended in SIGNOFF FAIL, 27 checks passed; failed: slack and rebuilt (the committed views are R13's).
Electrical passes at SS, TT and FF. Figures from ``build/signoff/dollarbird_vct`` of the build (register figures over
the endpoints that are not transmit ports):

=============================  =============================  =============================
Check                          R14                            R15
=============================  =============================  =============================
setup func SS, registers       +3.4 ps                        +2.3 ps (u_req_queue.entries[5][26])
setup func TT / FF, registers  +154.2 / +209.6 ps             +152.3 / +208.9 ps
hold func SS / TT / FF         +15.4 / +14.4 / +3.9 ps        +14.1 / +14.0 / +6.0 ps
hold shift SS / TT / FF        +23.9 / +14.1 / -0.8 ps        +23.1 / +12.7 / -3.0 ps
output setup func SS/TT/FF     -45.7 / -33.7 / -27.3 ps       -45.3 / -33.4 / -27.1 ps
output hold func SS/TT/FF      -17.1 / -5.3 ps / pass         -17.7 / -5.8 ps / pass
signal slew SS / TT / FF       18 / 0 / 0 pins                0 / 0 / 0 pins
routing, DRC, LVS, clocks      pass                           pass
=============================  =============================  =============================

The slew class is closed on R14's placement. The shift hold miss at FF grew to -3.0 ps on 20 endpoints, all from
u_link_rx0.buffer into u_rx_align.vb_write_data: a receive-tree register into a core-tree register under scan_clk.
The ECO's own report after the route reads the same -3.0 ps, where its shift round had met +8.0 ps before the
route, so the full detailed route moved these paths by 11 ps, more than the round's 8 ps margin.

The own checks pass at SS and FF (core_clk insertion 324.0 / 223.0 ps, skew 61.6 / 49.3 ps, SLVT share 10.22%).
Sign-off gave 60.1 mW and 46.5 ps of clock-pin slew at TT.
