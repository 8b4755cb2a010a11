=====================================================
R18 and R19 Setup and hold pass after the ECO's route
=====================================================

The ECO routes every net again from its guides, and that route moves the slack of paths that its rounds had met:
functional setup by 31 ps on the u_resp.current[0] fan-out in R17 (+15.9 ps in the ECO's view, -15.3 ps at sign-off),
shift hold by 8 to 11 ps on the receive buffer to align paths in R15 and R17. A wider margin before the route (R16)
cost more than it gained. The stage ``make hold`` (flow/scripts/5_3_hold.tcl, commits 940de0c and 14a2ec4) repairs
what the route leaves, on the routed and extracted database, without routing every net again:

- setup session (functional mode, both corners): the LVT logic cells of paths below 10 ps of setup at SS take their
  SLVT twin, whose layout differs only in the implant, so that no wire changes;
- list session (shift mode): the register inputs below 4 ps of hold at either corner;
- repair session (functional mode): on a path still short of setup, the longest run of three or more buffers in
  series is bypassed by one BUFx24 beside its first buffer, which drives the last one's input over one wire, and the
  logic is sized; then the functional register inputs below 4 ps of hold are added to the shift list, and each input
  gets a BUFx2 in front, one at a time, where the functional setup at SS keeps 15 ps; the new and moved cells are
  legalized with every other cell locked, only the changed nets lose their wires, and the detailed route runs on them;
- check session (shift mode): the hold of the result.

R18
===

R18 continues R17's build (runs/r17_current_eco_on_r16.rst). The pass ran on R17's ECO database in two parts: the
setup and list sessions with the first version of the script (940de0c, which has no bypass), and the repair and check
sessions with the second (14a2ec4), at 4 threads in a scratch folder, whose results were copied into the build; the
content stamps of the stages before were renewed by hand for the shared-procedure change of 940de0c, which changes no
result (R19 below shows its databases identical to R16's and R17's). ``make signoff THREADS=6`` then ran the final
stage, the views, sign-off and the own checks.

R19
===

R19 is ``make signoff THREADS=8`` from a clean clone of commit 940de0c with an empty build folder and an empty HOME.
While its ECO ran, the checkout was brought to 14a2ec4, which changes only flow/scripts/5_3_hold.tcl among the files
that the flow reads, before the stage that reads it began. Stage times at 8 threads: global placement 760 s, placement
271 s, tree 242 s, global route 211 s, route 1,621 s, ECO 1,885 s (16.9 GB peak), setup and hold pass 1,170 s (16.8 GB
peak), final 83 s.

Its databases are byte-identical to R16's from the floorplan to the routed database (2_floorplan.odb to 5_route.odb,
md5), to R17's after the ECO (5_2_eco.odb), and to R18's after the pass (5_3_setup.odb and 5_3_hold.odb; the pass's
detailed route ran at 4 threads in R18 and at 8 in R19). A clean run of this flow therefore repeats, and R18's and R19's
final databases are one layout.

The pass
========

====================================  ==========================  ==========================
Step                                  Before                      After
====================================  ==========================  ==========================
SLVT on paths short of setup          setup -15.3 ps at SS        -6.2 ps; 25 cells made SLVT
Bypass (11 BUFx24 in series from      -6.2 ps                     +53.7 ps on that path before
load_slew14347 to load_slew14334)                                 its new wire is routed
Hold delays                           7 register inputs below     8 BUFx2, all 7 at 4 ps or more
                                      4 ps (shift -0.7 ps at FF)
Route of the changed nets             16 nets                     14, 2, 2, 0 violations
After extraction (pass's view)        --                          setup +11.5 ps at SS, hold func
                                                                  +3.3 ps, hold shift +3.3 ps
====================================  ==========================  ==========================

The sizing step did not run: after the bypass the worst setup read +11.5 ps, above the 10 ps target. The worst setup path after the
pass is u_pmt.read_pointer[1] to u_db_port.fetch_set[9], which no step touched.

Sign-off
========

Register figures are the worst slack over the endpoints that are not ports, from each mode's and corner's sta.tsv;
the transmit figures are those of the ports.

=============================  ==============================  ==============================
Check                          R17 (before the pass)           R18 and R19
=============================  ==============================  ==============================
setup func SS, registers       -15.3 ps, 4 endpoints           +11.5 ps (u_db_port.fetch_set[9])
setup func TT / FF, registers  +142.8 / +198.9 ps              +142.6 / +198.9 ps
hold func SS / TT / FF         +16.1 / +13.0 / +3.1 ps         +16.1 / +13.0 / +3.3 ps
hold shift SS / TT / FF        +19.3 / +13.0 / -0.7 ps         +19.4 / +13.0 / +3.3 ps
output setup func SS/TT/FF     -44.2 / -32.6 / -26.4 ps        -44.2 / -32.6 / -26.4 ps
output hold func SS/TT/FF      -18.2 / -6.1 / +0.4 ps          -18.2 / -6.1 / +0.4 ps
signal slew, capacitance       pass                            pass
routing, DRC, LVS, IR, clocks  pass                            pass
=============================  ==============================  ==============================

``make signoff`` ended in SIGNOFF FAIL with 27 checks passed in both runs: slack open on the pending transmit rows
alone, and rebuilt failed, since the committed views were then R13's. Every other check passed, with the same figures
in R18 and R19: 60.0 mW on the workload at TT (41.7 mW macros), IR drop 0.95% (6.6 mV on VSS at the PMT register
file), 46.6 ps of clock-pin slew at TT, 59.1% utilization, 64,080 placed standard cells. The transmit window is
unchanged from R17, since neither the ECO nor the pass touches the transmit lanes.

The own checks passed at SS and FF in both runs: core_clk insertion 316.9 / 216.4 ps, skew 68.8 / 53.9 ps, cfg_clk
insertion 322.9 / 191.4 ps, cfg_clk to core_clk 74.8 / 53.9 ps, receive spread 9.6 to 14.6 ps at SS and 6.3 to 8.4 ps
at FF, transmit offsets -8.2 to +7.8 ps at SS, SLVT share 10.33% (6,621 of 64,080 standard cells), scan shift through
all 16 chains and 13,717 flops, and the four-state runs. R19 took 9,244 s in all, beside R18's sign-off for part of it.

Limits of the pass
==================

- The pass judges setup with both corners loaded; the bypass and the delays are timed without the new wires, which
  the route and the extraction at the end of the repair session then price. It runs once: if that last reading
  misses, nothing repairs it before sign-off.
- A path short of setup whose cells are SLVT already and which has no run of three buffers in series is left to the
  sizing step, which gained 1.3 ps on R17's worst path when tried alone.
- The hold target of 4 ps covers the route of the changed nets (R15 probe: 4.0 ps targeted, 3.9 ps read after it);
  flat timing at a top level can read hold inside a block a few picoseconds worse than the block alone, which this
  margin does not cover by itself.

Release runs
============

With R19's views committed (commit 9008a72, which the release build's checkout then took), two sign-off runs followed
on R19's build, side by side:

- ``signoff run signoff/dollarbird_vct.toml -j 6 --record`` (``build/signoff/r19_record``, 1,756 s): SIGNOFF OPEN,
  27 checks passed, slack open (the transmit window); rebuilt passes on the committed views; runs/signoff.csv renewed
  from it.
- ``signoff run signoff/dollarbird_vct.toml -j 6 --release`` (``build/signoff/r19_release``, 1,759 s): SIGNOFF FAIL,
  28 checks passed, slack failed, since the release bars allow no open row.

Lock is not applicable in the release build's checkout, which lies outside the project folder; ``signoff lock`` in the
project passes.

R20
===

R20 is ``make final THREADS=8`` from a clean clone of commit 9008a72 (the flow of release 1.2 as committed, with no
change to the checkout during the run) with an empty build folder and an empty HOME, 6,020 s. Every database it wrote,
from 4_cts.odb to 5_3_hold.odb and 6_final.odb, and its final netlist and DEF, are byte-identical (md5) to R19's. R19's
sign-off, views and own checks therefore stand for a clean build of the committed flow; R20 itself was not signed
off.

R22
===

R22 is ``make final THREADS=8`` from a clean clone of commit eeffda4 with the change of commit 569ea54 applied (the
tree stage's scan-enable grouping and the ECO's slew split both call ``new_buffer`` and ``move_loads``), with an empty
build folder and an empty HOME, 4,736 s. Every database, from 2_floorplan.odb through 5_2_eco_func.odb, 5_2_eco.odb,
5_3_hold.odb to 6_final.odb, and the final netlist and DEF are byte-identical (md5) to R19's, through an ECO whose
functional round split 15 nets. The GDS differs from R19's only in the date fields of its library and structure
headers (172 BGNLIB and BGNSTR records of 13,175,705). R22 itself was not signed off.
