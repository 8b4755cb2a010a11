=====================================
R14 Release 1.1 from a clean checkout
=====================================

R14 is ``make signoff THREADS=8`` on a clean checkout of the tagged release 1.1 (commit 1481e02) with an empty build
folder and an empty HOME, from synthesis to the own checks in one command (6,639 s). It checks that the committed flow
rebuilds release 1.1's closure on its own. It does not: placement differs from R11's, as between R10 and R11, and
the build ends with a different set of misses.

Stage times at 8 threads: global placement 417 s, placement 244 s, tree 190 + 123 + 30 s, global route 268 s,
route 1,375 s (14.5 GB peak), ECO 1,499 s (16.8 GB peak), final 75 s.

ECO
===

The functional round saw setup -26.8 ps and hold -10.2 ps before and +16.0 / +8.0 ps after; it upsized 322 of the
481 drivers of nets within 20% of the slew limit, split the loads of 18 nets behind 227 buffers, copied the same four
drivers as R13 and inserted 565 hold buffers. The shift round counted the tester ports from
u_db_port.db_wdata[67], saw -61.5 ps of hold and inserted 1,061 hold buffers. The full detailed route went from
19,759 violations to 0 in five iterations. The shift round's report after the route reads -0.8 ps of hold.

Sign-off
========

``make signoff`` ended in SIGNOFF FAIL, 26 checks passed; failed: slack, electrical and rebuilt. Figures from
``build/signoff/dollarbird_vct`` of the build (register figures over the endpoints that are not transmit ports):

=============================  =============================  =============================
Check                          R13 (release 1.1)              R14 (clean checkout)
=============================  =============================  =============================
setup func SS, registers       +14.9 ps                       +3.4 ps
setup func TT / FF, registers  +139.7 / +196.0 ps             +154.2 / +209.6 ps
hold func SS / TT / FF         +14.2 / +12.2 / +3.1 ps        +15.4 / +14.4 / +3.9 ps
hold shift SS / TT / FF        +24.7 / +12.2 / +3.1 ps        +23.9 / +14.1 / -0.8 ps
output setup func SS/TT/FF     -45.3 / -33.3 / -27.0 ps       -45.7 / -33.7 / -27.3 ps
output hold func SS/TT/FF      -17.5 / -5.6 ps / pass         -17.1 / -5.3 ps / pass
signal slew SS / TT / FF       0 / 0 / 0 pins                 18 / 0 / 0 pins (worst 0.3518 ns)
routing, DRC, LVS, clocks      pass                           pass
=============================  =============================  =============================

- Slew: all 18 pins are the outputs of OA211x2 SLVT cells that drive the tag banks' write data, four SRAM pins each,
  worst _67243_/Y at 0.3518 ns (limit 0.32). The ECO of release 1.1 upsizes drivers that have a stronger size and
  copies logic drivers of 8 or more standard-cell loads, but leaves nets into the SRAMs alone, so these drivers, the
  strongest size of their cell, stayed. In R13 the same drivers' outputs happened to stay under the limit.
- Hold shift at FF: -0.8 ps on three endpoints, u_link_rx0.buffer[4][57] to u_rx_align.vb_write_data[57], a
  receive-tree register (scan_clk at 162.8 ps) into a core-tree register (222.7 ps) under scan_clk.
- Rebuilt: the committed views are R13's, and R14's placement gives different models (2,759 to 3,153 entries
  differ in the Liberty files); the skew reports and SDCs differ by their figures.

The transmit window misses as in R13, within 0.4 ps. The own checks pass at SS and FF: core_clk insertion 323.7 /
222.8 ps, skew 62.8 / 50.3 ps, cfg_clk insertion 306.8 / 182.8 ps, receive spread 11.1 to 14.8 ps at SS, transmit
offsets -8.2 to +9.7 ps at SS, scan shift through all 16 chains and 13,717 flops, and the four-state runs. Sign-off
gave 60.1 mW, 0.95% IR drop and 46.5 ps of clock-pin slew at TT.

Release 1.1's figures therefore stand for the R13 build only. A clean rebuild of the tagged commit closes every
register path at SS and TT but misses slew on the SRAM write-data drivers and shift hold at FF by 0.8 ps.
