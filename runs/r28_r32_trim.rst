=====================================================================
R28 to R32 Trim stage on the release 1.4 layout (release 1.5)
=====================================================================

Release 1.4's layout (R26, and R27 for ECO 1) missed three figures that release 1.3 had met: signal slew at three
pins, the cfg_clk to core_clk span of the project's clock-tree check, and the transmit output hold. Each was traced
on R26's databases and repaired by a new stage after the spare stage, on the routed database, with the RTL and every
earlier database unchanged (specification, section 6.4). ECO 1 was then made again on the new base.

Causes
======

- **Slew.** The records of R26 blamed the spare stage's full route. The databases show otherwise: the three pins were
  already over the limit on the timing ECO's output (5_2_eco), which repairs slew on the routing stage's extraction
  and then routes the whole design again. Net _16572_ (166 um, from the SLVT OR2x2 _48434_ to the far load
  _48435_/B) read 197 ps there before the ECO's route and 359 ps after it, its wire capacitance rising from 16.8 to
  28.2 fF. The other two (_74053_/Y, an INVx1 LVT into two victim-buffer macro pins, and _68977_/A2 from an AO21x1
  LVT) ended at 321.5 and 320.7 ps.
- **Span.** cfg_clk's 68 registers hang on a shallow tree (the cfg scan mux, one center buffer, a leaf driver) and
  were reached at 233.1 to 253.7 ps at SS and 134.9 to 151.5 ps at FF, against core_clk's 250.9 to 313.9 and 171.4 to
  227.5 ps.
- **Transmit hold.** The lanes of tx_fclk3 spread over 13.0 ps at their ports at SS (R19: 9.9), so the earliest lanes
  set output hold (-19.6 ps) and the latest set setup (-43.9 ps).

Probes on R26's final database, each corner in a session of its own, set the means. One BUFx2 LVT ahead of the cfg
scan mux's functional input added about 18 ps at SS and 10 ps at FF. Making a lane's port buffer, AO22 lane cell or
AND2 select gate LVT delayed that lane by 1.3 to 2.0 ps at FF and 4 to 5 ps at SS, and the lane's select inverter
gained no hold. Making the whole cfg tree LVT added only 10 ps at SS and 3 ps at FF, too little for the span at FF.

Runs
====

Each run is ``make final THREADS=8`` on R26's build folder, which redoes only the trim stage and the final stage.

===  ==================================================  ==============================================
Run  Trim stage                                          Result
===  ==================================================  ==============================================
R28  cfg_clk delay, slew repair, transmit lanes          sign-off: slew passes, span passes, transmit
                                                         hold improves; shift hold -2.6 ps at FF
R29  as R28, a BUFx4f ahead of all four receive scan     stopped by its shift check: -7.3 ps at FF
     muxes, and the shift check
R30  as R28, one BUFx2 beside each receive scan mux      stopped by its shift check: -8.3 ps at FF
R31  as R28, three BUFx2 beside each receive scan mux    base of release 1.5
R32  ``make eco1`` on R31's final database               ECO 1 of release 1.5, the hand-off
===  ==================================================  ==============================================

R28's sign-off (``signoff run signoff/dollarbird_vct.toml -j 4 --record``) ended SIGNOFF FAIL with 28 checks passed:
the transmit rows as listed, and a new miss, shift-mode hold at FF of -2.6 ps at 36 inputs of
u_rx_align.vb_write_data, from the receive buffers. Those paths had +1.1 ps in R26. scan_clk reaches the four
receive scan muxes over one wire along the north edge (about 70 um, from wire14887 to wire14886) and a net of about
19 fF down the west edge. The trim's route of net _16572_ beside that wire took 1.9 fF of coupling off it
(11.00 to 9.06 fF in the flow's extraction), which made the receive groups' scan clock 3.6 ps earlier. The flow's
extraction gave the same -2.6 ps as sign-off, so the stage now times shift mode at both corners after its route and
fails on any miss. That check failed on R28's database as expected (FLW-0876).

R29 and R30 put a delay on the receive groups' scan clock, and both were stopped by that check. Once the shared west
net is routed again, its far pins no longer see 90 to 140 ps of slew, the muxes switch sooner, and the groups moved by
-8 to +6 ps. At FF R30 read, in ps:

=====  ======================  ======================
Group  receive to core hold    core to receive hold
=====  ======================  ======================
rx0    +2.3                    35.0
rx1    -3.7                    30.0
rx2    -8.3                    34.8
rx3    -0.9                    37.8
=====  ======================  ======================

Both directions had 32 ps or more at SS. Two more BUFx2 LVT beside each mux, about 9 ps each at FF and 16 ps at SS,
put the groups near the middle of those windows (R31).

R31
===

The stage log (``build/flow/logs/5_5_trim.log``), 1,079 s at 8 threads, 16.9 GB peak::

   [INFO FLW-0865] Transmit lanes: 60 cells made LVT.
   [INFO FLW-0870] Slew above 300.0 ps at SS: 4 drivers made SLVT, 1 nets split.
   [INFO FLW-0872] cfg_clk: 3 BUFx2_ASAP7_75t_L in front of the cfg root mux.
   [INFO FLW-0878] Receive scan clock: 3 BUFx2_ASAP7_75t_L in front of each receive scan mux.
   [INFO FLW-0873] Trim: 19 nets changed, 65824 cells held in place.
   [INFO FLW-0841] Trim: 19 nets rerouted, 0 of them without a change of pins, 0 clock nets among those:

The lane cells are 51 AO22x2 lane cells, 7 port buffers and 2 AND2x2 select gates. The route went from 5 violations to
0 in one attempt. The stage's checks read, at SS and FF alone, 0 pins over the slew or capacitance limit, register
setup +14.0 and +244.3 ps and hold +14.2 and +2.6 ps in func mode (as before the stage), and register hold +10.2 and
+2.6 ps in shift mode. At FF the receive groups' crossings have 8.9 ps or more of shift-mode hold in both directions.
Each group's worst output slack before and after the stage, from the stage's check at SS (ps):

========  ====  =============  =============
Group     Edge  Setup          Hold
========  ====  =============  =============
tx_fclk0  rise  -31.2 / -32.4  -5.9 / -4.5
tx_fclk0  fall  -34.0 / -33.8  -11.4 / -9.8
tx_fclk1  rise  -34.0 / -35.4  -9.6 / -6.7
tx_fclk1  fall  -37.4 / -37.5  -15.3 / -12.1
tx_fclk2  rise  -33.2 / -34.7  -11.3 / -9.3
tx_fclk2  fall  -36.2 / -36.2  -17.6 / -15.3
tx_fclk3  rise  -40.5 / -41.9  -13.7 / -7.7
tx_fclk3  fall  -43.9 / -43.9  -19.6 / -13.0
========  ====  =============  =============

``make trim-check-fault`` runs the stage's check on the spare stage's database and fails with its three slew pins at
SS (0.360, 0.3215 and 0.3207 ns), as expected.

The project's own checks (``make own-checks``) on R31's final database: cells (SLVT 7.04%, 65,840 cells), scan shift
(16 chains, 13,710 flops, 2,124 cycles), four-state, receive spread (9.8 to 15.4 ps at SS), spare count and clock tree
pass. The clock tree reads cfg_clk at 294.8 to 314.1 ps at SS and 171.0 to 186.5 ps at FF, and a span over both
clocks of 63.2 and 56.4 ps (limit 80). The transmit window check fails on the derated slacks, as in every release.

Sign-off of the base: the release run (``signoff run signoff/dollarbird_vct.toml -j 3 --release``) ended in SIGNOFF FAIL
with 29 checks passed, failing slack on the transmit rows alone; electrical (slew, capacitance, fanout) passes. The
recording run (``-j 3 --record``) ended in SIGNOFF OPEN with 28 passed and slack open on the transmit rows alone. A first recording run of R31 was killed by the kernel's out-of-memory
handler while four sign-off runs and the ECO's own checks shared the machine, and was made again. Register paths and
the transmit outputs, read from sign-off's timing tables (ps):

=========================  ==============================  =========================
Figure                     SS / TT / FF (R31)              SS / TT / FF (R26)
=========================  ==============================  =========================
func setup, registers      +14.0 / +171.7 / +241.3         +14.0 / +171.7 / +240.9
func hold, registers       +14.2 / +11.0 / +2.6            +14.2 / +11.0 / +2.6
shift hold, registers      +10.2 / +11.0 / +2.6            +22.4 / +11.0 / +1.1
output setup, transmit     -43.9 / -32.5 / -26.5           -43.9 / -32.5 / -26.5
output hold, transmit      -15.3 / -4.1 / +1.5             -19.6 / -7.5 / -1.0
slew pins over the limit   0 / 0 / 0                       3 / 1 / 0
=========================  ==============================  =========================

Shift hold at SS is now set by the receive groups' read-pointer synchronizers (core_clk into rx_fclk0), which the scan
clock delay brought from 64.3 ps (R28) to 10.2 ps. Cells 65,840 placed (R26 65,824), cell area 10,523.5 um2, wire 655,982 um,
power 60.28 mW, IR drop 0.948%, clock-pin slew 50.3 ps at TT.

R32
===

``make eco1 THREADS=8`` found the same single changed sink and mapped it onto the same spares as R27 (7 from the AXI
write cluster, 5 from link0, 1 from spare_g40). The route of the 31 changed nets went from 31 violations to 0 in one
attempt, and 30 nets were rerouted, none without a change of pins, no clock net. cfg_bresp[1]/D reads +90.2 ps of hold
at SS and +40.9 ps at FF in the flow's two-corner view.

Sign-off of the ECO configuration: the recording run (``signoff run signoff/dollarbird_vct_eco1.toml -j 3 --record``)
ended in SIGNOFF OPEN with 30 checks passed and slack open on the transmit rows alone, and the release run (``-j 3
--release``) in SIGNOFF FAIL with 31 passed, failing slack on the same rows. Frozen passes 8 of 8 (cells added,
removed and moved 0), goals 10 of 10 (nets_rerouted 31, at most 31), and the fault that reverts the patch is caught.
Register and transmit figures equal R31's within 0.2 ps. The ECO's own checks (``make eco1-own-checks``) pass but for
the transmit window, with the span at 63.2 ps at SS and 56.5 ps at FF, and the cone script refuses its fault case.

Not checked
===========

No clean-clone rebuild of R31 and R32 was run. The trim adds its lane changes one by one as measured, and its check
reads the result. The shift-mode margins of the receive crossings depend on the route of one shared scan_clk net,
which moved the groups by up to 8 ps between R29 and R30.
