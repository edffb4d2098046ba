# GADWALL-HTF

GADWALL-HTF is a Hough-transform muon track finder for one detector sector of a Level-1 muon trigger. Hits arrive on two 16-bit lanes, vote into a grid of 16 slope rows by 32 intercept bins, and once a region ends the grid is scanned for local maxima, which leave the block as 32-bit candidates, up to eight per region, one region every 40 cycles. One SystemVerilog RTL is hardened into two macros: `gadwall_asap7` (ASAP7, 1.06 GHz core clock) and `gadwall_ihp` (IHP SG13G2, 175 MHz).

![Routed ASAP7 layout, the L outline with the notch at the northeast](doc/images/gadwall_asap7.png)

The routed `gadwall_asap7` of release 1.1 (signoff-6 and release-2), drawn by the flow and reduced by `make pictures`; `doc/images/gadwall_ihp.png` shows the IHP macro.

## Status

Release 1.1, commit f1dcbef, signed off. Release 1.1 gates the clocks of the units that idle for part of each region (the lane front ends and row slices, the row scanner, the peak finder, the candidate queue's rank stage and slot banks, the status counters and the configuration staging registers), which brings the power at the workload 24% and 29% below release 1.0. The specification's section Clock gating gives the gates and their enables, and the power record `runs/power.rst` the estimate and the result. The release run release-2, from a clean clone of that commit with an empty build folder, gave SIGNOFF PASS on both `gadwall_asap7` and `gadwall_ihp` under the release bars with nothing open, the power goal met, and our own checks passed on both: the scan shift through all 8 chains, the four-state start-up of the RTL and of the final netlist, the layout targets, the view check at a top level, and the floorplan check of the final layout with all 3,072 accumulator flops in their slices. The hand-off views of both levels (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes) were built in that run; `doc/integration.rst` is for the chip teams.

Release 1.0 is commit 1aca42a (release-1, `runs/release.rst`) and still builds from that commit.

| target | ASAP7 | IHP | measured ASAP7 | measured IHP | run |
|---|---|---|---|---|---|
| setup at the slow corner, core clock 0.943 / 5.714 ns | slack >= 0 | slack >= 0 | +64.4 ps | +0.645 ns | release-2 |
| hold at the fast corner | slack >= 0 | slack >= 0 | +6.8 ps | +0.069 ns | release-2 |
| power at the workload, 20% below release 1.0 | <= 7.87 mW | <= 38.9 mW | 7.46 mW (1.0: 9.84) | 34.6 mW (1.0: 48.6) | release-2 |
| data transition, slow corner | <= 160 ps | <= 0.64 ns | met | met | release-2 |
| cells (estimate), synthesized / placed | about 46,000 | about 32,000 | 25,811 / 31,933 | 30,795 / 38,643 | release-2 |
| latency, last hit to last candidate | <= 36 cycles | <= 36 cycles | 33 | 33 | release-2 (bench) |
| region period, sustained | <= 40 cycles | <= 40 cycles | 40 | 40 | release-2 (bench) |
| SLVT share of cells | <= 35% | | 2.4% | | release-2 (check-targets) |
| utilization of the L, start / routed | 58%, routed <= 66% | 58%, routed <= 66% | 58.6% / 65.5% | 58.3% / 65.3% | release-2 (check-layout) |
| static IR drop, worst rail | <= 2% | <= 3% | 0.28% | 0.04% | release-2 |
| grid current against the kit's DC limits | | within | | 12.4% of the limit at most | release-2 (check-targets) |
| global-route overflow | none | none | 0 | 1 gcell edge, at the notch's inner corner | signoff-6, route log |
| DRC | stock classes only | none | clean | 0 markers | release-2 |
| LVS | clean | clean | clean | clean | release-2 |
| line and branch coverage | >= 90% | >= 90% | 100% and 100% | 100% and 100% | release-2 |
| mutants caught, all and control | >= 85%, >= 70% | >= 85%, >= 70% | 93.3%, 75% | 93.3%, 75% | release-2 |
| accumulator flops in their slices after routing | all | all | 3,072 of 3,072 | 3,072 of 3,072 | release-2 (check-layout) |
| scan chains shifting on the final netlist | 8 | 8 | 8 | 8 | release-2 (scan-sim) |
| hand-off views checked at a top level | | | 59 of 59 items | 59 of 59 items | release-2 (check-views) |
| gated units equal to release 1.0 (`make prove-gating`) | | | 6 of 6 units proved, 16 of 16 cases pass | same RTL | gating-proofs |

The runs are listed in `runs/README.rst`, each with its record. The layouts of release-2 are byte for byte those of signoff-6, the run that recorded the figures.

Open points of release 1.1: the candidate queue's gating proof assumes that the scanner delivers rows 0 to 15 on consecutive cycles and starts no region before the last row, which no proof shows; IHP's global route leaves one gcell edge one track over capacity at the notch's inner corner, which detailed routing clears (a third density cap there removed it in a trial after the release); the clock transition limits in the constraints (80 ps, 0.25 ns) are not applied by the timer once clocks are propagated, and the tree is held by the tree builder's slew target and sign-off's clock-slew check instead. `runs/release.rst` says more.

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
