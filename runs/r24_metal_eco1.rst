========================
R24 Metal-only ECO 1
========================

ECO 1 makes a write to a mapped read-only register answer SLVERR (interface datasheet, section 7). Its RTL patch
changes only the next state of cfg_bresp[1]. R24 makes it on R23's final database in the metal layers alone, with the
spares of that base (specification, section 6.3).

Run
===

On R23's build: ``make eco1 THREADS=8`` (the patched copy, its synthesis with the base's settings, the cone script,
the metal-only route in 795 s at 17.8 GB peak, the final stage and GDS on the ECO's build folder), ``make -j4
eco1-views`` and ``make eco1-views-commit``, then ``signoff run signoff/dollarbird_vct_eco1.toml -j 7 --record``,
``make eco1-own-checks`` and ``signoff run signoff/dollarbird_vct_eco1.toml -j 4 --release``.

The cone script (flow/scripts/eco_cone.py) compared 30,680 sinks of the two netlists (every input of a register,
clock gate or macro and every output port) by a random simulation of 1,024 patterns over the register outputs and
ports that feed them, with registers matched by name apart from Yosys's type suffix, which the change renamed
(``$_DFFE_PP_`` to ``$_SDFFCE_PN1P_``). One sink differed, u_cfg.cfg_bresp[1]/D. Its cone in the patched netlist has 8
cells over 12 register outputs (write_index[0] and [9:2], write_address_held, write_data_held and cfg_bresp[1]
itself). Yosys and ABC mapped it onto 13 spare gates, 5 NAND2x1, 4 NOR2x1, 3 INVx1 and an AOI22x1, and the mapped
gates gave the patched cone's output on the same patterns. ``make eco1-cone-fault`` shows the script refusing the
change when cfg_bresp[0] is named in place of cfg_bresp[1].

The route script (flow/scripts/metal_eco.tcl) took the nearest free spare of each type to the centroid of the 13
registers, at (16.3, 165.5) um: seven from the AXI4-Lite write channel's cluster, five from grid cluster spare_g50 and
one NAND2 from link group 0's cluster, the farthest 20 um away. It moved cfg_bresp[1]'s data input from net _15742_
to the new cone, changed the pins of 31 nets, and routed them: 12 violations after the first pass, 0 after the second.
Its wire comparison read 30 nets rerouted, none without a change of pins, no clock net. The old cone's last gate, an
AOI21x1, is left driving nothing.

Frozen base
===========

The frozen check compares the ECO's final database with R23's and passed all 8 items (ports, pins, pin order,
outline, base layers with the filler, the clock tree, M8 and M9). Its figures:

==============  =====  =====
Figure          R24    Goal
==============  =====  =====
cells_added     0      0
cells_removed   0      0
cells_resized   0      (none)
cells_moved     0      0
nets_rerouted   31     31
==============  =====  =====

The spare count check on the ECO's final database passed, with 3 INVx1, 5 NAND2x1, 4 NOR2x1 and 1 AOI22x1 used.

Changed path
============

Worst slack at cfg_bresp[1]/D from sign-off's timing tables, R23 before and R24 after (ps):

=====  ======  ==================  ==================
Mode   Corner  Setup               Hold
=====  ======  ==================  ==================
func   SS      2,039.5 / 1,997.0   62.5 / 84.0
func   TT      2,111.4 / 2,085.0   41.9 / 57.5
func   FF      2,149.6 / 2,132.8   27.7 / 37.9
shift  SS      9,458.1 / 9,415.6   62.5 / 84.0
shift  TT      9,530.0 / 9,503.6   41.9 / 57.5
shift  FF      9,568.2 / 9,551.4   27.7 / 37.9
=====  ======  ==================  ==================

Sign-off
========

The recording run ended in SIGNOFF OPEN with 30 checks passed and slack open on the transmit window only, which the
ECO's own pending rows list with R23's figures. The bench (the ECO's copy), coverage (100% lines and branches),
mutants (100%), gate simulation, equivalence with the patched netlist (files.synth, 52,102 cells), the RTL
comparison, frozen, goals and the fault that reverts the RTL patch passed, and so did everything that passed for the
base. Register paths equal R23's but for shift setup, +2,456.0 / +2,516.4 / +2,550.9 ps (R23 +2,456.8 / +2,516.6 /
+2,550.7) on u_link_rx0.fall_valid and fall_data[4], beside the link group 0 cluster whose tie net was rerouted.
Power is 60.047 mW, wire length 623,635 um (R23 623,469). The release run ended in SIGNOFF FAIL with 31 checks passed
(record among them), failing only slack on the open transmit rows.

The project's own checks on the ECO's final database passed as on R23, with the transmit window check failing as
before (record R23).

Not checked: the cone script reuses no net of the base, so the 13 gates rebuild the whole cone rather than the
difference; the unit bench of the configuration registers is not run on the patched copy; the ECO's own timing view
is the flow's two-corner session, and the slacks above are sign-off's.

R25 clean rebuild
=================

R25 is ``make final eco1 THREADS=8`` from a clean clone of commit 0c22de6, the flow of R23 and R24, with an empty
build folder and an empty HOME. The machine's memory ran out while two sign-off runs shared it, and the route stage
was killed during its closing timing report, after it had written 5_route.odb (identical to R19's). The same make was
started again and went on from the timing ECO (2,831 s and 4,487 s). Every database from the floorplan to the hold
pass equals R19's, the spare stage's and final databases, netlist and DEF equal R23's, and the ECO's patch, routed and
final databases, netlist and DEF equal R24's (md5). The ECO's synthesized netlist differs only in the source
attributes that name the build folder, and each GDS only in the date fields of its BGNLIB and BGNSTR records. R25 was
not signed off; R23's and R24's sign-off stands for it. The closing timing report of its route stage is missing.
