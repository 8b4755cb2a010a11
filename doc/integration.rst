=====================================
Dollarbird-VCT integration datasheet
=====================================

1 Design
========

Dollarbird-VCT (``dollarbird_vct``) is the victim-cache tag controller of one 2 MB slice of the stacked cache die. It
is delivered as one flat hard block on ASAP7, timed at 850 MHz at SS (0.63 V, 100 C) and at FF, in the modes
``func`` and ``shift``. The block talks to the compute die over four receive and four transmit lane groups on its west
edge, to the neighboring data-array controllers on its east edge, and to the configuration master, the clock spine and
the tester on its north edge. Its ports, messages and registers are those of the Dollarbird-VCT interface datasheet.

Release 1.5 is delivered in two configurations on one set of base layers. The base holds 46 clusters of spare cells
(specification, section 5.5), and ECO 1 changes the write response of the read-only registers in the metal layers
alone, on the base's spares (interface datasheet, section 7). ECO 1 is the hand-off. The releases, their layouts and
their write responses are listed below.

=========  ===========================  ==========  =========================  ==================================
Release    Layout                       Run         Write to a read-only reg.  Views
=========  ===========================  ==========  =========================  ==================================
1.0 - 1.2  no spare cells               R12 - R19   OKAY, ignored              tags v1.0 to v1.2
1.3 base   spare cells                  R23         OKAY, ignored              tag v1.3
1.3 ECO 1  base layers of R23, ECO 1    R24         SLVERR, ignored            tag v1.3
1.4 base   spare cells, cfg_clk runs    R26         OKAY, ignored              tag v1.4
           through every reset
1.4 ECO 1  base layers of R26, ECO 1    R27         SLVERR, ignored            tag v1.4
1.5 base   spare cells, trim stage      R31         OKAY, ignored              views/
1.5 ECO 1  base layers of R31, ECO 1    R32         SLVERR, ignored            views/eco1/ (hand-off)
=========  ===========================  ==========  =========================  ==================================

The figures below are those of run R31, the base of release 1.5, and of ``make views`` on R31's final database, unless
a figure names another run. The block is not signed off. In R31 every register path meets setup and hold in both modes
at SS, TT and FF, with at least 14.0 ps of setup and 2.6 ps of hold. Sign-off finds the transmit window missed in the
output timing (43.9 ps of setup and 15.3 ps of hold at SS).

2 Outline and pins
==================

2.1 Outline
-----------

The outline is fixed since RTL freeze. Its dimensions, read from the final database, are listed below.

=======================  ============================================
Item                     Value
=======================  ============================================
Die                      266.976 x 169.020 um, origin at (0, 0)
Core                     (2.700, 2.700) to (264.276, 166.320) um
Core size                261.576 x 163.620 um
Core offset              2.700 um on each side
Row site                 asap7sc7p5t, 0.054 x 0.270 um
=======================  ============================================

2.2 Pins
--------

Signal pins lie on the die edge, on M4 on the west and east edges and on M5 on the north edge. The south edge carries
no pins. The pins of each edge are listed below in their order along the edge.

=====  =====  =====  =====================================================================================
Edge   Layer  Pins   Order
=====  =====  =====  =====================================================================================
west   M4     272    From north to south, group 0 to 3, each in its own quarter of the core height
                     (group 0 from y = 165.0 um, group 3 down to y = 4.0 um). Within a group: rx_fclkN,
                     rx_validN, rx_dataN[0] to [31], then tx_fclkN, tx_validN, tx_dataN[0] to [31].
east   M4     550    From north (y = 165.2 um) to south (y = 3.9 um): db_cmd_valid, db_cmd_ready,
                     db_cmd_write, db_cmd_addr[0] to [14], db_cmd_id[0] to [8], db_wdata[0] to [255],
                     db_rdata_valid, db_rdata_id[0] to [9], db_rdata[0] to [255].
north  M5     146    From west to east: scan_in[0] to [15] and the AXI4-Lite write channel (x = 2.9 to
                     28.5 um); scan_clk, scan_mode, scan_en, rst_core_n, core_clk at x = 133.5 um,
                     rst_cfg_n, rst_rx_n and cfg_clk_out (x = 127.9 to 140.3 um); the AXI4-Lite read
                     channel and scan_out[0] to [15] (x = 186.8 to 263.7 um).
=====  =====  =====  =====================================================================================

Each AXI4-Lite channel runs valid, ready, then its address, data, strobe or response bits in increasing order. The
north pins stand between the north-edge macros, clear of their halos. The exact pin shapes are those of the LEF
abstract (section 8).

2.3 Layers and blockages
------------------------

Signals and clocks route on M1 to M7. M8 and M9 carry supply only, and thin M7 straps carry the via stacks between M6
and M8. The LEF abstract obstructs every layer from M1 to M9 over the whole die, so the top level routes nothing over
the block and connects only to its pins.

The block holds eight SRAM macros, each with a 2 um halo. Four soft placement blockages of 5 um keep cells out of the
channel mouths between them. The macros are listed below.

===================================  ===================  ======  =============================
Instance                             Master               Orient  Box (um)
===================================  ===================  ======  =============================
u_tag_pipe.u_tag_bank0.u_macro       fakeram7_256x256     MY      (32.70, 2.74) (65.95, 86.74)
u_tag_pipe.u_tag_bank1.u_macro       fakeram7_256x256     R0      (89.95, 2.74) (123.20, 86.74)
u_tag_pipe.u_tag_bank2.u_macro       fakeram7_256x256     MY      (123.20, 2.74) (156.45, 86.74)
u_tag_pipe.u_tag_bank3.u_macro       fakeram7_256x256     R0      (180.45, 2.74) (213.70, 86.74)
u_victim_buffer.u_vb0.u_macro        fakeram7_64x256      MY      (32.70, 119.52) (65.95, 166.32)
u_victim_buffer.u_vb1.u_macro        fakeram7_64x256      R0      (89.95, 119.52) (123.20, 166.32)
u_plru.u_plru_rf.u_macro             fakeregfile_128x64   MY      (145.49, 132.72) (153.85, 166.32)
u_pmt.u_pmt_rf.g_64.u_macro          fakeregfile_64x64    R0      (173.85, 138.29) (182.21, 166.29)
===================================  ===================  ======  =============================

3 Supply
========

The block has one supply pair, VDD at 0.63 V (SS) and VSS. Its supply pins are the M9 straps, 1.6 um wide, running
north to south from y = 2.691 um to y = 166.329 um, VDD and VSS alternating at a pitch of 10.8 um for each net. The
top level connects its grid to these straps. Below M9 the block carries its own grid: M8 straps at the same pitch, M7
via straps, M5 and M6 straps at 5.4 um over the core, M5 straps at 3.2 um over each SRAM and at 0.8 um over each
register file, and the M1 and M2 rails.

Static IR drop is held within 3% of the supply on each rail inside the block. The limit is shared between levels,
since their drops add, so the top grid's own drop up to the M9 pins must be budgeted by the integrator. R31 measured
0.95% on the worse rail (6.6 mV on VSS, at the PMT register file) at TT with the workload's activity. The SRAM models
carry no power, and the power and drop figures assume the macro power of the specification's locked limits, listed
below.

=====================  =====  ============  ===========
Macro                  Count  Each (mW)     Total (mW)
=====================  =====  ============  ===========
fakeram7_256x256       4      3.0           12.0
fakeram7_64x256        2      2.0           4.0
fakeregfile_128x64     1      0.8           0.8
fakeregfile_64x64      1      0.8           0.8
=====================  =====  ============  ===========

The block drew 60.3 mW on the workload at TT in R31, macros included at these figures.

4 Clocks
========

4.1 Sources and insertion
-------------------------

Every clock enters through a scan clock mux at the root of its domain, which selects scan_clk in shift mode. The
clocks of the functional mode and their sources are listed below.

===========  ===============================================  ========  ===============================
Clock        Source                                           Period    Relation
===========  ===============================================  ========  ===============================
core_clk     port core_clk, north edge, from the clock spine  1,176 ps  shared with the data-array
                                                                        controllers
cfg_clk      divide-by-2 of core_clk inside the block         2,352 ps  synchronous to core_clk
rx_fclkN     ports rx_fclk0 to 3, west edge, from the         1,250 ps  asynchronous to core_clk and
             compute die                                                to each other
scan_clk     port scan_clk, north edge, from the tester       10 ns     shift mode only
===========  ===============================================  ========  ===============================

Insertion is the latency from the core_clk port to a register's clock pin, late and without OCV derates, and skew is
its range over the registers and macro clock pins of one clock. The figures of R31's final database (the project's
clock-tree and receive capture checks, extracted parasitics) are listed below.

=====================================  =================  =================  ================
Clock                                  SS (ps)            FF (ps)            Limit
=====================================  =================  =================  ================
core_clk insertion, max                313.9              227.5              350 ps
core_clk skew                          63.0               56.1               80 ps
cfg_clk insertion, max                 314.1              186.5              420 ps
cfg_clk skew                           19.3               15.4               80 ps
cfg_clk to core_clk, span              63.2               56.4               80 ps
rx_fclkN at the capture flops          74.9 to 81.3       45.2 to 52.0       none
=====================================  =================  =================  ================

The cfg_clk to core_clk span is the range of insertion over the sinks of both clocks. cfg_clk's registers arrive at
294.8 to 314.1 ps at SS and 171.0 to 186.5 ps at FF, inside core_clk's spread. On R32's database the same checks give
the same figures, but for a span of 56.5 ps at FF.

The core_clk insertion limit exists to balance the data-array controllers, which share core_clk and whose port
budget counts from this block's mean arrival (section 5.1).

4.2 Forwarded clocks
--------------------

The block forwards three kinds of clock. The clock of each port's budget is the forwarded clock, not core_clk.

- tx_fclk0 to 3 are copies of core_clk, one with each transmit group, and toggle whenever core_clk runs, reset
  included. The compute die captures each group against its own tx_fclkN.
- cfg_clk_out is the divided cfg_clk, forwarded on the north edge. It stands low while the core is in reset, and its
  phase against core_clk after reset is not known outside the block, so the AXI4-Lite master must run on cfg_clk_out.
- In shift mode (scan_mode at 1) tx_fclk0 to 3 and cfg_clk_out are held low.

5 Port budgets
==============

5.1 Functional mode
-------------------

The budgets are the specification's and stand in the constraints of the func mode. Each is listed below with the
reference it counts against.

==============================  ===========  ===============================================================
Ports                           Clock        Budget
==============================  ===========  ===============================================================
rx_dataN, rx_validN             rx_fclkN     valid from 300 ps after each edge of rx_fclkN at its pin until
                                             80 ps after the next edge (input delay -max 300, -min 80 on both
                                             edges)
tx_dataN, tx_validN             tx_fclkN     each lane changes within +/-45 ps of either edge of tx_fclkN at
                                             the ports (output delay -max -45, -min 45 on both edges)
db_* inputs and outputs         core_clk     470 ps input and output delay, -min 0, counted from the mean
                                             arrival of core_clk at this block's registers
cfg_* inputs and outputs        cfg_clk      1,180 ps input and output delay, -min 0, counted from the mean
                                             arrival of cfg_clk at this block's registers
scan_out[15:0]                  core_clk     as the data-bank port, so that the chain ends are bounded
rst_core_n, rst_cfg_n,          core_clk     asynchronous, bounded to 1,176 ps without clock latency
rst_rx_n
==============================  ===========  ===============================================================

The transmit window is met by a lane when its data arrival at the port, less that of tx_fclkN from the same core_clk
edge, lies within -37.0 to +9.7 ps. That is the +/-45 ps window less 35.3 ps of setup and 8 ps of hold uncertainty.
Receive data is captured inside the block on both edges of rx_fclkN, and each group's capture spread must stay within
40 ps. Both are reported per group in the skew reports (section 8). In R31 the nominal offsets lie between -6.9 and
+9.3 ps at SS, and the receive spread is 9.8 to 15.4 ps at SS. The output timing with 5% OCV on the clock path that
the lanes share with tx_fclkN misses the window in R31 by up to 43.9 ps in setup and 15.3 ps in hold at SS (design
review L1), so every transmit row of the skew reports reads FAIL. R32's skew reports and the project's receive and
transmit checks on its database give the same figures.
The reports give that derated figure beside the nominal offsets for each group and edge. A transmit stage with lanes
launched from registers on the forwarded clock's leaf was probed and not adopted, since with the port buffer that
every switching port needs it misses at SS once routed (record R21), so a receiver must take the window figures of
this release as they stand.

In every mode the inputs are driven by a BUFx4 (LVT) and the ports carry 5 fF, the transmit ports 10 fF.

5.2 Scan shift
--------------

In shift mode scan_clk is the only clock. The tester drives every input and strobes every output, functional ports
included, with one timing: 2,000 ps input and output delay, -min 0, counted from the mean arrival of scan_clk at the
registers. The functional ports are held steady while the chains shift.

6 Resets and link restart
=========================

The reset ports rst_core_n, rst_cfg_n and rst_rx_n are active low and may be asserted and released asynchronously, in
any combination and order. Each must be held low for at least 16 core_clk cycles (18.8 ns) with core_clk and all four
rx_fclk running, since the synchronizers and the configuration domain need that long. The effect
of each reset at the other interfaces is given in the Dollarbird-VCT interface datasheet, section 3.2, and inside the
block in the Dollarbird-VCT design specification, section 3.3.

rst_core_n resets the whole block, the receive groups and the configuration domain included. cfg_clk_out stands low
from 8 core_clk cycles after assertion until after release. The data-array controllers share rst_core_n. After a core
reset the block clears its tag array in 256 core_clk cycles before it accepts any request.

After rst_core_n or rst_rx_n the link restarts by handshake: the block sends RESTART with a restart number, the
compute die answers with a start word carrying that number on all four receive groups, and credits are returned only
after it. The handshake and the fate of requests in flight are given in the Dollarbird-VCT interface datasheet,
section 5.4.

7 Scan
======

Every flop is a scan flop, stitched into 16 chains between scan_in[15:0] and scan_out[15:0]. The chains are listed
below.

=================  ======  ==============================================================================
Domain             Chains  Content
=================  ======  ==============================================================================
core_clk           11      core registers, falling-edge flops first in each chain
cfg_clk            1       configuration registers, ending on the cfg_clk divider
rx_fclk0 to 3      4       one chain per receive group, ending on a flop of that group
=================  ======  ==============================================================================

A chain holds flops of one domain only and needs no lockup latch. In shift mode scan_mode and scan_en are 1, and
scan_clk (100 MHz) clocks every chain through the root muxes. Every stage shifts once per scan_clk cycle. The tester's
strobe timing is that of section 5.2. The forwarded clocks tx_fclk0 to 3 and cfg_clk_out are held low while scan_mode
is 1. In functional mode scan_mode, scan_en, scan_clk and scan_in must be held low.
Scan capture is not a timed mode. R31 and R32 each shifted a pattern through all 16 chains (13,710 flops, 2,124
shift cycles) in the project's scan shift simulation.

8 Views
=======

8.1 Files
---------

``make views`` writes every view into ``build/flow/views/`` from the final database, and ``make views-commit``
copies the committed ones into ``views/``. For ECO 1, ``make eco1-views`` and ``make eco1-views-commit`` do the same
from the ECO's final database into ``build/eco/flow/views/`` and ``views/eco1/``. Each committed view opens with a line that names the command and script
that wrote it, and sign-off compares the committed views with freshly built ones. The views are listed below.

============================================  ==========  =========================================================
File                                          Committed   Content
============================================  ==========  =========================================================
dollarbird_vct.gds                            no          layout
dollarbird_vct.lef                            yes         abstract: outline, pins, supply pins, obstructions
dollarbird_vct.v                              no          final netlist
dollarbird_vct.spef                           no          extracted parasitics, one set for both corners
dollarbird_vct_func_slow.lib, _fast.lib       yes         timing model of the func mode at SS and FF
dollarbird_vct_shift_slow.lib, _fast.lib      yes         timing model of the shift mode at SS and FF
dollarbird_vct_func.sdc, _shift.sdc           yes         hand-off constraints of each mode (section 8.2)
dollarbird_vct_skew_slow.txt, _fast.txt       yes         per-group receive spread, transmit offsets and slacks
============================================  ==========  =========================================================

The committed views were made from R31's final database (``views/``) and R32's (``views/eco1/``). Against release 1.4's
base views (R26), the LEF is unchanged. In the func model at SS the output arcs of 56 transmit lanes are slower by up to
32.0 ps (tx_data3[12]) and those of cfg_clk_out by up to 63.8 ps, those of tx_fclk0 to 3 and of three scan outputs
differ by up to 6.0 ps and 15.1 ps (scan_out[4]), and every other arc by less than 1 ps. The shift model at SS differs
on the same transmit lanes by up to 32.8 ps, in the timing checks of the AXI4-Lite inputs and of scan_in[8], [11] and
[15] by up to 10.8 ps (scan_in[8]), in the AXI4-Lite outputs by up to 9.1 ps, and on scan_out[4], [6] and [8] by up to
15.1 ps. Each receive scan mux takes scan_clk through three BUFx2 LVT cells in shift mode (specification, section 6.4),
which delay it at the receive groups' registers. The checks of the receive inputs, of scan_in[0] to [3] and of scan_en,
rst_rx_n and rst_core_n therefore move by up to 47.7 ps (rx_valid0), hold growing and setup shrinking, the output arcs
of scan_out[0] to [3] are slower by up to 46.7 ps, and the latest insertion of scan_clk is 28.2 ps longer. Every other
arc of the shift model differs by less than 1 ps. ECO 1's LEF and skew reports equal the base's, and its func models
agree with the base's within 0.21 ps. In its shift models the output arcs of cfg_bresp[1] differ by up to 22.6 ps at SS
and those of scan_out[8] by up to 16.1 ps, since the patch loads register outputs of the cfg_clk chain, and every other
arc by less than 1.1 ps.

The timing models are written with every input ideally driven, and the top gives its own drivers: the constraints are
read with their set_driving_cell commands set aside, since a driving cell is counted into every arc of the model (on
R12's database the BUFx4 at core_clk added 8.9 ps and 23.5 ps of slew at the port at SS). Release 1.0's models were
written with ``set_drive 0`` after the constraints, which leaves a driving cell in place, so they carry the BUFx4 in
every arc. The shift models time every register, those behind the clock gates included (section 8.2). In the func
models the forwarded clock ports tx_fclk0 to 3 and cfg_clk_out carry arcs related to themselves, since the func
constraints define those clocks on the ports, so their delay from core_clk is not in the model. The shift models time
them from scan_clk.

8.2 Hand-off constraints
------------------------

The hand-off SDC of each mode reads no other file and needs no variable of the flow. It holds the clocks, mode, drivers,
loads, budgets and exceptions of the project's constraints, with their reasons, and times every clock through the
built tree. The project's constraints count the data-bank, AXI4-Lite and tester budgets from the mean clock arrival at
the registers, through a reference register inside the block. In the hand-off SDC that arrival is resolved to numbers
measured on the final extracted database at SS, where setup is signed off: the late arrival is added to each -max
delay and the early arrival to each -min delay. The resolved arrivals of R32's database, the hand-off, are listed
below.

===========  ========================================  ============  ============  ==========
Clock        Reference register                        Early (ps)    Late (ps)     Mean (ps)
===========  ========================================  ============  ============  ==========
core_clk     u_link_tx0.low_data[10]                   257.45        299.52        278.49
cfg_clk      u_cfg.write_address_held                  278.25        324.87        299.25
scan_clk     u_resp.data_first[0][21]                  292.67        344.80        318.74
===========  ========================================  ============  ============  ==========

The base's SDCs carry R31's arrivals. Their means agree with these within 0.02 ps and their early and late figures
within 0.75 ps, because other registers are nearest the mean arrivals of core_clk and scan_clk. The cfg_clk delays are
taken less the latency that cfg_clk already carries from its divider (132.54 ps early and 155.68 ps late in R31 and
R32), since a generated clock brings that latency to the ports. The registers are reached earlier at FF, so a hold
check at FF with the hand-off SDC is optimistic on these inputs and pessimistic on these outputs by the difference.

The shift constraints hold scan_en at 1. OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
the registers behind the gates would be untimed and left out of the mean arrival. Sign-off times them. The hand-off
shift SDC, its read-back check and the shift timing models are therefore made with the constant moved to the scan
flops' SE pins while the constraints are read (flow/scripts/shift_sdc.tcl), so that every register is clocked. The
resolved mean on R31's database, 318.73 ps at SS, equals sign-off's mean scan_clk arrival (0.31873 ns), and that of
R32's database is 318.74 ps. Release 1.0's hand-off SDC counted from 300.01 ps, with the gated registers left out. A
timer that reads the hand-off shift SDC must likewise pass scan_clk through the clock gates; with OpenSTA, hold the
scan flops' SE pins at 1 in place of scan_en.

``make views`` reads each hand-off SDC on the final netlist in a fresh session and compares the worst setup and hold
slack through every port with that of the project's constraints on the database, at SS. On R32's database all 968
ports agree within 0.005 ps in each mode, except the setup slack of scan_out[0] to [3] in func mode, which is
299.52 ps larger in the hand-off SDC (298.81 ps on R31's). Those ports end the receive groups' chains, and their paths
are bounded by the receive crossing's set_max_delay -ignore_clock_latency, which drops the reference register's
arrival in the project's constraints but not a delay that contains it. The ports carry data in shift mode only.

8.3 Estimates
-------------

The SRAM macros have abstract views with typical timing only, derated by 10% at every corner, and no power. Every
timing figure whose path meets a macro is therefore an estimate: the tag read and compare, the macro clock pins in the
insertion and skew figures, and the timing models' arcs that pass a macro. The power and IR drop figures rest on the
macro power of section 3 and are estimates as well.
