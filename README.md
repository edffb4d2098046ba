# GADWALL-HTF

GADWALL-HTF is a Hough-transform muon track finder for one detector sector of a Level-1 muon trigger. Hits arrive on two 16-bit lanes, vote into a grid of 16 slope rows by 32 intercept bins, and once a region ends the grid is scanned for local maxima, which leave the block as 32-bit candidates, up to eight per region, one region every 40 cycles. One SystemVerilog RTL is hardened into two macros: `gadwall_asap7` (ASAP7, 1.06 GHz core clock) and `gadwall_ihp` (IHP SG13G2, 175 MHz), with a 1.2 GHz grade of the ASAP7 macro, `gadwall_asap7_fast`. The signed-off release is 1.3. `main` holds the RTL and testbench of release 2.0, which are not yet laid out.

![Routed ASAP7 layout of release 1.3, the L outline with the spare islands in green and the ID patch in yellow](doc/images/gadwall_asap7_eco.png)

The routed `gadwall_asap7_eco` of release 1.3 (release-5), with the seven spare-cell islands highlighted in green and the cells of the `ID` patch in yellow at the configuration slave in the southwest. `doc/images/` holds a picture of every level.

## Status

Release 1.3, commit 28c6aa6, is the signed-off release. It carries each of the three macros as an ECO level, `gadwall_asap7_eco`, `gadwall_ihp_eco` and `gadwall_asap7_fast_eco`. Release 1.3 adds a read-only identification register, `ID` at 0x38, which gives software the block code, kit, grade and release of the macro in each sector position (0x48540013, 0x48541013 and 0x48540113). It went in as a functional ECO on the signed-off layouts of release 1.2, and the same round placed seven islands of spare cells on each level (217 cells and 18.8 um2 on ASAP7, 434 cells on IHP) for later metal-only fixes. No start cell was moved, resized or removed (`runs/eco.rst`).

The release run release-5, from a clean clone of 28c6aa6 with an empty build folder, ran `make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4`. It built the three release 1.2 levels, applied the ECOs and gave SIGNOFF PASS under the release bars on all six configurations, with the power goals and the ECO levels' goals on their start met and nothing open. Our own checks passed on all six. The same command in a clone of 28c6aa6 rebuilds release 1.3 (`runs/release.rst`). `doc/integration.rst` is for the chip teams and says which views belong to which release and grade.

Release 1.2 is commit 06a0962, release 1.1 f1dcbef and release 1.0 1aca42a. Each still builds from its commit.

| target | `gadwall_asap7_eco` | `gadwall_ihp_eco` | `gadwall_asap7_fast_eco` | run |
|---|---|---|---|---|
| core clock | 0.943 ns | 5.714 ns | 0.833 ns | |
| `ID` read at 0x38 | 0x48540013 | 0x48541013 | 0x48540113 | release-5 (bench) |
| setup at the slow corner (slack >= 0) | +64.4 ps | +0.508 ns | +34.8 ps | release-5 |
| hold at the fast corner (slack >= 0) | +6.8 ps | +0.052 ns | +9.3 ps | release-5 |
| power at the workload | 7.46 mW (<= 7.87) | 35.13 mW (<= 38.9) | 8.53 mW (<= 8.91) | release-5 |
| data transition at the slow corner | met (<= 160 ps) | met (<= 0.64 ns) | met (<= 160 ps) | release-5 |
| clock slew at the slow corner, after routing | 53.5 ps (<= 80) | 0.106 ns (<= 0.25) | 51.9 ps (<= 80) | release-5 (check-clock-slew) |
| start cells moved, resized, removed by the ECO | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | release-5 (frozen) |
| cells added by the ECO (patch and spares) | 230 (<= 230) | 433 (<= 433) | 231 (<= 231) | release-5 (frozen) |
| nets rerouted by the ECO | 101 (<= 101) | 324 (<= 324) | 112 (<= 112) | release-5 (frozen) |
| cells, synthesized / placed (estimate 46,000 / 32,000) | 25,880 / 32,177 | 30,980 / 39,202 | 25,836 / 32,365 | release-5 |
| latency, last hit to last candidate (<= 36 cycles) | 33 | 33 | 33 | release-5 (bench) |
| region period, sustained (<= 40 cycles) | 40 | 40 | 40 | release-5 (bench) |
| SLVT share of cells (<= 35%) | 2.4% | | 3.0% | release-5 (check-targets) |
| share of the L, start / routed | 58.6% / 65.8% (<= 59% / 66%) | 58.3% / 64.9% (<= 59% / 66%) | 58.7% / 66.5% (<= 63% / 70%) | release-5 (check-layout, check-targets) |
| static IR drop, worst rail | 0.28% (<= 2%) | 0.04% (<= 3%) | 0.38% (<= 2%) | release-5 |
| DRC | clean (stock classes only) | 0 markers | clean | release-5 |
| LVS | clean | clean | clean | release-5 |
| line and branch coverage (>= 90%) | 100% and 100% | 100% and 100% | 100% and 100% | release-5 |
| mutants caught, all and control (>= 85%, >= 70%) | 93.3%, 75% | 93.3%, 75% | 93.3%, 75% | release-5 |
| accumulator flops in their slices after routing | 3,072 of 3,072 | 3,072 of 3,072 | 3,072 of 3,072 | release-5 (check-layout) |
| scan chains shifting on the final netlist | 8 of 8 | 8 of 8 | 8 of 8 | release-5 (scan-sim) |
| hand-off views checked at a top level | 59 of 59 items | 59 of 59 items | 59 of 59 items | release-5 (check-views) |
| footprint equal to the release 1.2 level's | 217 of 217 items | 212 of 212 items | 217 of 217 items | release-5 (check-footprint) |

The release 1.2 levels, rebuilt in the same run, kept their release 1.2 figures (setup +64.4 ps / +0.508 ns / +34.9 ps, power 7.46 / 35.12 / 8.53 mW) and their final DEFs' SHA-256, which the ECO round checks before it starts. The runs are listed in `runs/README.rst`, each with its record.

Open points of release 1.3: the router rewired start nets next to the new cells to clear its rules, 10 on `gadwall_asap7_eco`, 19 on the grade (one a `cfg_clk` leaf net) and 190 on IHP (nine clock leaf nets), each within 11.3 um of a new cell. The clock trees' cells, places and sinks are unchanged and the clock figures stand, and `runs/eco.rst` names every such net. The IHP clock network still draws 9.09 mW, 0.58 mW more than in release 1.1, because the tree was rebuilt on a placement that a density cap and the tie change had moved (`runs/clock_tree.rst`); the ECO keeps that tree, and the record says what a base-layer release would change. No metal-only change has been made with the spares. The cell estimate of 46,000 on ASAP7 is not reached even at the largest accepted size of 16 rows: the kit's wide AND-OR cells hold the accumulator's set logic in few cells, and the design adds no logic to reach a size.

## Release 2.0 on `main`

`main` holds the RTL and testbench of release 2.0, which rebuilds all three levels from the RTL on release 1.2's outlines and pins. The identification register is in the RTL and reads 0x48540020, 0x48541020 and 0x48540120. With the release defines set to 1.3, each level's RTL is proved equal, register by register from the first frame, to release 1.3's patched RTL (`make prove-rollin`, `runs/rollin.rst`). Every level takes its pins from release 1.2's abstracts in `footprint/`, and a placement of each level gave all 194 pins equal to them (pins-1). The testbench holds release 1.3's checks with release 2.0 written in, and port-level tests of the bin-group clock gates that the next step lands, each seen to fail on planted gating faults (`runs/bench.rst`). On all three levels it gives 12 of 12 runs, 100% of lines and branches, and 93.3% and 75% of mutants (ci-6). The testbench is now held as it is until release 2.0 is out.

No layout of release 2.0 has been signed off. The plan is in the specification, section Release 2.0 plan, from the trials in `runs/trial_2_0.rst`: `gadwall_asap7` keeps its row gates and spends its area on a grid of spare cells, IHP takes 4 bin groups below each row gate and the grade 8, spares go into free sites after detailed placement, the IHP clock tree gets fixed leaf buffers, and the proposed power goals are 7.87, 30.5 and 7.3 mW. Open for that step: the tie-cone check found 15 buffers behind tie cells on a trial IHP layout of the release 2.0 RTL, and `scripts/power_units.py` refuses an IHP antenna cell with a negative internal power.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/kit/` holds each kit's clock-gate, synchronizer and tie-cell wrappers |
| `tb/` | the reference model, the self-checking testbench and the benches of our own scan and four-state checks |
| `constraints/` | the timing constraints by mode, shared by both kits |
| `flow/` | the layout flow: a shared Tcl library and each block's setup, floorplan, clock and ECO files |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `designs/`, `signoff/` | the design files of the three levels, their sign-off configurations and the locked limits; `signoff/pending` lists open items when there are any |
| `footprint/` | release 1.2's abstracts of the three levels, copied from commit 06a0962 with their sums: the pins and outline that every later release keeps |
| `views/` | the committed LEF abstract and per-corner Liberty models of each level, generated by `make views` and `make update-views`; they are release 1.2's until release 2.0 is laid out |
| `tests/cases/` | the property proofs of the clock gates against release 1.0 (`make prove-gating`), of the row slice and of the candidate queue's equivalent mutants |
| `scripts/` | the project's own checks and the CI driver |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs and the record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and mutants) on the three levels, the roll-in proof, takes the levels through global placement, compares their pins with `footprint/`, proves the placed netlists equal to the RTL, runs sign-off's early checks on the placed layouts, our own floorplan check and the four-state start-up of the RTL, and ends with a line `N passed, N failed`.

Other targets, each for all three levels unless `LEVEL=...` names some (`gadwall_asap7`, `gadwall_ihp`, `gadwall_asap7_fast`):

| target | what it does |
|---|---|
| `make synth` | synthesis |
| `make place` | floorplan, scan-flop swap, slice placement and global placement |
| `make gds` | scan stitching, clock trees, routing, filler, the ECO stage and the GDS |
| `make signoff` | `make gds` and `make views`, then a whole sign-off of every level, three side by side (`SIGNOFF_JOBS`), and our own checks (`scan-sim`, `four-state`, `check-targets`, `check-views`, `check-footprint`, `check-layout`, `check-clock-slew`); `SIGNOFF_FLAGS=--record` or `--release` reach the sign-off command |
| `make check-layout` | the floorplan check of the final layout, with the accumulator flops in their slices |
| `make views` | the hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist and SDC; `make update-views` copies the LEF and Liberty into `views/`, and `make check-views` times them at a small top level |
| `make equivalence` | proves a netlist equal to the RTL (`NETLIST=synth`, `place` or a file) |
| `make prove-gating` | proves each clock-gated unit equal to release 1.0 at its outputs after a minimum-length reset, and the row order that the candidate queue's proof assumes |
| `make prove-slice-rows` | proves the row slice equal to release 1.1's at every row, with planted adder faults that must fail |
| `make check-footprint` | compares every level's built abstract with its release 1.2 abstract in `footprint/` (size, pins, obstructions outside the L), the grade also with `gadwall_asap7`'s |
| `make check-pins` | compares the placed pins and die of every level with its release 1.2 abstract in `footprint/` |
| `make prove-rollin` | proves each level's RTL, with the release at 1.3, equal to release 1.3's patched RTL rebuilt from git history |
| `make clock-tree` | the clock trees of a layout: cells by size, levels, wire, latency, sinks per leaf, named paths and power (`CLOCK_TREE_DB` names another database) |
| `make check-clock-slew` | the slew at every register and clock-gate clock pin against the clock limit at the slow corner (`CLOCK_STAGE=cts` or `final`) |
| `make path-classes` | the setup endpoints of a stage grouped by pipeline stage, unit and register (`CLASS_STAGE=place`, `cts` at global route, `route` or `eco`) |
| `make power-units` | the power of each unit from a sign-off run's instance report (`POWER_RUN` names another run) |

Our own checks cover what sign-off does not measure: the floorplan and scan targets (`make check-floorplan`, `make check-layout`), a scan shift through every chain of the final netlist (`make scan-sim`), a four-state start-up with every control output known after reset (`make four-state`), the SLVT share, L utilization, tie cells with no buffer behind them, one load on each release tie, clock skew and insertion and the IHP grid's current densities (`make check-targets`), the clock slew at the slow corner after the tree and after routing (`make check-clock-slew`), and each footprint against its release 1.2 abstract in `footprint/`, which no view update rewrites (`make check-pins` after placement, `make check-footprint` after routing). Unused spare cells (`spare_*`, inputs tied, outputs open), which release 1.3 placed and release 2.0 will place in the base layers, are exempt from the scan, clock and tie rules, and a spare put to use is not. The blocks are flat, so no timing across a hierarchy is needed.

The project needs the `signoff` command installed on the machine, which judges every level, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. The open tools it uses are OpenROAD (pictures and our own checks), KLayout (the GDS merge), Verilator (through sign-off), and Python 3 for reports. The kits are ASAP7 and IHP SG13G2 as installed under `$FLOW_HOME` and `$PDK_ROOT`.
