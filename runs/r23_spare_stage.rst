===========================
R23 Spare cells in the base
===========================

Release 1.2 held no spare cells. The stage ``make spares`` (flow/scripts/5_4_spares.tcl) adds them after the setup and
hold pass, on free sites of the closed layout with every existing cell in place, ties them and routes only the tie
nets (specification, sections 5.5 and 6.3; design review, section 6). The final stage, the GDS and the views now come
from its database.

Run
===

R23 continued R22's build, whose databases are byte-identical to R19's, with the committed flow: ``make spares
THREADS=8`` (787 s, 16.9 GB peak), ``make final THREADS=8``, ``make -j4 views``, ``make views-commit``, then
``signoff run signoff/dollarbird_vct.toml -j 6 --record``, ``make own-checks`` and ``signoff run
signoff/dollarbird_vct.toml -j 4 --release``. Every database up to the hold pass is R19's (md5 of 2_floorplan.odb,
3_1_place_gp.odb, 3_place.odb, 4_cts.odb, 5_1_grt.odb, 5_route.odb, 5_2_eco.odb and 5_3_hold.odb compared).

The stage placed 46 clusters and 690 cells. Of the 1,771,411 row sites, 1,324,603 lie under a cell or under a routed
signal wire on M1 or M2 (flow/scripts/routed_sites.py), so the cells of a cluster spread up to 23.1 um around its point
(spare_g47), and 2 to 10 um for most. The route of the 92 tie nets read 164 violations after its first pass, 1 after
the second and 0 after the third. The stage's wire comparison read 92 nets rerouted, none of them without a change of
pins, no clock net. The spare count check passed on the stage's database and on 6_final.odb (each type at its plan,
none used).

Worst register slack of the functional mode in the stage's own two-corner session, before and after (ps):

======  ===============  ===============
Corner  Setup            Hold
======  ===============  ===============
SS      11.5 / 11.5      11.7 / 11.7
FF      212.3 / 212.3    -5.8 / -5.8
======  ===============  ===============

The -5.8 ps at FF is the flow's view with both corners loaded, in which a divided clock takes the slow corner's
latency (notes of the sign-off command, closing). Sign-off, one corner at a time, reads +3.3 ps there.

Trials that did not land
========================

The first two trials placed spares on any free site and ran out of the route's three attempts. In the first, every
site not under a cell was free, and the route stopped twice with DRT-1231 on pins of existing flops next to a new
cluster (u_req_queue.entries[6][51] and u_link_rx0.buffer[5][39], 0.5 to 5 um from the clusters of the request queue
and link group 0). A free site on either side of each spare did not cure it: the second trial again stopped once with
DRT-1231 and then held 174 violations through 64 passes, 92 of them shorts on M2 between existing nets and either a
new tie net or the M2 shapes of a spare DFFHQNx1 (spare_g19_dffhqn_0 against net14720). Spares therefore keep off
sites under routed M1 and M2 wires. The first trials also tied only the pins that OpenROAD reports as SIGNAL, which
left the spare flops' CLK pins (USE CLOCK) open (design review, E6).

Sign-off
========

The recording run ended in SIGNOFF OPEN with 28 checks passed and slack open on the transmit window only; lock,
rebuilt (with the views of this run committed), structure, equivalence, crossings, placement, routing, DRC, LVS, IR,
power, clocks, electrical and goals passed. Register paths, read from sign-off's timing tables (ps):

=====  ==============================  =====================
Mode   Setup SS / TT / FF              Hold SS / TT / FF
=====  ==============================  =====================
func   +11.5 / +142.6 / +199.6         +16.1 / +13.0 / +3.3
shift  +2,456.8 / +2,516.6 / +2,550.7  +19.3 / +13.0 / +3.3
=====  ==============================  =====================

Against R19 the figures that moved are listed below. The two slack figures moved by less than 1 ps on paths near tie
nets, whose wires change the coupling that extraction gives their neighbors.

=========================  ==========  ==========
Figure                     R19         R23
=========================  ==========  ==========
placed standard cells      64,080      64,770
cell area, um2             10,315.5    10,391.9
utilization after routing  59.1%       59.2%
wire length, um            622,421     623,469
power, mW                  60.045      60.047
func setup at FF, ps       +198.9      +199.6
shift hold at SS, ps       +19.4       +19.3
=========================  ==========  ==========

The transmit window is as in R19 (-44.2 / -32.6 / -26.4 ps output setup, -18.2 / -6.1 / +0.4 ps output hold at SS /
TT / FF), and so are IR drop (0.95%), clock-pin slew (46.6 ps) and the tree. The release run ended in SIGNOFF FAIL
with 29 checks passed (record among them), the release bars taking the open transmit rows as failures.

The project's own checks gave R19's figures: core_clk insertion 316.9 / 216.4 ps and skew 68.8 / 53.9 ps, cfg_clk
322.9 / 191.4 ps at SS / FF, 46 clock pins tied off by a tie cell and none unclocked, receive spread 9.6 to 14.6 ps at
SS, scan shift through 16 chains of 13,717 flops, the spare count, and the transmit window check failing on the
derated slacks as before.

Of the views, the LEF and the skew reports equal R19's. The timing models differ in area (24,852.8 to 24,929.2 um2)
and in the output arcs of db_wdata[93], beside a spare cluster, by up to 5.6 ps at SS, of two other data-bank outputs
by less than 2 ps; the models also list their arcs in another order. The hand-off SDCs count from a mean core_clk
arrival of 282.91 ps at SS instead of 282.90 ps, with another register nearest it.

Not checked: the stage's register slack guard reads the functional mode only; shift mode is judged by sign-off. The
run continued R22's build rather than a clean clone; the clean rebuild is R25.
