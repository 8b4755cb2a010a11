# Dollarbird-VCT

Dollarbird-VCT is the victim-cache tag controller of one 2 MB slice of a stacked cache die. It takes lookups and victim
inserts from the compute die over four source-synchronous DDR lane groups, resolves them against a 1,024-set, 8-way,
sectored tag array held in four SRAM banks, moves line data between its victim buffer and the neighboring data-array
controllers, and answers with the line, a miss token or a dirty writeback. Configuration and event counters sit behind
a 32-bit AXI4-Lite port. The block is one flat design, `dollarbird_vct`, on ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with
about 50,000 instances and eight SRAM macros, in the modes `func` and `shift`.

![Placed design](runs/place.png)

The picture shows the placed trial netlist (run R04): the four tag banks on the south edge as two facing pairs, the
victim-buffer macros and the register files on the north edge, the link groups on the west edge and the data-bank port
on the east edge.

**Status: not signed off.** The trial netlist is placed on the designed floorplan and meets setup at SS before the
clock tree. The first clock tree misses its insertion, skew and transmit-window targets, and global route has no
overflow but -263 ps of setup at SS, so detailed routing, the GDS and a full sign-off run have not been made. The open
items stand in `signoff/pending`. The figures below are from commit 3e4af92 and the runs in `runs/`.

## Targets and results

Each figure names the run that gave it (records in `runs/`). A dash means that the stage that measures the target
has not run yet.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained tag-bank accesses per core cycle | 1.0 | 1.000 | bench workload, signoff function group |
| Receive flits per forwarded-clock cycle | 1.0 | 1.000 | bench workload |
| Transmit flits per forwarded-clock cycle | 1.0 | 1.000 | bench workload |
| Miss-token latency, receive crossing to transmit flops | at most 8 core cycles | 9 link to link, against 13 for 8 inside (7 inside by design) | bench latency |
| Instances | about 50,000 | 50,574 at first synthesis | R01 |
| Setup at SS, func, after placement | within 5% of the period (-59 ps) | +7.0 ps, TNS 0 | R04 |
| Setup and hold at SS and FF, both modes, after routing | no negative slack | - (after global route: setup -263 ps at SS, hold -178 ps at FF) | R06 |
| Insertion delay, core_clk and cfg_clk | 350 ps and 420 ps | 716 ps and 487 ps at SS (first tree, estimated parasitics) | R06 |
| Clock skew | 80 ps | core_clk 362 ps at SS, cfg_clk 37 ps | R06 |
| Receive spread per group | 40 ps | 16 to 29 ps at SS, 8 to 16 ps at FF | R05 |
| Transmit window | +/-45 ps (-37 to +9.7 ps after uncertainty) | up to +19.1 ps at SS | R06 |
| SLVT share of cells | at most 28% | 3.7% after placement | R04 |
| Starting utilization and aspect | 54%, about 1.6:1 | 54% (1.599:1); 56% after placement | R04 |
| Static IR drop per rail | 3% | 1.27% VDD, 0.87% VSS (estimate at placement) | R04 |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | signoff function group |
| Coverage, lines and branches | 90% | 100% and 100% | signoff function group |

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
`make model` also needs the Rumur model checker (`apt-get install rumur`), and the placement picture needs Xvfb.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks: signoff's lock, design, bench, coverage and mutant checks, the flow through global placement with its CI checks, `signoff run --early` on the placed database, and the floorplan and scan check with its bad case |
| `make bench` | every testbench run on the RTL |
| `make model` | both Murphi models (outside CI); `make model-faults` shows that weakened models fail |
| `make place` | synthesis, floorplan and timing-driven placement into `build/flow/` |
| `make signoff` | the flow to GDS, the full sign-off run and the project's own checks (`make own-checks`) |

`make test` is the test command of continuous integration (`.ci/run`). `build/` may be a link to a folder elsewhere.
