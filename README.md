# GADWALL-HTF

GADWALL-HTF is a Hough-transform muon track finder for one detector sector of a Level-1 muon trigger. Hits arrive on two 16-bit lanes, vote into a grid of 16 slope rows by 32 intercept bins, and once a region ends the grid is scanned for local maxima, which leave the block as 32-bit candidates, up to eight per region, one region every 40 cycles. One SystemVerilog RTL is hardened into two macros: `gadwall_asap7` (ASAP7, 1.06 GHz core clock) and `gadwall_ihp` (IHP SG13G2, 175 MHz), with a 1.2 GHz grade of the ASAP7 macro, `gadwall_asap7_fast`. The current release is 2.2, delivered as the three ECO levels `gadwall_asap7_eco`, `gadwall_ihp_eco` and `gadwall_asap7_fast_eco`.

![The release 2.2 patch of gadwall_asap7_eco: only the patch's nets are drawn, release 2.2's AND gates and tie-high in group x0y0 (left, by the AXI ports) and release 2.1's gates in group x2y0 (right, by the candidate queue)](doc/images/gadwall_asap7_eco_patch.png)

The metal-only patch of `gadwall_asap7_eco` in release 2.2 (release-8's layout, `make eco-pictures`): at the left the new wires of the response valids and release bit 1 in group x0y0 by the AXI ports on the south edge, at the right those of release 2.1's sequence field from group x2y0 to the candidate-word flops. `doc/images/` holds a picture of every level and of each patch.

## Status

Release 2.2 makes the AXI4-Lite slave follow the AXI rule for a slave in reset: `s_axi_bvalid` and `s_axi_rvalid` are low at every `cfg_clk` edge that samples `cfg_rst_n` low, from the moment the pin falls, and a response still held then is lost (interface, section Configuration reset during an access). It raises `ID` to 0x48540022, 0x48541022 and 0x48540122, and keeps release 2.1's sequence field on bits 28:26 of the candidate word. Both releases' changes go in as one metal-only round on the base layers of release 2.0: an AND of spare cells feeds each valid's port buffer with the buffered `cfg_rst_n` (through a spare repeater on IHP), release bit 1 moves to a spare tie-high, and release 2.1's gates stay as they were. The round adds, moves, resizes and removes no cell, fill included, and reroutes only the nets of the patch's lists (22, 23 and 21, and one net on IHP that gives way over a spare's pin). Every base layer of the GDS equals release 2.0's. `rtl/`, `tb/`, `constraints/`, `designs/`, `flow/` and the three release 2.0 configurations keep release 2.0's content; the RTL, bench and constraint changes are patches in `eco/`, which the build applies to a copy (specification, section Release 2.2; `runs/eco_2_2.rst`).

Release 2.2 is commit 054c174. The release run release-8, from a clean clone of that commit with an empty build folder, ran `make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4`: it rebuilt the three release 2.0 levels from synthesis to release-6's final DEFs, ran the three rounds on them to the working checkout's ECO DEFs, and judged all six levels in 60 minutes. The release 2.0 levels are SIGNOFF PASS under the release bars. The ECO levels are not signed off: every check passes except the goals on cells added and removed, which sign-off's count misstates for a metal-only ECO (Open, below), and the release bars allow no open row. Our own checks passed on all six. CI on a clean clone of the release commit (ci-15), alone on the machine after the release run, gave 28 passed, 0 failed in 21 minutes (`runs/release.rst`, section Release 2.2).

| target | `gadwall_asap7_eco` | `gadwall_ihp_eco` | `gadwall_asap7_fast_eco` | run |
|---|---|---|---|---|
| core clock | 0.943 ns | 5.714 ns | 0.833 ns | |
| `ID` read at 0x38 | 0x48540022 | 0x48541022 | 0x48540122 | release-8 (bench) |
| `s_axi_bvalid` and `s_axi_rvalid` low at every edge that samples `cfg_rst_n` low | yes | yes | yes | release-8 (bench, gatesim) |
| sequence field on bits 28:26, checked on every candidate | yes | yes | yes | release-8 (bench, gatesim) |
| setup at the slow corner (slack >= 0) | +62.3 ps | +0.584 ns | +32.4 ps | release-8 |
| hold at the fast corner, functional and shift (slack >= 0) | +6.5 ps, +7.0 ps | +0.076 ns, +0.076 ns | +6.4 ps, +6.4 ps | release-8 |
| reset-to-valid paths, worst setup at the slow corner (one `cfg_clk` period less the output budget) | +821.7 ps | +4.540 ns | +652.2 ps | release-8 (`scripts/new_paths.py --port`) |
| release 2.1's paths into bits 28:26, worst setup (slow) and hold (fast) | +277.3 ps, +50.5 ps | +2.502 ns, +0.318 ns | +203.1 ps, +58.5 ps | release-8 (`scripts/new_paths.py`) |
| power at the workload | 7.57 mW (<= 7.87) | 28.74 mW (<= 31.6) | 6.84 mW (<= 7.68) | release-8 |
| data transition at the slow corner | met (<= 160 ps) | met (<= 0.64 ns) | met (<= 160 ps) | release-8 |
| clock slew at the slow corner, after routing | 53.2 ps (<= 80) | 0.095 ns (<= 0.25) | 56.5 ps (<= 80) | release-8 (check-clock-slew) |
| cells, synthesized from the patched RTL / routed with taps and spares (estimate 46,000 / 32,000) | 25,793 / 31,782 | 31,287 / 39,880 | 26,159 / 31,779 | release-8 |
| latency, last hit to last candidate (<= 36 cycles) | 33 | 33 | 33 | release-8 (bench) |
| region period, sustained (<= 40 cycles) | 40 | 40 | 40 | release-8 (bench) |
| static IR drop, worst rail | 0.32% (<= 2%) | 0.04% (<= 3%) | 0.32% (<= 2%) | release-8 |
| DRC, LVS | clean, clean | clean, clean | clean, clean | release-8 |
| equivalence of the final netlist with the patched synthesis and RTL | proved | proved | proved | release-8 (equiv, rtl) |
| line and branch coverage (>= 90%) | 100% and 100% | 100% and 100% | 100% and 100% | release-8 |
| mutants caught, all and control (>= 85%, >= 70%) | 90.0%, 75% | 93.3%, 75% | 90.0%, 75% | release-8 |
| base layers, placement, ports, pins, outline and clock tree against release 2.0 | 0 changes | 0 changes | 0 changes | release-8 (frozen) |
| nets rerouted (goal: the patch's lists) | 22 (<= 22) | 24 (<= 24) | 21 (<= 21) | release-8 (frozen) |
| cells added / removed as sign-off counts them (goal 0 / 0) | 1 / 4, open: tool | 1 / 1, open: tool | 1 / 4, open: tool | release-8 (frozen; `signoff/pending`) |
| layers that differ from release 2.0 / release 2.1 | M2-M6, V1-V5 / M2-M7, V1-V6 | Metal2-5, Via1-4 / the same | M2-M7, V1-V6 / the same | masks-2 (`make gds-layers`) |
| accumulator flops in their slices after routing | 3,072 of 3,072 | 3,072 of 3,072 | 3,072 of 3,072 | release-8 (check-layout) |
| scan chains shifting on the final netlist | 8 of 8 | 8 of 8 | 8 of 8 | release-8 (scan-sim) |
| spares used, and reach from every register | 6 in x0y0 and x2y0; 22.2 um | 8 in x0y0, x1y0 and x4y0; 181.1 um | 6 in x0y0 and x2y0; 22.3 um | release-8 (check-spares) |
| hand-off views checked at a top level | 59 of 59 items | 59 of 59 items | 59 of 59 items | release-8 (check-views) |
| footprint equal to release 1.2's | 218 of 218 items | 213 of 213 items | 218 of 218 items | release-8 (check-footprint) |

Closed in release 2.2: the AXI reset rule on both response valids of all three levels with every release 2.0 target held; the reset-to-valid bound in the ECO levels' patched constraints and in their views' SDC; the proof that the RTL patches change only `cand_data[28:26]` and gate the two valids with `cfg_rst_n` (`make prove-eco-rtl`, in CI, 21 of 21 with its faults); the bench test `axi_reset` and the bench-wide check of both valids at every edge that samples the pin low, with its planted faults (`tests/cases/axi_reset_faults`, 7 of 7); the round's two new guards among its planted faults (9 of 9) and our layout checks with bit 1 moved (15 of 15 on both ASAP7 levels); the interface, specification and integration notes on the new behaviour, and nine corrections of the interface and specification with the figures measured by `tests/cases/interface_figures` (72 runs). The other AXI outputs were checked against the standard's reset rules, which in a slave cover only the two valids, so no other output changed.

Open:

- Sign-off counts a placed cell with no connected pin as absent, so the spare tie-high that takes release bit 1 counts as an added cell and each tie that the patch leaves open as a removed one, although the same run's frozen check finds every start cell in its place with its master. The goals of 0 cells added and removed therefore fail on the three ECO levels, and stand as rows in `signoff/pending` whose reason starts with "tool:". The round's own comparison of every instance's name, master, place and orientation (0 changes) stands in. While the rows stand, sign-off of the ECO levels is OPEN, and under `--release` it is not signed off (`runs/eco_2_1.rst`, section `frozen`'s figures; release-8 gives the same counts).
- IHP's global route of release 2.0 ends with 2 gcell edges one track over the adjusted capacity at the fold of the slice plan, where free tracks remain and detailed routing is clean. The base layers are frozen, so it stays in release 2.2. The fix that the ECO record of release 2.1 proposed for the next base release was tried on a copy of the flow and leaves at best 1 edge (`runs/ihp_fold.rst`). No fix is known yet.
- CI took 21 minutes in ci-15, as release 2.0's ci-8 did, against 29 to 44 minutes in ci-11 to ci-14 on the machine of the previous release, which ran the same function checks up to 1.5 times slower from one hour to the next. With the ECO levels the function checks need about 300 processor-minutes, twice release 2.0's, so CI's time rests on the machine's speed more than on the project (`runs/release.rst`, section Release 2.1).
- The round routes release 2.1's nets again with the new ones, so the masks against release 2.1 change over a wider area than release 2.2's gates need (`runs/eco_2_2.rst`, section Masks); a round on release 2.1's final layout was not tried.
- The power-up case of the new check sees one random start per build, since sign-off gives every bench run the same seed (`runs/eco_2_2.rst`).
- Both fixes use the nearest groups, so they give the near case of review row C4. A far fix was tried on the routed release 2.0 layouts (`runs/far_fix.rst`, far-fix-1): a buffer at the farthest register costs 125 ps, 0.93 ns and 64 ps of setup, and on IHP its xor2_1 driver breaks the transition limit by 14%, as C4 expected. A fix that uses a spare flop is still untried.
- The cell estimate of 46,000 on ASAP7 is not reached: the kit's wide AND-OR cells hold the accumulator's set logic in few cells, and the design adds no logic to reach a size.

### Earlier releases

Release 2.0's three levels build unchanged from the same commit as release 2.2 (`make signoff LEVEL="gadwall_asap7 gadwall_ihp gadwall_asap7_fast"`), with the final DEFs of its release run release-6, and they are the start that each ECO round checks by its DEF's SHA-256. Release 2.1 is commit 8d61666 (its netlist patches are also kept in `eco/release_2_1/`), release 2.0 is also commit 202cfd3, release 1.3 is 28c6aa6 (with its own ECO levels), release 1.2 06a0962, release 1.1 f1dcbef and release 1.0 1aca42a; each rebuilds from a clone of its commit with `make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4` (`runs/release.rst`). `views/` holds the abstracts and timing models of release 2.2 (`views/LEVEL_eco/`) and of release 2.0 (`views/LEVEL/`). `doc/integration.rst` is for the chip teams and says which views belong to which release and grade.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/kit/` holds each kit's clock-gate, synchronizer and tie-cell wrappers, and `rtl/bank_gates/` the three implementations of a row bank's clock gates that the design files choose from |
| `tb/` | the reference model, the self-checking testbench and the benches of our own scan and four-state checks |
| `constraints/` | the timing constraints by mode, shared by both kits |
| `flow/` | the layout flow: a shared Tcl library and each block's setup, floorplan, clock and ECO files |
| `eco/` | the ECO levels: the RTL and bench patches of releases 2.1 and 2.2 and release 2.2's constraint patch, each ECO level's design file, netlist patch, used spares and start checksum, the round, the rerouted-net check and the patch picture; `eco/release_2_1/` holds release 2.1's netlist patches and used spares, which run at commit 8d61666 and are outside the build and CI, and `eco/trials/far_fix/` the far-fix trial's patches |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `designs/`, `signoff/` | the design files of the three release 2.0 levels, the sign-off configurations of all six and the locked limits; `signoff/pending` lists the open items |
| `footprint/` | release 1.2's abstracts of the three levels, copied from commit 06a0962 with their sums: the pins and outline that every later release keeps |
| `views/` | the committed LEF abstract and per-corner Liberty models of each level, generated by `make views` and `make update-views`: release 2.0's in `views/LEVEL/`, release 2.2's in `views/LEVEL_eco/` |
| `tests/cases/` | the property proofs of the clock gates against release 1.0 (`make prove-gating`), of the row slice and of the candidate queue's equivalent mutants, and the planted-fault drivers of our checks (release 2.1: `sequence_faults`, `eco_round`, `eco_checks`; release 2.2: `axi_reset_faults`) |
| `scripts/` | the project's own checks, the CI driver and the report generators of the records |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs and the record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and mutants) on all six levels, the ECO levels on the patched copy of the RTL and bench (`make eco-sources`), the roll-in proof of each level with its planted faults, the proof that the RTL patches of releases 2.1 and 2.2 change only `cand_data[28:26]` and gate the two response valids with `cfg_rst_n`, with its planted faults, the clock polarity of the synthesized netlists, takes the levels through global placement, compares their pins with `footprint/`, proves the placed netlists equal to the RTL, runs sign-off's early checks on the placed layouts, our own floorplan check and the four-state start-up of the RTL, and ends with a line `N passed, N failed`.

Other targets, each for all six levels unless `LEVEL=...` names some (`gadwall_asap7`, `gadwall_ihp`, `gadwall_asap7_fast` and their ECO levels `gadwall_asap7_eco`, `gadwall_ihp_eco`, `gadwall_asap7_fast_eco`):

| target | what it does |
|---|---|
| `make synth` | synthesis |
| `make place` | floorplan, scan-flop swap, slice placement and global placement |
| `make gds` | scan stitching, clock trees, routing, filler, the ECO stage and the GDS; on an ECO level, the patched copy's synthesis, the round on the frozen level's final database (after checking its DEF's SHA-256), the rerouted-net check and the GDS |
| `make eco-sources` | the patched copy of `rtl/`, `tb/` and `constraints/` in `build/eco/source`, which the ECO levels' design files, layout steps and sign-off configurations name |
| `make prove-eco-rtl` | proves the patched RTL, with release 2.0's defines, equal to release 2.0's register by register with only `cand_data[28:26]` cut and release 2.0's two response valids taken through an AND with `cfg_rst_n`, with planted faults that must fail |
| `make eco-pictures` | a picture of each ECO level's patch in `doc/images/` |
| `make signoff` | `make gds` and `make views`, then a whole sign-off of every level, three side by side (`SIGNOFF_JOBS`, the IHP levels first), and our own checks (`scan-sim`, `four-state`, `check-targets`, `check-views`, `check-footprint`, `check-layout`, `check-spares`, `check-clock-slew`, `check-clock-polarity`); `SIGNOFF_FLAGS=--record` or `--release` reach the sign-off command |
| `make check-layout` | the floorplan check of the final layout, with the accumulator flops in their slices |
| `make check-clock-polarity` | every accumulator mask flop and bank gate clocked on the rising edge of `clk` through buffers and gates alone, the gates of each row and the design file's grouping against the specification (`POLARITY_STAGE=synth` or `final`) |
| `make check-spares` | every spare group of the final layout whole and unused, and the distance from every register to its nearest group. On an ECO level the cells that `eco/LEVEL/used_spares.txt` lists must be used, and no others. |
| `make clock-groups` | a report of the accumulator's gate subtrees in the final layout: leaves and flops under each gate, leaf spans across the fold, and the span and clock arrival spread of each gate's flops at the slow corner |
| `make eco-trial-far` | the far-fix trial on each release 2.0 level: the nearest group's buffer in the data input of the register farthest from every group, as a round on the frozen final database, with that register's timing before and after (`build/trials/far_fix/LEVEL/summary.txt`); it builds no level |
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
