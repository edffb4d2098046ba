# GADWALL-HTF

GADWALL-HTF is a Hough-transform muon track finder for one detector sector of a Level-1 muon trigger. Hits arrive on two 16-bit lanes, vote into a grid of 16 slope rows by 32 intercept bins, and once a region ends the grid is scanned for local maxima, which leave the block as 32-bit candidates, up to eight per region, one region every 40 cycles. One SystemVerilog RTL is hardened into two macros: `gadwall_asap7` (ASAP7, 1.06 GHz core clock) and `gadwall_ihp` (IHP SG13G2, 175 MHz).

![Placed ASAP7 layout](doc/images/gadwall_asap7_place.png)

## Status

Not signed off. The RTL, testbench, constraints and the flow through global placement stand on both kits. Clock trees, routing, GDS and the whole sign-off run are open work. The measured figures are below, each with the run that made it.

| target | ASAP7 | IHP | measured ASAP7 | measured IHP | run |
|---|---|---|---|---|---|
| core clock at the slow corner | 0.943 ns | 5.714 ns | | | |
| cells (estimate) | about 46,000 | about 32,000 | | | |
| latency, last hit to last candidate | 36 cycles | 36 cycles | | | |
| region period, sustained | 40 cycles | 40 cycles | | | |
| SLVT share of cells | at most 35% | | | | |
| starting utilization of the L | 58% | 58% | | | |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/kit/` holds each kit's clock-gate and synchronizer wrappers |
| `tb/` | the reference model and the self-checking testbench; `tb/pending` lists failing runs |
| `constraints/` | the timing constraints by mode, shared by both kits |
| `flow/` | the layout flow: a shared Tcl library and each block's setup, floorplan, clock and ECO files |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `designs/`, `signoff/` | the design files and sign-off configurations of both levels, the locked limits and the pending list |
| `scripts/` | the project's own checks and the CI driver |
| `doc/` | the specification, the interface, the design review |
| `runs/` | the table of runs and the record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's function checks on both levels, takes both kits through global placement, proves the placed netlists equal to the RTL, runs sign-off's early checks on the placed layouts and our own floorplan check, and ends with a line `N passed, N failed`.

The project needs the `signoff` command installed on the machine, which judges every level, and the tools named in `tools/README.rst`. The kits are ASAP7 and IHP SG13G2 as installed under `$FLOW_HOME` and `$PDK_ROOT`.
