# Dollarbird-VCT

Dollarbird-VCT is the victim-cache tag controller of one 2 MB slice of a stacked cache die. It takes lookups and victim
inserts from the compute die over four source-synchronous DDR lane groups, resolves them against a 1,024-set, 8-way,
sectored tag array held in four SRAM banks, moves line data between its victim buffer and the neighboring data-array
controllers, and answers with the line, a miss token or a dirty writeback. Configuration and event counters sit behind
a 32-bit AXI4-Lite port. The block is one flat design, `dollarbird_vct`, on ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with
about 50,000 instances and eight SRAM macros, in the modes `func` and `shift`.

![Routed design](runs/final.png)

The picture shows the routed design of run R07: the four tag banks on the south edge as two facing pairs, the
victim-buffer macros and the register files on the north edge, the link groups on the west edge and the data-bank port
on the east edge.

**Status: not signed off.** The first full pass (run R07) takes the trial netlist through the clock tree, global and
detailed routing to GDS, and the full sign-off run of both modes at SS, TT and FF ends in SIGNOFF FAIL. Routing,
DRC, LVS, IR drop, power, equivalence of the final to the synthesized netlist, the bench on both netlists, coverage and
mutants pass. Setup misses by 49 ps at SS, hold by up to 92 ps in func and 194 ps in shift, the transmit window by up
to 54 ps, and clock-pin and signal slew, the clock tree's insertion and skew and the comparison of the netlist with the
RTL are open. Each miss stands in `signoff/pending` with its figure. The figures below are from the runs in `runs/`.

Run R08 rebuilds the design from synthesis with a designed clock tree (every register of a domain passes the same
stages, clock gates split by cluster, leaf drivers sized by measured arrival), a synthesis that keeps one flop row per
register word (the netlist is then proved equal to the RTL), hold repair in both modes, and buffers on the scan ports.
At the tree stage, with clock wires estimated, core_clk arrives between 260 and 327 ps at SS and cfg_clk between 318
and 355 ps. R08 has not been routed or signed off yet, so the table still gives R07's figures where it names R07.

**RTL freeze.** The RTL is frozen as of the commit that declares it, with the outline that 54% starting utilization
gives: die 266.976 x 169.020 um, core 261.576 x 163.620 um (2.7 um core margin on each side, aspect 1.599:1). The full
pass called for no RTL change. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that gave it (records in `runs/`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained tag-bank accesses per core cycle | 1.0 | 1.000 | bench workload, signoff goals (R07) |
| Receive flits per forwarded-clock cycle | 1.0 | 1.000 | bench workload (R07) |
| Transmit flits per forwarded-clock cycle | 1.0 | 1.000 | bench workload (R07) |
| Miss-token latency, receive crossing to transmit flops | at most 8 core cycles | 7 (`miss_token_cycles`, measured at the ports; 9 link to link) | bench latency run |
| Instances | about 50,000 | 51,782 synthesized cells; 48,031 logic cells in the final netlist, buffers and ties aside | R07 |
| Setup, func, SS / TT / FF | no negative slack | -49.2 ps at SS (65 endpoints), +144 ps at TT, +214 ps at FF (register paths) | R07 |
| Hold, func, SS / TT / FF | no negative slack | -91.5 / -81.4 / -75.8 ps | R07 |
| Hold, shift, SS / TT / FF | no negative slack | -193.6 / -164.5 / -151.6 ps | R07 |
| Transmit window at the ports | +/-45 ps | sign-off output timing -53.7 ps setup and -30.8 ps hold at SS; nominal offsets -17.5 to +8.8 ps (own script, passes) | R07 |
| Receive spread per group | 40 ps | 13.6 to 45.8 ps at SS (group 2 misses), 6.4 to 21.0 ps at FF | R07 |
| Insertion delay, core_clk and cfg_clk | 350 ps and 420 ps | 527 and 548 ps at SS, 348 and 326 ps at FF | R07 |
| Clock skew | 80 ps | core_clk 199 ps at SS, 144 ps at FF; cfg_clk 41 ps | R07 |
| Clock-pin slew at TT | 60 ps | 97.0 ps (199 of 13,692 pins over) | R07 |
| Routing on M1 to M7, DRC, LVS | clean | 0 router violations, DRC and LVS pass | R07 |
| Static IR drop per rail | 3% | 2.98% VDD, 1.94% VSS | R07 |
| Power on the workload at TT | (recorded) | 58.4 mW, of which 41.7 mW macros by the stated estimates | R07 |
| SLVT share of cells | at most 28% | 7.24% | R07 |
| Starting utilization and aspect | 54%, about 1.6:1 | 54.53% (1.599:1); 59.4% after routing | R07 |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | R07 |
| Coverage, lines and branches | 90% | 100% and 100% | R07 |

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
