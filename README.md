# Dollarbird-VCT

Dollarbird-VCT is the victim-cache tag controller of one 2 MB slice of a stacked cache die. It takes lookups and victim
inserts from the compute die over four source-synchronous DDR lane groups, resolves them against a 1,024-set, 8-way,
sectored tag array held in four SRAM banks, moves line data between its victim buffer and the neighboring data-array
controllers, and answers with the line, a miss token or a dirty writeback. Configuration and event counters sit behind
a 32-bit AXI4-Lite port. The block is one flat design, `dollarbird_vct`, on ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with
about 50,000 instances and eight SRAM macros, in the modes `func` and `shift`.

![Routed design](runs/final.png)

The picture shows the routed design of run R08: the four tag banks on the south edge as two facing pairs, the
victim-buffer macros and the register files on the north edge, the link groups on the west edge and the data-bank port
on the east edge.

**Status: not signed off.** The second full pass (run R08, commit 7d8ed9a) takes the frozen design from synthesis
through a designed clock tree, global and detailed routing to GDS, and the full sign-off of both modes at SS, TT and
FF ends in SIGNOFF FAIL with 22 checks passed. The netlist is now proved equal to the RTL, and routing, DRC, LVS, IR
drop, power, equivalence, crossings, the bench on both netlists, coverage and mutants pass. Setup misses by 14.8 ps at
SS, hold by up to 12.2 ps, the transmit window by up to 50 ps in sign-off timing, and the clock-pin and signal slew,
the core_clk skew at SS, one M3 spacing marker and the outline goal are open (the floorplan script now takes the
frozen outline; R08 was built before that). Each miss stands in `signoff/pending` with its figure and cause. The
figures below are from the runs in `runs/`.

**RTL freeze.** The RTL is frozen as of the commit that declares it, with the outline that 54% starting utilization
gives: die 266.976 x 169.020 um, core 261.576 x 163.620 um (2.7 um core margin on each side, aspect 1.599:1). The full
pass called for no RTL change. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that gave it (records in `runs/`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained tag-bank accesses per core cycle | 1.0 | 1.000 | bench workload, signoff goals (R08) |
| Receive flits per forwarded-clock cycle | 1.0 | 1.000 | bench workload (R08) |
| Transmit flits per forwarded-clock cycle | 1.0 | 1.000 | bench workload (R08) |
| Miss-token latency, receive crossing to transmit flops | at most 8 core cycles | 7 (`miss_token_cycles`, measured at the ports; 9 link to link) | bench latency run |
| Instances | about 50,000 | 51,791 synthesized cells; 48,151 logic cells in the final netlist | R08 |
| Setup, func, SS / TT / FF | no negative slack | -14.8 ps at SS (9 endpoints), TT and FF pass (register paths) | R08 |
| Hold, func, SS / TT / FF | no negative slack | -1.7 ps / pass / -9.4 ps | R08 |
| Hold, shift, SS / TT / FF | no negative slack | -1.7 / -5.0 / -12.2 ps | R08 |
| Transmit window at the ports | +/-45 ps | sign-off output timing -49.5 ps setup and -37.0 ps hold at SS; nominal offsets -31.1 to +9.1 ps (own script, passes) | R08 |
| Receive spread per group | 40 ps | 10.3 to 17.6 ps at SS, 8.7 to 11.5 ps at FF | R08 |
| Insertion delay, core_clk and cfg_clk | 350 ps and 420 ps | 319.8 and 360.8 ps at SS, 221.0 and 202.9 ps at FF | R08 |
| Clock skew | 80 ps | core_clk 88.7 ps at SS (a macro clock pin), 67.8 ps at FF; cfg_clk 31.4 ps | R08 |
| Clock-pin slew at TT | 60 ps | 107.0 ps (908 of 13,717 pins over) | R08 |
| Routing on M1 to M7, DRC, LVS | clean | 0 router violations, one corner-spacing marker on M3 in sign-off's routing check; DRC and LVS pass | R08 |
| Static IR drop per rail | 3% | 2.999% on the worse rail (R07: 2.98% VDD, 1.94% VSS); no margin left, the grid is not yet strengthened | R08 |
| Power on the workload at TT | (recorded) | 59.8 mW, of which 41.7 mW macros by the stated estimates | R08 |
| SLVT share of cells | at most 28% | 10.17% | R08 |
| Starting utilization and aspect | 54%, about 1.6:1 | 54.61% at the floorplan; 58.9% after routing | R08 |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | R08 |
| Coverage, lines and branches | 90% | 100% and 100% | R08 |

The SRAM views are the kit's abstract fakeram models with typical timing only, so every timing and power figure that
includes a macro is an estimate.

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
| `make signoff` | the flow to GDS, the full sign-off run and the project's own checks (`make own-checks`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF abstract, a Liberty timing model for each mode and corner, netlist, SPEF and SDC |

`make test` is the test command of continuous integration (`.ci/run`). `build/` may be a link to a folder elsewhere.

`make views` writes the hand-off views from the final database into `build/flow/views/`, one OpenROAD session for each
view on one thread: the GDS, the LEF abstract, the final netlist and SPEF, a Liberty timing model of each mode at SS and
FF, a hand-off SDC of each mode that reads no other file, and the link groups' skew report at SS and FF. Each hand-off
SDC is read back on the final netlist and is kept only if it times every port as the project's constraints do.
`make views-commit` copies the LEF, the timing models, the SDCs and the skew reports into `views/`, and sign-off's
rebuilt check compares them with the ones that `make signoff` builds. The Dollarbird-VCT integration datasheet
describes the views.
