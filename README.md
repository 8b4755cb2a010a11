# Dollarbird-VCT

Dollarbird-VCT is the victim-cache tag controller of one 2 MB slice of a stacked cache die. It takes lookups and victim
inserts from the compute die over four source-synchronous DDR lane groups, resolves them against a 1,024-set, 8-way,
sectored tag array held in four SRAM banks, moves line data between its victim buffer and the neighboring data-array
controllers, and answers with the line, a miss token or a dirty writeback. Configuration and event counters sit behind
a 32-bit AXI4-Lite port. The block is one flat design, `dollarbird_vct`, on ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with
about 50,000 instances and eight SRAM macros, in the modes `func` and `shift`.

![Routed design](runs/final.png)

The picture shows the routed design of run R31, release 1.5's base: the four tag banks on the south edge as two
facing pairs, the victim-buffer macros and the register files on the north edge, the link groups on the west edge and
the data-bank port on the east edge, with 46 clusters of spare cells.

**RTL freeze.** The RTL is frozen as of the commit that declares it, with the outline that 54% starting utilization
gives: die 266.976 x 169.020 um, core 261.576 x 163.620 um (2.7 um core margin on each side, aspect 1.599:1). Two RTL
changes followed, each with its report as the reason: in scan mode the transmit lanes show their low-half registers
and the forwarded clocks are held low (design review L2, commit d515432); and for release 1.4 the cfg_clk divider runs
through every reset, so that the configuration domain takes its reset from any power-up state, and only the
forwarded copy cfg_clk_out stops in a core reset (design review F1, specification section 3.2). Release 1.5 changes
the layout only.

## Targets and results

Each figure names the run that gave it (records in `runs/`). Run R31 is release 1.5's base and R32 its ECO 1, the
hand-off; R32 gives R31's figures but for those listed in the release 1.5 section below.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained tag-bank accesses per core cycle | 1.0 | 1.000 | bench workload, signoff goals (R31) |
| Receive flits per forwarded-clock cycle | 1.0 | 1.000 | bench workload (R31) |
| Transmit flits per forwarded-clock cycle | 1.0 | 1.000 | bench workload (R31) |
| Miss-token latency, receive crossing to transmit flops | at most 8 core cycles | 7 (`miss_token_cycles`, measured at the ports; 9 link to link) | bench latency run (R31) |
| Instances | about 50,000 | 52,376 synthesized cells; 48,742 logic cells and 13,710 scan flops in the final netlist (65,840 placed standard cells) | R31 |
| Setup, func, SS / TT / FF | no negative slack | register paths +14.0 / +171.7 / +241.3 ps; transmit outputs **-43.9 / -32.5 / -26.5 ps** | R31 |
| Hold, func, SS / TT / FF | no negative slack | register paths +14.2 / +11.0 / +2.6 ps; transmit outputs **-15.3 / -4.1 ps**, +1.5 ps at FF | R31 |
| Hold, shift, SS / TT / FF | no negative slack | +10.2 / +11.0 / +2.6 ps; output hold passes | R31 |
| Transmit window at the ports | +/-45 ps | **missed**: sign-off output timing -43.9 ps setup and -15.3 ps hold at SS; nominal offsets -6.9 to +9.3 ps at SS; the own check reads the derated slacks too and fails with them | R31 |
| Receive spread per group | 40 ps | 9.8 to 15.4 ps at SS | R31 |
| Insertion delay, core_clk and cfg_clk | 350 ps and 420 ps | 313.9 and 314.1 ps at SS, 227.5 and 186.5 ps at FF | R31 |
| Clock skew | 80 ps | core_clk 63.0 ps at SS, 56.1 ps at FF; cfg_clk to core_clk 63.2 ps at SS, 56.4 ps at FF (own clock-tree check) | R31 |
| Clock-pin slew at TT | 60 ps | 50.3 ps (sign-off clocks check) | R31 |
| Signal slew and capacitance | Liberty and SDC limits | pass (sign-off electrical check) | R31 |
| Routing on M1 to M7, DRC, LVS | clean | 0 router violations; routing, DRC and LVS pass | R31 |
| Static IR drop per rail | 3% | 0.948% on the worse rail (R08 before the grid change: 2.999%) | R31 |
| Power on the workload at TT | (recorded) | 60.3 mW, of which 41.7 mW macros by the stated estimates | R31 |
| SLVT share of cells | at most 28% | 7.04% (own cells check) | R31 |
| Starting utilization and aspect | 54%, about 1.6:1 | 54.53% at the floorplan; 59.5% after routing | R31 |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | R31 |
| Coverage, lines and branches | 90% | 100% and 100% | R31 |
| Resets from a random start state | tested at the minimum length, alone and together | 0 of 4,000 power-ups fail in each of the clock and reset bench and the configuration port bench | `make rtl-link-ci` |
| Spare cells | (none specified) | 46 clusters, 690 LVT cells | R31 |
| ECO 1, metal only | no cell added, removed or moved | 0 added, 0 removed, 0 resized, 0 moved; 31 nets rerouted (goal at most 31); base layers, tree, pins, M8 and M9 unchanged | R32 |

The SRAM views are the kit's abstract fakeram models with typical timing only, so every timing and power figure that
includes a macro is an estimate.

## Release 1.5

**Release 1.5 is not signed off**, since the transmit window is still open in both configurations (listed in
`signoff/pending`). It is release 1.4 with its layout repaired on the routed database by a trim stage after the spare
stage. The RTL and every database up to the spare stage are release 1.4's (record `runs/r28_r32_trim.rst`).

- **Base** (`signoff/dollarbird_vct.toml`, run R31): `make trim` (`flow/scripts/5_5_trim.tcl`, specification, section
  6.4) puts three BUFx2 LVT cells in front of the cfg scan mux's functional input, so that cfg_clk's registers lie
  inside core_clk's spread; makes SLVT the LVT drivers of pins above 300 ps of slew at SS and splits the one net still
  above it; gives each receive scan mux three BUFx2 LVT cells on its scan input, for shift mode only; and makes LVT
  60 cells of the earliest transmit lanes, where their setup stays at or above their group's worst. Only the 19 nets
  whose pins changed were routed again. Sign-off: every register path meets setup and hold in both modes at SS, TT and
  FF, slew and capacitance pass, and only the transmit window stays open. Its output hold improves from release 1.4's
  -19.6 / -7.5 / -1.0 ps at SS / TT / FF to -15.3 / -4.1 / +1.5 ps, with setup unchanged (-43.9 ps at SS). Shift-mode
  hold is +10.2 / +11.0 / +2.6 ps.
- **ECO 1** (`signoff/dollarbird_vct_eco1.toml`, run R32), the hand-off: the same patch made again on the new base's
  spares (13 gates, 31 nets, frozen check 8 of 8). Every other figure is the base's.
- Sign-off verdicts on the build of R31 and R32: base recording run SIGNOFF OPEN with 28 passed, release run SIGNOFF FAIL with 29
  passed; ECO 1 recording run SIGNOFF OPEN with 30 passed, release run SIGNOFF FAIL with 31 passed. Every open or
  failed item is a transmit window row (output setup at SS, TT and FF, output hold at SS and TT).
- The project's own checks pass on both final databases but for the transmit window, which fails on the derated
  output slacks as before. The cfg_clk to core_clk span is 63.2 ps at SS and 56.4 ps at FF (release 1.4: 80.8 and
  92.5 ps).

Not done in this release: no clean-clone rebuild of these layouts was run; the Icarus runs of the unit benches from a
four-state start with the resets already low (`make rtl-link-four-state`) are a listed miss (verification document,
section 4.6).

## Release 1.4

**Release 1.4 is not signed off**, and release 1.5 replaces its layouts. It is the commit tagged `v1.4`. It carries the
mended clock and reset unit, in which the cfg_clk divider runs through every reset and only the forwarded copy
cfg_clk_out stops in a core reset (specification, sections 3.2 and 3.3; design review F1), with layouts built again
from that RTL (runs R26 and R27, record `runs/r26_r27_cfg_clk_mend.rst`). Both configurations ended SIGNOFF OPEN with
the transmit window and slew on three pins at SS open (worst 0.360 ns against 0.32 ns), and the project's clock-tree
check failed on the cfg_clk to core_clk span (80.8 ps at SS, 92.5 ps at FF). The ECO configuration's release run was
not made.

## Release 1.3

**Release 1.3 is not signed off**, since the transmit window is still open, and release 1.4 replaces it: its cfg_clk
divider can stop before the configuration domain has taken its reset after power-up. It is the commit tagged `v1.3` and
comes in two sign-off configurations on one set of base layers. Its layouts come from the flow scripts of commit
0c22de6, which later commits leave unchanged (they changed only the make rules of the ECO and the documents).

- **Base** (`signoff/dollarbird_vct.toml`, run R23, `runs/r23_spare_stage.rst`): release 1.2's layout with spare
  cells. The stage `make spares` (`flow/scripts/5_4_spares.tcl`) follows the setup and hold pass and places 46
  clusters of 15 cells (INVx1 x2, BUFx2, NAND2x1 x2, NOR2x1 x2, AOI22x1, OAI22x1, AO22x1, XOR2x1, XNOR2x1, a plain
  DFFHQNx1, TIEHIx1 and TIELOx1), 37 on a 10 x 6 grid and 9 at the registers of the AXI4-Lite write and read
  channels, the counters, the four link groups, the tag pipeline and the request queue (specification, section 5.5).
  Every existing cell keeps its place, and spares keep off sites under routed M1 and M2 wires; only the 92 tie nets
  are routed, with no other net moved. Every database up to the hold pass is R19's (md5). Sign-off: SIGNOFF OPEN,
  28 checks passed, slack open on the transmit window only; release run SIGNOFF FAIL, 29 passed, failed slack. Register slacks,
  tree, IR drop and electrical figures are R19's but for func setup at FF (+199.6 ps, R19 +198.9) and shift hold at
  SS (+19.3 ps, R19 +19.4); cell area 10,391.9 um2 (+76.4), power 60.05 mW, wire length 623,469 um (+1,048).
- **ECO 1** (`signoff/dollarbird_vct_eco1.toml`, run R24, `runs/r24_metal_eco1.rst`), the hand-off: a write to a
  mapped read-only register answers SLVERR (interface datasheet, section 7). `eco/` holds the RTL and bench patches,
  which `make eco1` applies to a copy under `build/eco/src`; the patched RTL is synthesized with the base's
  settings, `flow/scripts/eco_cone.py` finds the one changed cone (cfg_bresp[1]'s data input) by comparing the two
  netlists and maps it onto 13 spares (5 NAND2, 4 NOR2, 3 INV, 1 AOI22), and `flow/scripts/metal_eco.tcl` rewires
  them on the base's final database and routes the 31 changed nets. Frozen check: cells added, removed, resized and
  moved 0, nets rerouted 31 (goal at most 31); ports, pins, pin order, outline, base layers with fill, clock tree,
  M8 and M9 unchanged. The changed path meets setup and hold in both modes at SS, TT and FF (hold +84.0 / +57.5 /
  +37.9 ps, setup above 1,997 ps in func). Sign-off: SIGNOFF OPEN, 30 checks passed (the ECO's bench copy, coverage,
  mutants, gate simulation, equivalence with the patched netlist, frozen, goals and the fault that reverts the patch
  among them), slack open on the transmit window only, which the ECO lists under its own name in `signoff/pending`;
  release run SIGNOFF FAIL, 31 passed, failed slack.

Both configurations were recorded (`--record`, `runs/signoff.csv`) and run with `--release` on the build of R23 and
R24. The project's own checks pass on both final databases except the transmit window check, which fails as in
release 1.2; the spare count check passes on both (none used in the base, 13 in ECO 1). Run R25, `make final eco1
THREADS=8` from a clean clone of 0c22de6 with an empty build folder and HOME, rebuilt every database, netlist and DEF
of R23 and R24 byte for byte (md5); it was restarted once after the machine ran out of memory in its route stage's
closing report. No single `make signoff` of both configurations was run; the views, recording runs, own checks and
release runs were run one by one on R23's and R24's build. Not done: the cone script maps the whole changed cone and reuses no base net; the
unit bench of the configuration registers does not run on the patched copy.

## Release 1.2

**Release 1.2 is not signed off.** It is the commit tagged `v1.2`. Its layout, views and figures come from run R19, a
`make signoff THREADS=8` from a clean clone with an empty build folder and an empty HOME (record in
`runs/r18_r19_setup_hold_pass.rst`; while its ECO ran, the checkout was brought to the commit that added the chain
bypass, before the stage that reads it began). The full sign-off of both modes at SS, TT and FF leaves one item open, in
`signoff/pending` with its figures and cause:

- **Transmit window** (slack: output setup and hold, func): sign-off's output timing misses the +/-45 ps window by
  44.2 ps (setup) and 18.2 ps (hold) at SS, 26.4 ps of setup at FF. The lane transitions are launched by core_clk
  through the lane mux's select, a path that earns no credit for the buffers it shares with the forwarded clock, and
  the inverting lanes spread 30 ps before OCV (design review L1). Four attempts are recorded; the RTL is unchanged.
  The fourth, R21 (`runs/r21_transmit_stage_probe.rst`, `make tx-probe`), probed lanes launched from registers on the
  forwarded clock's leaf, which the timer credits: with the port buffer that sign-off's electrical check requires,
  its best routed worst-lane sum of setup and hold at SS is -0.6 ps on the rising edge and -4.9 ps on the falling
  edge, so no clock position centers it. The project's window check gives the nominal offsets (-8.2 to +7.8 ps at SS)
  and, beside them, the derated output slacks, with which it fails like sign-off.

Everything else passes: every register path meets setup and hold in both modes at SS, TT and FF (worst setup +11.5 ps
at SS, worst hold +3.3 ps at FF), and so do slew, capacitance, routing, DRC, LVS, IR drop, power, equivalence, the RTL
comparison, crossings, clock-pin slew and port skew, the bench on both netlists, coverage, mutants and the outline
goal. The project's own checks pass at SS and FF, except the transmit window check, which fails on the derated
output slacks as above.

On the release build, with R19's views committed, the recording sign-off run (`signoff run signoff/dollarbird_vct.toml
-j 6 --record`) ends in SIGNOFF OPEN: 27 checks pass, rebuilt among them (the committed views equal the ones the
build made), and slack is open on the transmit window; `runs/signoff.csv` is renewed from it. `signoff run
signoff/dollarbird_vct.toml -j 6 --release` ends in SIGNOFF FAIL with 28 checks passed: the release bars take the open
row as a failure. Lock is not applicable in a checkout outside the project folder, and passes in the project
(`signoff lock`).

**A clean rebuild reproduces this layout.** R19's databases are byte-identical (md5) to those of R16, an earlier clean
run of the same placement flow, from the floorplan to the routed database, and to R17's after the ECO; its final
database is byte-identical to R18's, whose setup and hold pass ran at 4 threads instead of 8. A further `make final THREADS=8`
from a clean clone of the flow as committed, with no change to the checkout during the run (run R20), wrote every
database, the final netlist and the DEF byte-identical to R19's, and so did run R22 after the tree stage and the ECO
came to share their load-group buffering. Two changes since release 1.1
made this so: the floorplan writes the link groups' members in name order (their order had followed object
addresses, the one difference between the floorplans of R11 and R14), and the stage `make hold`
(`flow/scripts/5_3_hold.tcl`) repairs, after the ECO's full detailed route, what that route moves. In R17 the route
had taken functional setup from +15.9 ps in the ECO's view to -15.3 ps at SS, on a path through eleven BUFx24 in
series that the placement stage had built, and shift hold to -0.7 ps at FF. The stage makes SLVT the LVT logic of
paths short of setup, bypasses such a run of buffers with one buffer and one wire, puts a delay in front of each
register input short of hold in either mode, and routes the changed nets only (R19: 25 cells made SLVT, one chain
bypassed, 8 delays, 16 nets routed again).

Earlier releases: release 1.1 (tag `v1.1`, run R13) had the same open item; its clean rebuild (run R14) placed
differently and missed slew at SS on 18 SRAM write-data drivers and shift hold at FF by 0.8 ps, which the ECO's
SRAM-net buffering (R15) and the ordered link groups and the hold pass above have since closed. Release 1.0 (tag
`v1.0`, run R12) also had two load pins of one net 0.2 ps over the slew limit at SS, which the ECO has closed since
release 1.1 by copying the net's driver. Release 1.1 also began to write the timing models without the constraints'
driving cells, and to count the hand-off shift SDC's tester budgets from the mean arrival of every register, as
sign-off does (the Dollarbird-VCT integration datasheet, section 8).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and `rtl/models/` with the macro simulation models |
| `tb/` | top-level self-checking testbench |
| `eco/` | RTL and bench patches of ECO 1, applied to a copy in the build folder |
| `tests/unit/` | unit benches of the RTL units; `tests/cases/` bad inputs that the project's own checks must reject; `tests/faults/` faulty units that the unit runs must reject; `tests/cells/` the function model of the clock gate cell for the project's own simulations |
| `model/` | Python reference model and trace checker; `model/murphi/` Murphi models of the link and the tag pipeline |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's Tcl stages |
| `scripts/` | the project's own checks: floorplan and scan targets, clock tree, receive spread, transmit window, cells, scan shift and four-state simulations |
| `signoff/` | sign-off configurations of the base and of ECO 1, their shared tables, and the specification's locked limits |
| `views/` | committed hand-off views of the base; `views/eco1/` those of ECO 1 |
| `doc/` | specification, interface datasheet, design review, verification and model documents |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform, GNU make and Python 3.
`make model` also needs the Rumur model checker (`apt-get install rumur`), and the placement and routed pictures need Xvfb
(`apt-get install xvfb`).

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks: signoff's lock, design, bench, coverage and mutant checks, lock, design and bench on the ECO 1 copy, the unit benches of the link, clock and configuration units with 4,000 random power-ups of each of the clock and reset bench and the configuration port bench and their fault run (`make rtl-link-ci`), the four-state check and its fault case, the flow through global placement with its CI checks, `signoff run --early` on the placed database, the floorplan and scan check with its bad case, and the skew report's fault cases |
| `make bench` | every testbench run on the RTL |
| `make model` | both Murphi models (outside CI); `make model-faults` shows that weakened models fail |
| `make place` | synthesis, floorplan and timing-driven placement into `build/flow/` |
| `make final` | the flow to the final database, GDS and routed picture in `build/flow/` |
| `make eco` | the timing ECO on the routed, extracted database into `build/flow/5_2_eco.odb`: slew, setup and hold repair per mode, then a full detailed route from the guides |
| `make hold` | the setup and hold pass on the ECO's routed, extracted database into `build/flow/5_3_hold.odb`: SLVT cells and bypassed buffer chains on paths short of setup at SS, a delay in front of each register input short of hold in either mode, and a route of the changed nets only |
| `make spares` | the spare cell stage on the setup and hold pass's database into `build/flow/5_4_spares.odb` |
| `make trim` | the trim stage on the spare stage's database into `build/flow/5_5_trim.odb`: cfg_clk delay, slew repair, receive scan clock delay and LVT cells on the earliest transmit lanes, a route of the changed nets, and checks of both modes at SS and FF; the final stage reads it. `make trim-check-fault` (outside CI) shows its check failing on the spare stage's database |
| `make eco1` | the patched copy, its synthesis, the changed cone mapped onto spares and the metal-only route on the base's final database, into `build/eco/flow/` |
| `make signoff` | for the base and for ECO 1: the flow to GDS, the hand-off views, the full sign-off run and the project's own checks (`make own-checks`, `make eco1-own-checks`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF abstract, a Liberty timing model for each mode and corner, netlist, SPEF, SDC and skew reports |
| `make tx-probe` | the transmit stage probe of record R21 into `build/tx_probe/` (outside CI, about 5 minutes) |

`make test` is the test command of continuous integration (`.ci/run`). `build/` may be a link to a folder elsewhere.

`make views` writes the hand-off views from the final database into `build/flow/views/`, one OpenROAD session for each
view on one thread: the GDS, the LEF abstract, the final netlist and SPEF, a Liberty timing model of each mode at SS and
FF, a hand-off SDC of each mode that reads no other file, and the link groups' skew report at SS and FF, whose transmit
rows give the nominal offsets and the derated output slacks. Each hand-off
SDC is read back on the final netlist and is kept only if it times every port as the project's constraints do.
`make views-commit` copies the LEF, the timing models, the SDCs and the skew reports into `views/` (`make
eco1-views` and `make eco1-views-commit` do the same for ECO 1 into `views/eco1/`), and sign-off's
rebuilt check compares them with the ones that `make signoff` builds. The Dollarbird-VCT integration datasheet
describes the views.
