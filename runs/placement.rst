Placement runs
==============

These runs take both levels from the synthesized netlist (16 rows) through the floorplan and
timing-driven global placement, with ``make place`` and ``make check-floorplan``. Timing is read at
the slow corner on estimated wires, with ideal clocks, the functional mode SDC (its uncertainty and
5% derates) and every flop already a scan flop. Each level ran on 4 threads, both side by side.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - notch (um)
     - core L (um2)
     - utilization, start / placed
     - WNS clk
     - WNS cfg_clk
     - TNS
     - SLVT
     - cells
   * - gadwall_asap7
     - 110.484 x 82.890
     - 44.172 x 28.890
     - 7,468.9
     - 58.0% / 60.5%
     - +81.2 ps
     - +478.7 ps
     - 0
     - 2.4%
     - 27,275
   * - gadwall_ihp
     - 1,337.760 x 1,001.700
     - 535.200 x 351.540
     - 1,116,509.2
     - 58.1% / 60.6%
     - +0.637 ns
     - +2.694 ns
     - 0
     - none in the kit
     - 35,415

The targets at this stage are a WNS no worse than -47 ps on ASAP7 and -0.29 ns on IHP, so both
levels have room for the clock tree and the wires. The die area of the L is 7,881.9 um2 on ASAP7
and 1,151,890 um2 on IHP. On IHP the placer's own buffering for the fanout limit of 8 added 9% of
cell area, which is why its placed utilization matches ASAP7's although IHP needs no taps.

The worst path of each pipeline stage, by the registers it ends at:

.. list-table::
   :header-rows: 1

   * - stage
     - ASAP7 slack (ps)
     - IHP slack (ns)
     - worst path on ASAP7
   * - input register
     - 289.8
     - 1.358
     - ``input_stage.window[0]`` to ``input_stage.eor_accepted``
   * - row-value front end
     - 139.2
     - 0.640
     - ``input_stage.lane0[14]`` to ``front0.offset[13]``
   * - row slice
     - 81.2
     - 0.637
     - ``front0.step[1]`` to ``slice[9].lane0_slice.difference[16]``
   * - accumulator
     - 197.9
     - 0.893
     - ``core.set_layer0[2]`` to ``bank[1].row_bank.masks[44]``
   * - row scanner
     - 149.9
     - 0.700
     - ``row_scanner.select[17]`` to ``row_scanner.next_counts[40]``
   * - peak finder
     - 189.1
     - 1.000
     - ``core_reset_sync.sync.stage2`` to ``peak_finder.peak_flags[3]``
   * - candidate queue
     - 101.9
     - 0.736
     - ``candidate_queue.rank_valid`` to ``candidate_queue.fill_after[8]``
   * - configuration
     - 103.6
     - 0.717
     - ``core_control.candidates[0]`` to ``core_control.candidates[31]``

On both kits the row slice is the tightest stage: the multiply by the row index and the subtraction
run from the front end's step register across the west column. The full paths stand in
``build/LEVEL/place/timing.rpt`` and the picture of each placed L in ``build/LEVEL/place/gadwall_htf.png``.
A floorplan takes 1 to 2 s and a placement 11 to 13 s per level. The floorplan check takes 29 s on
ASAP7 and 7 s on IHP, most of it reading the libraries.

Power grid on IHP
-----------------

The first IHP grid had Metal5 straps 1.8 um wide, and the grid builder stopped because it could not
connect every rail: in a band of about 15 um around each Metal5 strap, the rails' via stacks up to
TopMetal1 were blocked. Moving the straps between two rails did not help. Straps of 0.44 and 0.8 um
connected every rail, and 1.2 um failed again, so the Metal5 straps are now 0.8 um wide and sit
between rails. They only tie the TopMetal1 straps together across the rows.

Power grid on ASAP7
-------------------

With M8 and M9 straps every 21.6 um, an estimate of static drop on the placed design (slow corner,
the placer's default activity, fed at the M9 pins) gave 9.85 mV on VDD, 1.6% of 0.63 V. Most of it
lay along the thin M5 straps between M8 crossings. We compared two changes on the same placement:

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M8 and M9 pitch (um)
     - worst drop on VDD
   * - 5.4
     - 21.6
     - 9.85 mV (1.6%)
   * - 2.7
     - 21.6
     - 5.59 mV (0.9%)
   * - 5.4
     - 10.8
     - 2.52 mV (0.4%)

The grid now repeats M8 and M9 every 10.8 um. Those layers carry no signals, so this costs only
via stacks through M6 and M7. On the placement in the results above the estimate reads 2.9 mV on
VDD and 3.1 mV on VSS (0.5%), and on IHP 2.3 mV (0.2%). Neither includes the clock
tree or the workload's activity, so sign-off's figure will be higher.

Scan ties
---------

Until the chains are stitched, every scan data pin is tied low. One tie cell for all of them makes a
net of over 6,000 pins. Splitting it with ``repair_tie_fanout`` gave every pin a tie of its own, 33,887
cells against 27,978 and about 6% more cell area on ASAP7, and a shared tie split by the placer's
repairs went the same way (2,802 ties named after their flops). The flow now keeps the shared net
whole through global placement, then gives each tile of 4 um (ASAP7) or 40 um (IHP) ties placed
amid its flops, each tie driving at most 16 pins on ASAP7 and 8 on IHP (the kit's fanout limit), and
marks these nets untouchable: 634 ties on ASAP7 and 1,076 on IHP. The stitching will remove them.

Accumulator slices
------------------

The plan cuts the grid at the notch: bins 0 to 22 stand as tall columns in the west arm and bins 23
to 31 as short ones under the notch, above the peak-finder band and east of the column of row
slices. The west columns reach the top of the core, so the east ones are cut down until every slice
has the same area, which leaves a strip under the notch (about 7 um on ASAP7) to the other logic.

.. list-table::
   :header-rows: 1

   * - level
     - west slice (um)
     - east slice (um)
     - band (um)
     - column (um)
   * - gadwall_asap7
     - 2.43 x 4.44
     - 4.91 x 2.20
     - 9.72
     - 8.20
   * - gadwall_ihp
     - 29.02 x 52.99
     - 59.47 x 25.86
     - 138.71
     - 119.66

The first placement put all six flops of a slice in one column at its middle, so the east arm
showed nine thin stripes of flops with the set logic crowded beside them. The flops of a slice now
stand in a small grid shaped like the slice (three across and two down under the notch, one column
in the west arm). The accumulator flops are FIRM, repairs left their size alone, and the check found
all 3,072 in their slices on both kits.

Constraint checks
-----------------

The check for unconstrained endpoints at the start of placement found the D pins of both reset
synchronizers' first stages, which are timed by their ``set_max_delay`` alone. Sign-off's early run
counts them as constrained (and notes that ``rst_n`` and ``cfg_rst_n`` have no port budget), so the
flow now accepts an endpoint when its worst late path is constrained. It still stops on 33
unconstrained ``cand_*`` outputs when their output delays are left out of the SDC, and on a query
that matches nothing, as with a port filter once written as ``direction == in``.

What each check was seen to fail on
-----------------------------------

Each item of the floorplan check failed once on a copy of the placed ASAP7 DEF that we changed by
hand, and passed on the real one:

.. list-table::
   :header-rows: 1

   * - item
     - bad input
     - report
   * - outline
     - notch moved to the northwest corner
     - notch not at the northeast corner, 60% of the width
   * - keep-outs
     - one cell moved into the notch (and the outline case above)
     - cell in the notch (2,466 rows in the notch)
   * - utilization
     - a fifth of the floorplan's cells dropped
     - 46.4% of the core L, planned 58%
   * - pins
     - ``hit_lane0[0]`` moved to the south edge
     - on the left edge from 30% to 70% planned
   * - routing-layers
     - ``cand_data[3]`` pin on M8
     - pin on M8
   * - scan-flops
     - ``core.front0.offset[3]`` back to a plain flop
     - plain ``DFFHQNx1_ASAP7_75t_SL``
   * - scan-chains
     - one scan data pin left open
     - scan data pin untied before stitching
   * - slices
     - ``bank[2].row_bank.masks[30]`` moved 6 um east
     - outside slice 2 5

The placement and grid checks that end the place stage (``check_placement`` and
``check_power_grid``) stopped with an error on two bad copies of the placed ASAP7 database: two
flops at one site, and the M8 to M9 vias of VDD removed.

Not checked yet
---------------

The macro item was not seen to fail, since the design has no macro and the check reads no macro
LEF. No chain is stitched yet, so the chain trace ran only on a copy of the ASAP7 placement stitched
by a scratch script: it passed eight chains (863 flops in six ``clk`` chains, 857 in the seventh
and 421 on ``cfg_clk``) and failed when one ``cfg_clk`` flop was moved into chain 0. The stitching
must clear the untouchable mark of the scan tie nets before it reconnects their pins. Hold is not
timed before the clock tree. The via pitches of the ASAP7 grid (78 nm through V5 to V7, 114 nm on
V8) follow what passed on this kit before and are not yet checked by DRC. Sign-off's early run
passed taps, constraints and exceptions on both placed DEFs and failed only its ``sdc`` item, on the
port delays of the shift mode, which no limit entry covers.
