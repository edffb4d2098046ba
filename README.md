# GADWALL-HTF

GADWALL-HTF is a Hough-transform muon track finder for one detector sector of a Level-1 muon trigger. Hits arrive on two 16-bit lanes, vote into a grid of 16 slope rows by 32 intercept bins, and once a region ends the grid is scanned for local maxima, which leave the block as 32-bit candidates, up to eight per region, one region every 40 cycles. One SystemVerilog RTL is hardened into two macros: `gadwall_asap7` (ASAP7, 1.06 GHz core clock) and `gadwall_ihp` (IHP SG13G2, 175 MHz), with a 1.2 GHz grade of the ASAP7 macro, `gadwall_asap7_fast`. The current release is 2.0.

![Routed ASAP7 layout of release 2.0, the L outline with the accumulator's slices in its west arm and under the notch](doc/images/gadwall_asap7.png)

The routed `gadwall_asap7` of release 2.0 (release-6). `doc/images/` holds a picture of every level.

## Status

Release 2.0 is commit 202cfd3. It rebuilds all three levels from the RTL on release 1.2's outlines and pins, so each drops into the same hole as every earlier release. Against release 1.3 it has the identification register in the RTL (0x48540020, 0x48541020 and 0x48540120), clock gates on groups of accumulator bins below the row gates on `gadwall_ihp` (4 groups of 8 bins) and `gadwall_asap7_fast` (8 groups of 4), spare cells in the base layers on a grid (40 um on ASAP7, 300 um on IHP), and fixed leaf buffers in the IHP clock tree. `gadwall_asap7` keeps its row gates alone and spends its room on the spares. Power at the workload fell by 18% on IHP and 20% on the grade (`runs/power.rst`).

The release run release-6, from a clean clone of 202cfd3 with an empty build folder, ran `make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4` in 30 minutes. It gave SIGNOFF PASS under the release bars on all three levels with the power goals met and nothing open, our own checks passed, and its final DEFs and figures equal those of the record run signoff-12 in the working checkout (`runs/release.rst`). The gating proofs and the roll-in proof passed on the release's RTL: each grouping's accumulator against release 1.0's (`make prove-gating`, gating-proofs-2), and each level against release 1.3's patched RTL with the release defines at 1.3, register by register on `gadwall_asap7` and after a 16-cycle reset on the two gated levels (`make prove-rollin`, rollin-2). Their scripts, and our clock-polarity check, landed in the commits after the release commit, which change no file that the release builds from. `views/` holds release 2.0's abstracts and timing models.

Release 1.3 is commit 28c6aa6 and rebuilds from a clone of that commit with `make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4` (`runs/release.rst`). Release 1.2 is commit 06a0962, release 1.1 f1dcbef and release 1.0 1aca42a. Each still builds from its commit. `doc/integration.rst` is for the chip teams and says which views belong to which release and grade.

| target | `gadwall_asap7` | `gadwall_ihp` | `gadwall_asap7_fast` | run |
|---|---|---|---|---|
| core clock | 0.943 ns | 5.714 ns | 0.833 ns | |
| `ID` read at 0x38 | 0x48540020 | 0x48541020 | 0x48540120 | release-6 (bench) |
| setup at the slow corner (slack >= 0) | +62.3 ps | +0.584 ns | +33.0 ps | release-6 |
| hold at the fast corner, functional and shift (slack >= 0) | +6.8 ps, +7.1 ps | +0.076 ns, +0.076 ns | +6.4 ps, +6.4 ps | release-6 |
| power at the workload | 7.57 mW (<= 7.87) | 28.74 mW (<= 31.6) | 6.83 mW (<= 7.68) | release-6 |
| data transition at the slow corner | met (<= 160 ps) | met (<= 0.64 ns) | met (<= 160 ps) | release-6 |
| clock slew at the slow corner, after routing | 53.2 ps (<= 80) | 0.095 ns (<= 0.25) | 56.5 ps (<= 80) | release-6 (check-clock-slew) |
| cells, synthesized / routed with taps and spares (estimate 46,000 / 32,000) | 25,682 / 31,782 | 31,300 / 39,880 | 26,216 / 31,779 | release-6 |
| latency, last hit to last candidate (<= 36 cycles) | 33 | 33 | 33 | release-6 (bench) |
| region period, sustained (<= 40 cycles) | 40 | 40 | 40 | release-6 (bench) |
| SLVT share of cells (<= 35%) | 2.7% | | 1.9% | release-6 (check-targets) |
| share of the L, start / routed with spares | 58.5% / 65.7% (<= 59% / 66%) | 58.7% / 65.7% (<= 59% / 66%) | 59.4% / 66.1% (<= 63% / 70%) | release-6 (check-layout, check-targets) |
| spare groups, reach from every register (worst / 95%) | 8 groups, 22.2 / 18.7 um | 18 groups, 181.1 / 148.8 um | 8 groups, 22.3 / 18.8 um | release-6 (check-spares) |
| static IR drop, worst rail | 0.32% (<= 2%) | 0.04% (<= 3%) | 0.32% (<= 2%) | release-6 |
| DRC | clean (stock classes only) | 0 markers | clean | release-6 |
| LVS | clean | clean | clean | release-6 |
| line and branch coverage (>= 90%) | 100% and 100% | 100% and 100% | 100% and 100% | release-6 |
| mutants caught, all and control (>= 85%, >= 70%) | 90.0%, 75% | 93.3%, 75% | 90.0%, 75% | release-6 |
| accumulator flops in their slices after routing | 3,072 of 3,072 | 3,072 of 3,072 | 3,072 of 3,072 | release-6 (check-layout) |
| scan chains shifting on the final netlist | 8 of 8 | 8 of 8 | 8 of 8 | release-6 (scan-sim) |
| hand-off views checked at a top level | 59 of 59 items | 59 of 59 items | 59 of 59 items | release-6 (check-views) |
| footprint equal to release 1.2's | 218 of 218 items | 213 of 213 items | 218 of 218 items | release-6 (check-footprint) |

The runs are listed in `runs/README.rst`, each with its record; the layouts and closure of release 2.0 are in `runs/release_2_0.rst`.

Open points of release 2.0: IHP's global route ends with 2 gcell edges one track over the adjusted capacity, at the fold of the slice plan, where free tracks remain and detailed routing is clean; one trial setting did not clear it (`runs/release_2_0.rst`). A one-gate fix through the farthest spare group costs about 0.12 ns of setup on ASAP7 and 0.9 ns on IHP, so a metal-only fix far from a group needs that much slack (design review, row C4). The cell estimate of 46,000 on ASAP7 is not reached: the kit's wide AND-OR cells hold the accumulator's set logic in few cells, and the design adds no logic to reach a size.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/kit/` holds each kit's clock-gate, synchronizer and tie-cell wrappers, and `rtl/bank_gates/` the three implementations of a row bank's clock gates that the design files choose from |
| `tb/` | the reference model, the self-checking testbench and the benches of our own scan and four-state checks |
| `constraints/` | the timing constraints by mode, shared by both kits |
| `flow/` | the layout flow: a shared Tcl library and each block's setup, floorplan, clock and ECO files |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `designs/`, `signoff/` | the design files of the three levels, their sign-off configurations and the locked limits; `signoff/pending` lists open items when there are any |
| `footprint/` | release 1.2's abstracts of the three levels, copied from commit 06a0962 with their sums: the pins and outline that every later release keeps |
| `views/` | the committed LEF abstract and per-corner Liberty models of each level, generated by `make views` and `make update-views` from release 2.0's layouts |
| `tests/cases/` | the property proofs of the clock gates against release 1.0 (`make prove-gating`), of the row slice and of the candidate queue's equivalent mutants |
| `scripts/` | the project's own checks and the CI driver |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs and the record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and mutants) on the three levels, the roll-in proof of each level with its planted faults, the clock polarity of the synthesized netlists, takes the levels through global placement, compares their pins with `footprint/`, proves the placed netlists equal to the RTL, runs sign-off's early checks on the placed layouts, our own floorplan check and the four-state start-up of the RTL, and ends with a line `N passed, N failed`.

Other targets, each for all three levels unless `LEVEL=...` names some (`gadwall_asap7`, `gadwall_ihp`, `gadwall_asap7_fast`):

| target | what it does |
|---|---|
| `make synth` | synthesis |
| `make place` | floorplan, scan-flop swap, slice placement and global placement |
| `make gds` | scan stitching, clock trees, routing, filler, the ECO stage and the GDS |
| `make signoff` | `make gds` and `make views`, then a whole sign-off of every level, three side by side (`SIGNOFF_JOBS`), and our own checks (`scan-sim`, `four-state`, `check-targets`, `check-views`, `check-footprint`, `check-layout`, `check-spares`, `check-clock-slew`, `check-clock-polarity`); `SIGNOFF_FLAGS=--record` or `--release` reach the sign-off command |
| `make check-layout` | the floorplan check of the final layout, with the accumulator flops in their slices |
| `make check-clock-polarity` | every accumulator mask flop and bank gate clocked on the rising edge of `clk` through buffers and gates alone, the gates of each row and the design file's grouping against the specification (`POLARITY_STAGE=synth` or `final`) |
| `make check-spares` | every spare group of the final layout whole and unused, and the distance from every register to its nearest group. On an ECO level the cells that `eco/LEVEL/used_spares.txt` lists must be used, and no others. |
| `make clock-groups` | a report of the accumulator's gate subtrees in the final layout: leaves and flops under each gate, leaf spans across the fold, and the span and clock arrival spread of each gate's flops at the slow corner |
| `make gds-layers` | the GDS layers, by the kit's names, in which each ECO level's final GDS differs from its frozen level's, for the mask list (`GDS_LAYERS_FROM` and `GDS_LAYERS_TO` with one `LEVEL` compare two other files) |
| `make views` | the hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist and SDC; `make update-views` copies the LEF and Liberty into `views/`, and `make check-views` times them at a small top level |
| `make equivalence` | proves a netlist equal to the RTL (`NETLIST=synth`, `place` or a file) |
| `make prove-gating` | proves each clock-gated unit equal to release 1.0 at its outputs after a minimum-length reset, the accumulator once for each grouping of the bank gates, and the row order that the candidate queue's proof assumes |
| `make prove-slice-rows` | proves the row slice equal to release 1.1's at every row, with planted adder faults that must fail |
| `make check-footprint` | compares every level's built abstract with its release 1.2 abstract in `footprint/` (size, pins, obstructions outside the L), the grade also with `gadwall_asap7`'s |
| `make check-pins` | compares the placed pins and die of every level with its release 1.2 abstract in `footprint/` |
| `make prove-rollin` | proves each level's RTL, with the release at 1.3, equal to release 1.3's patched RTL rebuilt from git history: register by register on `gadwall_asap7`, at the outputs after a 16-cycle reset on the levels with group gates |
| `make clock-tree` | the clock trees of a layout: cells by size, levels, wire, latency, sinks per leaf, named paths and power (`CLOCK_TREE_DB` names another database) |
| `make check-clock-slew` | the slew at every register and clock-gate clock pin against the clock limit at the slow corner (`CLOCK_STAGE=cts` or `final`) |
| `make path-classes` | the setup endpoints of a stage grouped by pipeline stage, unit and register (`CLASS_STAGE=place`, `cts` at global route, `route` or `eco`) |
| `make power-units` | the power of each unit from a sign-off run's instance report (`POWER_RUN` names another run) |

Our own checks cover what sign-off does not measure: the floorplan and scan targets (`make check-floorplan`, `make check-layout`), a scan shift through every chain of the final netlist (`make scan-sim`), a four-state start-up with every control output known after reset (`make four-state`), the SLVT share, L utilization, tie cells with no buffer or inverter carrying their constant, one load on each release tie, clock skew and insertion and the IHP grid's current densities (`make check-targets`), the clock slew at the slow corner after the tree and after routing (`make check-clock-slew`), each spare group whole and unused with its reach from every register (`make check-spares`), and each footprint against its release 1.2 abstract in `footprint/`, which no view update rewrites (`make check-pins` after placement, `make check-footprint` after routing). Unused spare cells (`spare_*`, inputs tied, outputs open), which release 2.0 places in the base layers, are exempt from the scan, clock and tie rules, and a spare put to use is not. The blocks are flat, so no timing across a hierarchy is needed.

The project needs the `signoff` command installed on the machine, which judges every level, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. The open tools it uses are OpenROAD (pictures and our own checks), KLayout (the GDS merge and the layer comparison of an ECO), Verilator (through sign-off), and Python 3 for reports. The kits are ASAP7 and IHP SG13G2 as installed under `$FLOW_HOME` and `$PDK_ROOT`.
