================================================
R17 The current ECO on R16's routed database
================================================

R17 takes R16's build (a clean checkout of the flow with ordered link groups, runs/r16_clean_ordered_groups.rst) and
runs ``make signoff THREADS=8`` from a checkout of the flow of that time (c446768), whose ECO repairs shift hold to
8 ps, not R16's trial 15 ps. Only the ECO script differs from R16's checkout, so the content stamps send the run from
the ECO on: ECO, final, views, sign-off and the own checks, 4,604 s in all. Its stages before the ECO are those of a
clean run of this flow.

ECO
===

The functional round buffered 75 nets into the SRAMs, copied three logic drivers, split 15 nets behind 176 buffers,
changed 2,269 nets and read +15.9 ps of setup and +8.0 ps of hold in its own view (both corners, before the route).
The shift round changed 1,846 nets; the full detailed route from the guides ended at 0 violations, and the ECO's
report after it read -0.7 ps of shift hold. Stage time 1,832 s, 17.1 GB peak.

Sign-off
========

SIGNOFF FAIL, 27 checks passed; failed: slack and rebuilt (the committed views are R13's). Register figures over the
endpoints that are not ports, read from each mode and corner's sta.tsv:

=============================  ==========================================================
Check                          R17
=============================  ==========================================================
setup func SS, registers       -15.3 ps, 4 endpoints (u_resp.current[0] to u_resp.tx_flit[12])
setup func TT / FF, registers  +142.8 / +198.9 ps
hold func SS / TT / FF         +16.1 / +13.0 / +3.1 ps
hold shift SS / TT / FF        +19.3 / +13.0 / -0.7 ps (1 endpoint, u_link_rx0.buffer[4][25] to
                               u_rx_align.vb_write_data[25])
output setup func SS/TT/FF     -44.2 / -32.6 / -26.4 ps (transmit window, pending)
output hold func SS/TT         -18.2 / -6.1 ps (transmit window, pending)
signal slew SS / TT / FF       pass (electrical 13 of 13)
routing, DRC, LVS, IR, clocks  pass
=============================  ==========================================================

Own checks: PASS at SS and FF (core_clk insertion 316.9 ps at SS, skew 68.8 ps; receive spread 9.6 to 14.6 ps at
SS); SLVT share 10.29% (6,595 of 64,071 standard cells).

Reading
=======

Both register misses are paths that the ECO's round had met and that its full detailed route moved: functional setup
by 31 ps (+15.9 to -15.3 ps) on the u_resp.current[0] fan-out, whose paths run through a chain of BUFx24 that the
placement stage built, and shift hold by 8.7 ps (+8.0 to -0.7 ps) on the receive buffer to align paths, as in R15.
A wider margin before the route was tried in R16 and cost setup elsewhere. The next change therefore repairs what
the route leaves, after it, on the routed and extracted database, without routing every net again: the setup and
hold pass of flow/scripts/5_3_hold.tcl (runs R18 and R19).
