# Dollarbird-VCT

Dollarbird-VCT is the victim-cache tag controller of one 2 MB slice of a stacked cache die. It takes lookups and victim
inserts from the compute die over four source-synchronous DDR lane groups, resolves them against a 1,024-set, 8-way,
sectored tag array held in four SRAM banks, moves line data between its victim buffer and the neighboring data-array
controllers, and answers with the line, a miss token or a dirty writeback. Configuration and event counters sit behind
a 32-bit AXI4-Lite port. The block is one flat design, `dollarbird_vct`, on ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with
about 50,000 instances and eight SRAM macros, in the modes `func` and `shift`.

![Routed design](runs/final.png)

The picture shows the routed design of run R13, release 1.1: the four tag banks on the south edge as two facing
pairs, the victim-buffer macros and the register files on the north edge, the link groups on the west edge and the
data-bank port on the east edge.

**RTL freeze.** The RTL is frozen as of the commit that declares it, with the outline that 54% starting utilization
gives: die 266.976 x 169.020 um, core 261.576 x 163.620 um (2.7 um core margin on each side, aspect 1.599:1). One RTL
change followed, with its report as the reason: in scan mode the transmit lanes show their low-half registers and the
forwarded clocks are held low (design review L2, commit d515432).

## Targets and results

Each figure names the run that gave it (records in `runs/`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained tag-bank accesses per core cycle | 1.0 | 1.000 | bench workload, signoff goals (R13) |
| Receive flits per forwarded-clock cycle | 1.0 | 1.000 | bench workload (R13) |
| Transmit flits per forwarded-clock cycle | 1.0 | 1.000 | bench workload (R13) |
| Miss-token latency, receive crossing to transmit flops | at most 8 core cycles | 7 (`miss_token_cycles`, measured at the ports; 9 link to link) | bench latency run (R13) |
| Instances | about 50,000 | 51,868 synthesized cells; 48,282 logic cells and 13,717 registers in the final netlist (63,936 placed standard cells) | R13 |
| Setup, func, SS / TT / FF | no negative slack | register paths +14.9 / +139.7 / +196.0 ps; transmit outputs -45.3 / -33.3 / -27.0 ps | R13 |
| Hold, func, SS / TT / FF | no negative slack | register paths +14.2 / +12.2 / +3.1 ps; transmit outputs -17.5 / -5.6 / +0.8 ps | R13 |
| Hold, shift, SS / TT / FF | no negative slack | +24.7 / +12.2 / +3.1 ps; output hold passes | R13 |
| Transmit window at the ports | +/-45 ps | sign-off output timing -45.3 ps setup and -17.5 ps hold at SS; nominal offsets -8.2 to +9.2 ps at SS (own script, passes) | R13 |
| Receive spread per group | 40 ps | 11.8 to 19.9 ps at SS | R13 |
| Insertion delay, core_clk and cfg_clk | 350 ps and 420 ps | 323.2 and 306.7 ps at SS, 222.6 and 182.7 ps at FF | R13 |
| Clock skew | 80 ps | core_clk 72.5 ps at SS, 59.8 ps at FF; cfg_clk to core_clk 72.5 ps at SS | R13 |
| Clock-pin slew at TT | 60 ps | 47.3 ps (sign-off clocks check) | R13 |
| Signal slew and capacitance | Liberty limits | pass at SS, TT and FF (R12: 2 slew misses at SS, 0.3202 ns against 0.32) | R13 |
| Routing on M1 to M7, DRC, LVS | clean | 0 router violations; routing, DRC and LVS pass | R13 |
| Static IR drop per rail | 3% | 0.95% on the worse rail (R08 before the grid change: 2.999%) | R13 |
| Power on the workload at TT | (recorded) | 60.0 mW, of which 41.7 mW macros by the stated estimates | R13 |
| SLVT share of cells | at most 28% | 10.31% | R13 |
| Starting utilization and aspect | 54%, about 1.6:1 | 54.48% at the floorplan; 59.0% after routing | R13 |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | R13 |
| Coverage, lines and branches | 90% | 100% and 100% | R13 |

The SRAM views are the kit's abstract fakeram models with typical timing only, so every timing and power figure that
includes a macro is an estimate.

## Release 1.1

**Release 1.1 is not signed off.** It is the commit tagged `v1.1`. Its layout, views and figures come from run R13,
which built the flow of commit eaa0825 (unchanged in the tagged commit) on top of run R11, a `make signoff` from a
clean checkout with an empty build folder (records in `runs/r11_release_run.rst` and `runs/r13_release.rst`). The full
sign-off of both modes at SS, TT and FF leaves one item open, in `signoff/pending` with its figures and cause:

- **Transmit window** (slack: output setup and hold, func): sign-off's output timing misses the +/-45 ps window by
  45.3 ps (setup) and 17.5 ps (hold) at SS, 27.0 ps of setup at FF. The lane transitions are launched by core_clk
  through the lane mux's select, a path that earns no credit for the buffers it shares with the forwarded clock, and
  the inverting lanes spread 30 ps before OCV (design review L1). Three attempts are recorded; the RTL is unchanged.
  The project's own window check, without OCV on the shared path, passes (offsets -8.2 to +9.2 ps at SS).

Everything else passes: every register path meets setup and hold in both modes at SS, TT and FF (worst setup +14.9 ps
at SS, worst hold +3.1 ps at FF), and so do slew, capacitance, routing, DRC, LVS, IR drop, power, equivalence, the RTL
comparison, crossings, clock-pin slew and port skew, the bench on both netlists, coverage, mutants and the outline
goal. The project's own checks pass at SS and FF.

On the release build, the recording sign-off run (`signoff run signoff/dollarbird_vct.toml -j 8 --record`, with R13's
views committed) ends in SIGNOFF OPEN: 27 checks pass, slack is open, and rebuilt shows the committed views equal to
the ones the build made. `signoff run signoff/dollarbird_vct.toml -j 6 --release` ends in SIGNOFF FAIL with 28 checks
passed: the release bars take the open row as a failure, slack (the transmit window). Lock is not applicable in a
checkout outside the project folder, and passes in the project (`signoff lock`).

**A clean rebuild does not reproduce this closure.** `make signoff` from a clean checkout of the tagged commit with an
empty build folder (run R14, `runs/r14_clean_release.rst`) places differently, as every clean run did before the floorplan change below, and
ends with 18 slew misses at SS on the SRAM write-data drivers (worst 0.3518 ns against 0.32 ns), which the ECO of
release 1.1 leaves alone, and a shift hold miss of 0.8 ps at FF on three endpoints, besides the transmit window. The
figures of this README are those of R13.

**Since release 1.1.** Two flow changes followed, each from R14's findings. The ECO now gives a driver into the SRAMs
that has no stronger size a buffer that takes the whole net: on R14's placement (run R15,
`runs/r15_sram_net_buffers.rst`) slew then passes at SS, TT and FF, while shift hold at FF misses by 3.0 ps on the
receive buffer to align paths, which the full detailed route after the ECO moved by 11 ps. And the floorplan writes
the link groups' members in name order: their order had followed object addresses, the only difference between the
floorplans of R11 and R14, from which their placements differed; two floorplans with the change are identical, and
global placement from one floorplan is repeatable (identical databases at 3 and 8 threads). A clean run of this
flow with the ECO's shift hold margin raised to 15 ps (run R16, `runs/r16_clean_ordered_groups.rst`) met hold in both
modes and slew at every corner but missed functional setup at SS by 27.3 ps, so the margin stays at 8 ps, and the
current flow itself has had no full clean run. The figures and views above remain those of R13.

Release 1.0 (tag `v1.0`, run R12) had a second open item, two load pins of one net 0.2 ps over the slew limit at SS,
which the ECO of release 1.1 closes by copying the net's driver. Release 1.1 also writes the timing models without
the constraints' driving cells, and counts the hand-off shift SDC's tester budgets from the mean arrival of every
register, as sign-off does (the Dollarbird-VCT integration datasheet, section 8).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and `rtl/models/` with the macro simulation models |
| `tb/` | top-level self-checking testbench |
| `tests/unit/` | unit benches of the RTL units; `tests/cases/` bad inputs that the project's own checks must reject |
| `model/` | Python reference model and trace checker; `model/murphi/` Murphi models of the link and the tag pipeline |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's Tcl stages |
| `scripts/` | the project's own checks: floorplan and scan targets, clock tree, receive spread, transmit window, cells, scan shift and four-state simulations |
| `signoff/` | sign-off configuration, including the specification's locked limits |
| `doc/` | specification, interface datasheet, design review, verification and model documents |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform, GNU make and Python 3.
`make model` also needs the Rumur model checker (`apt-get install rumur`), and the placement and routed pictures need Xvfb.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks: signoff's lock, design, bench, coverage and mutant checks, the flow through global placement with its CI checks, `signoff run --early` on the placed database, and the floorplan and scan check with its bad case |
| `make bench` | every testbench run on the RTL |
| `make model` | both Murphi models (outside CI); `make model-faults` shows that weakened models fail |
| `make place` | synthesis, floorplan and timing-driven placement into `build/flow/` |
| `make final` | the flow to the final database, GDS and routed picture in `build/flow/` |
| `make eco` | the timing ECO on the routed, extracted database into `build/flow/5_2_eco.odb`: slew, setup and hold repair per mode, then a full detailed route from the guides |
| `make hold` | the setup and hold pass on the ECO's routed, extracted database into `build/flow/5_3_hold.odb`: SLVT cells and bypassed buffer chains on paths short of setup at SS, a delay in front of each register input short of hold in either mode, and a route of the changed nets only; the final stage reads it |
| `make signoff` | the flow to GDS, the hand-off views, the full sign-off run and the project's own checks (`make own-checks`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF abstract, a Liberty timing model for each mode and corner, netlist, SPEF and SDC |

`make test` is the test command of continuous integration (`.ci/run`). `build/` may be a link to a folder elsewhere.

`make views` writes the hand-off views from the final database into `build/flow/views/`, one OpenROAD session for each
view on one thread: the GDS, the LEF abstract, the final netlist and SPEF, a Liberty timing model of each mode at SS and
FF, a hand-off SDC of each mode that reads no other file, and the link groups' skew report at SS and FF. Each hand-off
SDC is read back on the final netlist and is kept only if it times every port as the project's constraints do.
`make views-commit` copies the LEF, the timing models, the SDCs and the skew reports into `views/`, and sign-off's
rebuilt check compares them with the ones that `make signoff` builds. The Dollarbird-VCT integration datasheet
describes the views.
