==========================
R13 Release 1.1 build
==========================

R13 is the release build of release 1.1. Like R12 it continues R11's build folder (a clean checkout with an empty build
folder, runs/r11_release_run.rst): R12's build folder was copied, a fresh checkout of commit eaa0825 took its results
through the routed database, whose inputs are unchanged by content, and ``make views THREADS=8`` with an empty HOME
redid the ECO, the final stage and the views (2,430 s); ``signoff run signoff/dollarbird_vct.toml -j 8`` (1,437 s) and
``make own-checks`` (412 s) followed, side by side. Three changes from R12, all after the routed database:

- The ECO's slew repair copies a logic driver that has no stronger size, drives 8 or more standard-cell loads and
  whose net comes within 20% of the slew limit: the half of its loads farther from the driver moves to a copy with the
  same inputs, halfway between the driver and that half's center. No stage is added.
- The shift round of the ECO, the shift timing models and the hand-off shift SDC read the shift constraints with the
  scan_en constant on the scan flops' SE pins (flow/scripts/shift_sdc.tcl), so that every register is clocked when
  the tester budgets take their mean arrival of scan_clk.
- The timing models are written with the constraints' driving cells set aside. R12's models had them in every arc:
  ``set_drive 0`` after the SDC leaves a driving cell in place (a one-corner probe on R12's database read core_clk at
  8.9 ps and 23.5 ps of slew at the port with it, 0.0 and 0.0 without).

Stage times at 8 threads: ECO 1,633 s (16.8 GB peak), final 82 s.

ECO stage
=========

=========================  ===============================  ================================
Round                      Before (flow view, both corners)  After
=========================  ===============================  ================================
func                       setup -17.7 ps, hold -11.0 ps    setup +15.8 ps, hold +8.0 ps
shift                      hold -60.0 ps                    hold +3.1 ps
=========================  ===============================  ================================

The functional round upsized 315 of the 428 drivers of nets within 20% of the slew limit, split the loads of 15 nets
behind 192 buffers, and copied four drivers (FLW-0759): _81025_ and _81140_ (OA211x2, nets _43717_ and _43831_ of 19
and 16 loads; _43717_ had left two pins at 0.3202 ns in R12), _66755_ and _66733_ (OA21x2). It resized 13 cells for
setup and inserted 487 hold buffers. The shift round counted the tester ports from u_resp.data_first[0][70], as in
R12, and inserted 1,095 hold buffers. The full detailed route went from 19,284 violations to 0 in five iterations.

Sign-off
========

``signoff run`` ended in SIGNOFF FAIL, 27 checks passed: electrical failed only because its pending row had nothing
left under it ("remove the row"), and slack is open on the transmit window. Register figures are the worst slack over
the endpoints that are not transmit ports, from each mode's and corner's sta.tsv in ``build/signoff/dollarbird_vct``
of the release build.

=============================  =============================  =============================
Check                          R12                            R13
=============================  =============================  =============================
setup func SS, registers       +13.0 ps                       +14.9 ps (_85333__part1/ENA)
setup func TT / FF, registers  +142.2 / +198.0 ps             +139.7 / +196.0 ps
hold func SS / TT / FF         +14.4 / +13.8 / +5.2 ps        +14.2 / +12.2 / +3.1 ps
hold shift SS / TT / FF        +24.3 / +13.8 / +4.6 ps        +24.7 / +12.2 / +3.1 ps
output hold shift              pass                           pass
output setup func SS/TT/FF     -45.3 / -33.3 / -27.0 ps       -45.3 / -33.3 / -27.0 ps
output hold func SS/TT/FF      -17.5 / -5.6 ps / pass         -17.5 / -5.6 ps / pass
signal slew SS / TT / FF       2 / 0 / 0 pins                 0 / 0 / 0 pins
routing, DRC, LVS              pass                           pass
=============================  =============================  =============================

The hold worst at TT and FF in func (+3.1 ps at FF) is u_req_queue.entries[5][20]/SI, a scan hop. The transmit
window is unchanged to the tenth of a picosecond, since the ECO leaves the transmit lanes alone.

The own checks passed at SS and FF: core_clk insertion 323.2 / 222.6 ps, skew 72.5 / 59.8 ps, cfg_clk insertion
306.7 / 182.7 ps, cfg_clk to core_clk 72.5 / 59.8 ps, receive spread 11.8 to 19.9 ps at SS and 7.0 to 9.8 ps at FF,
transmit offsets -8.2 to +9.2 ps at SS, SLVT share 10.31%, scan shift through all 16 chains and 13,717 flops, and the
four-state runs. Sign-off also gave 60.0 mW on the workload at TT, 0.95% IR drop on the worse rail (6.6 mV on VSS at
the PMT register file) and 47.3 ps of clock-pin slew at TT.

Views
=====

The hand-off shift SDC now counts the tester budgets from u_req_queue.entries[2][7], at a mean scan_clk arrival of
323.56 ps at SS, which equals sign-off's clock_arrival_scan_clk_shift_SS figure (0.32356 ns); R12's hand-off SDC
counted from a mean of 300.01 ps. Its read-back check passes: 968 ports within 0.005 ps of the project constraints in
each mode. The shift timing models now carry the arcs of the registers behind the clock gates, and the func models
differ from R12's by a few picoseconds in the arcs that the driving cells had entered. The LEF is unchanged.

With R13's views committed and the slew row removed from signoff/pending (commit c2ea266), two sign-off runs followed
on the same build, side by side:

- ``signoff run signoff/dollarbird_vct.toml -j 8 --record`` (``build/signoff/r13_record``, 1,333 s): SIGNOFF OPEN,
  27 checks passed, slack open (the transmit window); rebuilt passes on the committed views, electrical passes;
  runs/signoff.csv renewed from it.
- ``signoff run signoff/dollarbird_vct.toml -j 6 --release`` (``build/signoff/r13_release``, 1,696 s): SIGNOFF FAIL,
  28 checks passed, slack failed, since the release bars allow no open row.

Lock is not applicable in the release build's checkout, which lies outside the project folder; ``signoff lock`` in the
project passes.
