# GADWALL-HTF

GADWALL-HTF is a Hough-transform muon track finder for one detector sector of a Level-1 muon trigger. Hits arrive on two 16-bit lanes, vote into a grid of 16 slope rows by 32 intercept bins, and once a region ends the grid is scanned for local maxima, which leave the block as 32-bit candidates, up to eight per region, one region every 40 cycles. One SystemVerilog RTL is hardened into two macros: `gadwall_asap7` (ASAP7, 1.06 GHz core clock) and `gadwall_ihp` (IHP SG13G2, 175 MHz).

![Routed ASAP7 layout, the L outline with the notch at the northeast](doc/images/gadwall_asap7.png)

The routed `gadwall_asap7` of release 1.2 (release-4), drawn by the flow and reduced by `make pictures`. `doc/images/gadwall_ihp.png` shows the IHP macro and `doc/images/gadwall_asap7_fast.png` the ASAP7 speed grade.

## Status

Release 1.2, commit 06a0962, signed off on three levels. Release 1.2 adds `gadwall_asap7_fast`, a speed grade of the ASAP7 macro closed at 1.2 GHz from the same RTL, with the outline, notch and pins of `gadwall_asap7`, so that a sector processor can place either grade in the same hole. The grade needed no RTL change: the release 1.1 RTL, synthesized and laid out against the 0.833 ns period, had no failing path class at global route, and its nearest class, the row slice's difference stage, closed with 34.9 ps to spare at sign-off (`runs/speed.rst`). Release 1.2 also gives IHP's tied reset pins tie cells of their own near their loads, with no buffer behind any tie (`runs/ties.rst`), adds a check of our own on the clock slew at the slow corner, and proves the row order that the candidate queue's gating proof assumed.

The release run release-4, from a clean clone of that commit with an empty build folder, gave SIGNOFF PASS on `gadwall_asap7`, `gadwall_ihp` and `gadwall_asap7_fast` under the release bars with nothing open and the power goals met, and our own checks passed on all three: the scan shift through all 8 chains, the four-state start-up of the RTL and of the final netlist, the layout targets, the view check at a top level, the floorplan check with all 3,072 accumulator flops in their slices, the clock slew after the tree and after routing, and the grade's footprint against `gadwall_asap7`'s. The hand-off views of every level were built in that run. `doc/integration.rst` is for the chip teams and says which views belong to which grade.

Release 1.1 is commit f1dcbef and release 1.0 commit 1aca42a (release-2 and release-1 in `runs/release.rst`). Both still build from their commits.

| target | `gadwall_asap7` | `gadwall_ihp` | `gadwall_asap7_fast` | run |
|---|---|---|---|---|
| core clock | 0.943 ns | 5.714 ns | 0.833 ns | |
| setup at the slow corner (slack >= 0) | +64.4 ps | +0.508 ns | +34.9 ps | release-4 |
| hold at the fast corner (slack >= 0) | +6.8 ps | +0.052 ns | +9.2 ps | release-4 |
| power at the workload | 7.46 mW (<= 7.87) | 35.12 mW (<= 38.9) | 8.53 mW (<= 8.91) | release-4 |
| data transition at the slow corner | met (<= 160 ps) | met (<= 0.64 ns) | met (<= 160 ps) | release-4 |
| clock slew at the slow corner, after routing | 53.5 ps (<= 80) | 0.106 ns (<= 0.25) | 51.9 ps (<= 80) | release-4 (check-clock-slew) |
| cells, synthesized / placed (estimate 46,000 / 32,000) | 25,811 / 31,933 | 30,795 / 38,741 | 25,732 / 32,120 | release-4 |
| latency, last hit to last candidate (<= 36 cycles) | 33 | 33 | 33 | release-4 (bench) |
| region period, sustained (<= 40 cycles) | 40 | 40 | 40 | release-4 (bench) |
| SLVT share of cells (<= 35%) | 2.4% | | 3.0% | release-4 (check-targets) |
| share of the L, start / routed | 58.6% / 65.5% (<= 59% / 66%) | 58.3% / 64.5% (<= 59% / 66%) | 58.7% / 66.2% (<= 63% / 70%) | release-4 (check-floorplan, check-targets) |
| static IR drop, worst rail | 0.28% (<= 2%) | 0.04% (<= 3%) | 0.38% (<= 2%) | release-4 |
| global-route overflow (none) | 0 | 0 | 0 | release-4, route log |
| DRC | clean (stock classes only) | 0 markers | clean | release-4 |
| LVS | clean | clean | clean | release-4 |
| line and branch coverage (>= 90%) | 100% and 100% | 100% and 100% | 100% and 100% | release-4 |
| mutants caught, all and control (>= 85%, >= 70%) | 93.3%, 75% | 93.3%, 75% | 93.3%, 75% | release-4 |
| accumulator flops in their slices after routing | 3,072 of 3,072 | 3,072 of 3,072 | 3,072 of 3,072 | release-4 (check-layout) |
| scan chains shifting on the final netlist | 8 of 8 | 8 of 8 | 8 of 8 | release-4 (scan-sim) |
| hand-off views checked at a top level | 59 of 59 items | 59 of 59 items | 59 of 59 items | release-4 (check-views) |
| footprint equal to `gadwall_asap7`'s | | | 217 of 217 items | release-4 (check-footprint) |

The same RTL serves all three levels. `make prove-gating` proves the gated units equal to release 1.0 and the row order on the core (19 of 19 cases, proofs-3), and `make prove-slice-rows` proves the row slice equal to release 1.1's at every row (21 of 21 cases). The runs are listed in `runs/README.rst`, each with its record. The layouts of release-4 are byte for byte those of the record runs signoff-7 (`gadwall_asap7`, `gadwall_asap7_fast`) and signoff-8 (`gadwall_ihp`).

Open points of release 1.2: the tie change on IHP saved area and wire but not power. The tie nets never switch, and the clock network drew more on the new placement (9.09 mW against 8.51 mW in release 1.1), so the power at the workload rose from 34.62 to 35.12 mW and setup fell from +0.645 to +0.508 ns, both well inside their limits (`runs/ties.rst`). The row order proof covers the core from its own reset input in functional mode. `runs/release.rst` says more.

The cell estimate of 46,000 on ASAP7 is not reached even at the largest accepted size of 16 rows: the kit's wide AND-OR cells hold the accumulator's set logic in few cells, and the design adds no logic to reach a size. The synthesis record says more.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/kit/` holds each kit's clock-gate and synchronizer wrappers |
| `tb/` | the reference model, the self-checking testbench and the benches of our own scan and four-state checks |
| `constraints/` | the timing constraints by mode, shared by both kits |
| `flow/` | the layout flow: a shared Tcl library and each block's setup, floorplan, clock and ECO files |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `designs/`, `signoff/` | the design files and sign-off configurations of the three levels and the locked limits; `signoff/pending` lists open items when there are any |
| `views/` | the committed LEF abstract and per-corner Liberty models of each level, generated by `make views` and `make update-views` |
| `tests/cases/` | the property proofs of the clock gates against release 1.0 (`make prove-gating`) and of the candidate queue's equivalent mutants |
| `scripts/` | the project's own checks and the CI driver |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs and the record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and mutants) on all three levels, takes all three through global placement, proves the placed netlists equal to the RTL, runs sign-off's early checks on the placed layouts, our own floorplan check and the four-state start-up of the RTL, and ends with a line `N passed, N failed`.

Other targets, each for all three levels unless `LEVEL=gadwall_asap7`, `LEVEL=gadwall_ihp` or `LEVEL=gadwall_asap7_fast` is given:

| target | what it does |
|---|---|
| `make synth` | synthesis |
| `make place` | floorplan, scan-flop swap, slice placement and global placement |
| `make gds` | scan stitching, clock trees, routing, filler, the ECO round and the GDS |
| `make signoff` | `make gds` and `make views`, then a whole sign-off of every level and our own checks (`scan-sim`, `four-state`, `check-targets`, `check-views`, `check-layout`); `SIGNOFF_FLAGS=--record` or `--release` reach the sign-off command |
| `make check-layout` | the floorplan check of the final layout, with the accumulator flops in their slices |
| `make views` | the hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist and SDC; `make update-views` copies the LEF and Liberty into `views/`, and `make check-views` times them at a small top level |
| `make equivalence` | proves a netlist equal to the RTL (`NETLIST=synth`, `place` or a file) |
| `make prove-gating` | proves each clock-gated unit equal to release 1.0 at its outputs after a minimum-length reset, and the row order that the candidate queue's proof assumes |
| `make prove-slice-rows` | proves the row slice equal to release 1.1's at every row, with planted adder faults that must fail |
| `make check-footprint` | compares the speed grade's abstract with the committed one of `gadwall_asap7` (size, pins, obstructions outside the L) |
| `make check-clock-slew` | the slew at every register and clock-gate clock pin against the clock limit at the slow corner (`CLOCK_STAGE=cts` or `final`) |
| `make path-classes` | the setup endpoints of a stage grouped by pipeline stage, unit and register (`CLASS_STAGE=place`, `cts` at global route, `route` or `eco`) |
| `make power-units` | the power of each unit from a sign-off run's instance report (`POWER_RUN` names another run) |

Our own checks cover what sign-off does not measure: the floorplan and scan targets (`make check-floorplan`, `make check-layout`), a scan shift through every chain of the final netlist (`make scan-sim`), a four-state start-up with every control output known after reset (`make four-state`), the SLVT share, L utilization, tie cells with no buffer behind them, clock skew and insertion and the IHP grid's current densities (`make check-targets`), the clock slew at the slow corner after the tree and after routing (`make check-clock-slew`), and the speed grade's footprint against `gadwall_asap7`'s (`make check-footprint`). The blocks are flat, so no timing across a hierarchy is needed.

The project needs the `signoff` command installed on the machine, which judges every level, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. The open tools it uses are OpenROAD (pictures and our own checks), KLayout (the GDS merge) and Verilator (through sign-off). The kits are ASAP7 and IHP SG13G2 as installed under `$FLOW_HOME` and `$PDK_ROOT`.
