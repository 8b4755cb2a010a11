==============================================================
R16 Clean checkout with ordered link groups, shift hold margin
==============================================================

R16 is ``make signoff THREADS=8`` from a clean checkout with an empty build folder and an empty HOME of the flow of
the merge that brought the SRAM-net buffering and the ordered link groups (runs/r15_sram_net_buffers.rst, README),
with one more change tried in the ECO and not taken into the flow: the shift round repaired hold to 15 ps instead of
8 ps, since in R15 the full detailed route had moved the receive-buffer to align paths by 11 ps. It is the first full
run with the link groups in name order.

The whole run took 6,388 s. Stage times at 8 threads: global placement 356 s, placement 209 s, tree 165 s, global route 158 s, route 1,181 s,
ECO 1,476 s (17.1 GB peak), final 71 s.

ECO
===

The functional round met +15.9 ps of setup and +8.0 ps of hold (flow view, both corners); it buffered 75 nets into the
SRAMs, copied three logic drivers, split 15 nets behind 176 buffers and inserted 532 hold buffers. The shift round,
with its 15 ps margin, inserted 7,934 hold buffers (1,341 in R15 with 8 ps) and changed 15,236 nets; its report after
the full route reads +4.1 ps.

Sign-off
========

``make signoff`` ended in SIGNOFF FAIL, 26 checks passed; failed: slack, rebuilt (R13's views are committed) and record
(cell area 10,811 um2 against the recorded 10,301, from the hold buffers). Register figures over the endpoints that
are not transmit ports:

=============================  =============================
Check                          R16
=============================  =============================
setup func SS, registers       -27.3 ps, 9 endpoints (u_resp.current[0] to u_resp.tx_flit[14])
setup func TT / FF, registers  +142.4 / +198.1 ps
hold func SS / TT / FF         +16.3 / +19.9 / +10.2 ps
hold shift SS / TT / FF        +30.2 / +19.5 / +4.1 ps
output setup func SS/TT/FF     -43.7 / -32.3 / -26.2 ps
output hold func SS/TT/FF      -19.7 / -7.5 / -0.8 ps
signal slew SS / TT / FF       0 / 0 / 0 pins
routing, DRC, LVS, clocks      pass
=============================  =============================

Hold passes in both modes at every corner and slew passes, but functional setup at SS misses by 27.3 ps. The failing
path leaves u_resp.current[0] through a chain of eleven BUFx24 that the placement stage's repair built on that
register's high-fanout net, and contains no hold buffer; the ECO's functional round had read the design at +15.9 ps
before the shift round added 7,934 buffers (70,888 placed cells against 64,403 in R15) and every net was routed again.
Whether the loss comes from the added cells' displacement of the route or from this placement alone was not
separated. The 15 ps margin was therefore not taken into the flow, which keeps 8 ps in both rounds. The transmit
window stays as in R13 (output hold at FF -0.8 ps on two lanes, within the pending row's pattern).

The own checks pass at SS and FF. Sign-off gave 60.2 mW, 0.95% IR drop and 47.6 ps of clock-pin slew at TT; SLVT share 9.30%.
