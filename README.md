# GADWALL-HTF

GADWALL-HTF is a Hough-transform muon track finder for one detector sector of a Level-1 muon trigger. Hits arrive on two 16-bit lanes, vote into a grid of 16 slope rows by 32 intercept bins, and once a region ends the grid is scanned for local maxima, which leave the block as 32-bit candidates, up to eight per region, one region every 40 cycles. One SystemVerilog RTL is hardened into two macros: `gadwall_asap7` (ASAP7, 1.06 GHz core clock) and `gadwall_ihp` (IHP SG13G2, 175 MHz).

![Routed ASAP7 layout, the L outline with the notch at the northeast](doc/images/gadwall_asap7.png)

The routed `gadwall_asap7` of the run layout-1, drawn by the flow and reduced by `make pictures`.

## Status

Not signed off. Both kits reach a routed, filled, DRC- and LVS-clean GDS from this repository, and a whole sign-off passes every layout, timing, deck and logic check on both. What keeps the verdict open is the bench: since it holds the core reset for the specified minimum of 16 `clk` and 8 `cfg_clk` cycles, its two minimum-length reset runs fail on both kits, with a status counter that reads nonzero after the reset, and coverage, mutants and the gate-level runs of those two tests wait on them. Whether the bench's expectation or the RTL is wrong is not settled yet. Each open item stands in `signoff/pending` with its reason.

An earlier bench, which held the core reset for only 4 `clk` cycles, gave SIGNOFF PASS on `gadwall_asap7` at commit bfa89a7 (run signoff-2); the whole run before it, on the same RTL and layout, measured 100% line and branch coverage and caught 30 of 30 and 17 of 20 mutants, and every check passed on `gadwall_ihp` at commit 4e682f2, where only pending rows that no longer covered a failure kept the verdict from PASS.

| target | ASAP7 | IHP | measured ASAP7 | measured IHP | run |
|---|---|---|---|---|---|
| setup at the slow corner, core clock 0.943 / 5.714 ns | slack >= 0 | slack >= 0 | +49.5 ps | +0.343 ns | signoff-2 |
| hold at the fast corner | slack >= 0 | slack >= 0 | +8.8 ps | +0.062 ns | signoff-2 |
| cells (estimate), synthesized / placed | about 46,000 | about 32,000 | 25,138 / 28,482 | 30,642 / 36,200 | synth-rows, signoff-1 |
| latency, last hit to last candidate | <= 36 cycles | <= 36 cycles | 33 | 33 | bench |
| region period, sustained | <= 40 cycles | <= 40 cycles | 40 | 40 | bench |
| SLVT share of cells | <= 35% | | 2.4% | | layout-1 |
| utilization of the L, start / routed | 58% | 58% | 58.0% / 62.4% | 58.1% / 62.1% | layout-1 |
| static IR drop | <= 2% | <= 3% | 0.42% | 0.05% | signoff-2 |
| grid current against the kit's DC limits | | within | | 11.2% of the limit at most | layout-1 |
| DRC | stock classes only | none | clean | 0 markers | signoff-2 |
| LVS | clean | clean | clean | clean | signoff-2 |
| line and branch coverage | >= 90% | >= 90% | 100% and 100% | passed | first whole runs |
| mutants caught, all and control | >= 85%, >= 70% | >= 85%, >= 70% | 100%, 85% | both bars passed | first whole runs |
| accumulator flops in their slices after routing | all | all | 3,072 of 3,072 | 3,072 of 3,072 | layout-1 |
| scan chains shifting on the final netlist | 8 | 8 | 8 | 8 | layout-1 |

The runs are listed in `runs/README.rst`, each with its record. The figures of layout-1 come from the layouts built at commit 6db127c, and those of signoff-2 from the layouts of layout-2 (outline fixed at RTL freeze, commit a0ad2ff onwards), judged at commits 4e682f2 (IHP) and bfa89a7 (ASAP7).

The cell estimate of 46,000 on ASAP7 is not reached even at the largest accepted size of 16 rows: the kit's wide AND-OR cells hold the accumulator's set logic in few cells, and the design adds no logic to reach a size. The synthesis record says more.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/kit/` holds each kit's clock-gate and synchronizer wrappers |
| `tb/` | the reference model, the self-checking testbench and the benches of our own scan and four-state checks |
| `constraints/` | the timing constraints by mode, shared by both kits |
| `flow/` | the layout flow: a shared Tcl library and each block's setup, floorplan, clock and ECO files |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `designs/`, `signoff/` | the design files and sign-off configurations of both levels, the locked limits and `signoff/pending`, the list of open items |
| `scripts/` | the project's own checks and the CI driver |
| `doc/` | the specification, the interface, the design review |
| `runs/` | the table of runs and the record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and mutants) on both levels, takes both kits through global placement, proves the placed netlists equal to the RTL, runs sign-off's early checks on the placed layouts, our own floorplan check and the four-state start-up of the RTL, and ends with a line `N passed, N failed`.

Other targets, each for both levels unless `LEVEL=gadwall_asap7` or `LEVEL=gadwall_ihp` is given:

| target | what it does |
|---|---|
| `make synth` | synthesis |
| `make place` | floorplan, scan-flop swap, slice placement and global placement |
| `make gds` | scan stitching, clock trees, routing, filler, the ECO round and the GDS |
| `make signoff` | `make gds`, then a whole sign-off of every level and our own checks (`scan-sim`, `four-state`, `check-targets`) |
| `make views` | the hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist and SDC |
| `make equivalence` | proves a netlist equal to the RTL (`NETLIST=synth`, `place` or a file) |

Our own checks cover what sign-off does not measure: the floorplan and scan targets (`make check-floorplan`, `make check-layout`), a scan shift through every chain of the final netlist (`make scan-sim`), a four-state start-up with every control output known after reset (`make four-state`), and the SLVT share, L utilization, clock skew and insertion and the IHP grid's current densities (`make check-targets`). Both blocks are flat, so no timing across a hierarchy is needed.

The project needs the `signoff` command installed on the machine, which judges every level, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. The open tools it uses are OpenROAD (pictures and our own checks), KLayout (the GDS merge) and Verilator (through sign-off). The kits are ASAP7 and IHP SG13G2 as installed under `$FLOW_HOME` and `$PDK_ROOT`.
