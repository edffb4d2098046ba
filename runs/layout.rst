Layout runs
===========

These runs take both levels from the placement to a routed GDS with ``make layout``: scan
stitching, clock trees, routing, one ECO round and the GDS merge, then the floorplan check on the
final DEF. Each level ran on 4 threads, both side by side. The routed layouts were judged with
``signoff run signoff/LEVEL.toml --only slack,electrical,clocks,placement,routing,antenna``, which
extracts the wires afresh and times both modes at the slow, typical and fast corners with 5% OCV.

Results
-------

Figures of the last run, from sign-off where it reports them. Setup and hold are the worst over
both modes and all corners, and no end fails, so TNS is zero throughout.

.. list-table::
   :header-rows: 1

   * - figure
     - gadwall_asap7
     - gadwall_ihp
   * - setup WNS (func, slow)
     - +47.7 ps
     - +0.343 ns
   * - hold WNS (fast)
     - +8.8 ps
     - +0.062 ns
   * - clk insertion, mean at the slow corner
     - 188 ps
     - 1.29 ns
   * - cfg_clk insertion, mean at the slow corner
     - 105 ps
     - 0.82 ns
   * - tree skew by the builder, clk and cfg_clk
     - 18.5 and 7.1 ps
     - 138.8 and 17.8 ps
   * - clock skew, worst corner
     - 20.4 ps
     - 0.193 ns
   * - port registers from the mean
     - 10.9 ps (bound 47)
     - 0.102 ns (bound 0.3)
   * - clock slew at the registers, typical
     - 32 ps (bound 60)
     - 64 ps (bound 150)
   * - gcell edges over their cut capacity
     - 2, by one track each
     - 1, by one track
   * - router rule markers
     - 0
     - 0
   * - antenna faults
     - none (no rules in the kit)
     - 0
   * - cells, fill aside
     - 28,482
     - 36,200
   * - cell area with taps
     - 4,660 um2
     - 693,544 um2
   * - utilization of the core L
     - 62.4%
     - 62.1%
   * - wire length
     - 205,224 um
     - 2,468,341 um

Setup and hold by mode and corner:

.. list-table::
   :header-rows: 1

   * - check
     - ASAP7 SS
     - ASAP7 TT
     - ASAP7 FF
     - IHP slow
     - IHP typical
     - IHP fast
   * - setup, func
     - 47.7 ps
     - 283.3 ps
     - 326.9 ps
     - 0.343 ns
     - 1.761 ns
     - 2.100 ns
   * - hold, func
     - 23.0 ps
     - 13.4 ps
     - 8.8 ps
     - 0.244 ns
     - 0.124 ns
     - 0.062 ns
   * - setup, shift
     - 4,729 ps
     - 4,811 ps
     - 4,855 ps
     - 18.301 ns
     - 18.904 ns
     - 19.243 ns
   * - hold, shift
     - 23.0 ps
     - 13.4 ps
     - 8.8 ps
     - 0.244 ns
     - 0.124 ns
     - 0.062 ns

From the placement on, a run takes about 80 s of wall time per level: on ASAP7 4 s to stitch,
11 s for the tree and its repair, 17 s to route, 16 s for an ECO round and 24 s for the picture
and GDS; on IHP 2, 7, 12, 3 (no round) and 14 s. Detailed routing itself takes 3 to 4 s on both
kits. The floorplan check of the final DEF takes 10 s.

Scan stitching
--------------

The chains are cut from a walk over the placed flops of each clock in stripes of rows, west to
east and back. A stripe of h = sqrt(3 A / n), for n flops over a core of area A, balances the
length of the stripes against the zigzag within them: 7 rows (1.9 um) on ASAP7 and 6 rows
(22.7 um) on IHP. The 6,035 ``clk`` flops give seven chains of 862 or 863 and the 419 ``cfg_clk``
flops the eighth. Between neighbours the walk covers 9,197 um on ASAP7 (1.4 um a flop) and
112,416 um on IHP (17 um a flop). Every ASAP7 chain inverts once for each flop, since the scan
flop has only QN, and no IHP chain inverts. ``build/LEVEL/stitch/chains.tsv`` lists each chain in
order with its inversion count, and the final stage writes it again from the routed netlist.

The flow times the functional SDC with ``scan_en`` left free from here on. With its case analysis
lifted, the scan data paths get hold repair and the gated banks stay timed, and repair gives
``scan_en`` a buffer tree by the cells' limits. On IHP the chain loads pushed 413 flop outputs past
the fanout limit of 8, and repair split them.

Clock trees
-----------

Each clock gate first moves to the median of its flops, so that each row bank's subtree starts in
the middle of its band. ASAP7's tree takes the M5 wire values, LVT buffers, clusters of up to 24
flops within 8 um, and 30 ps as its skew limit. It came out at once:
642 buffers in 5 levels on ``clk`` (190 to 209 ps of insertion at SS in the builder's estimate)
and 38 on ``cfg_clk``.

IHP needed three tries, each judged by the builder's report at the slow corner:

.. list-table::
   :header-rows: 1

   * - cluster span
     - buffer distance
     - clk buffers
     - levels
     - insertion
     - spread at the registers
   * - 50 um
     - 160 um
     - 2,350
     - 18
     - 2.33 to 2.41 ns
     - 319 ps
   * - 100 um
     - 300 um
     - 1,107
     - 10
     - 1.58 to 1.69 ns
     - 282 ps
   * - 100 um
     - none
     - 1,000
     - 6
     - 1.14 to 1.27 ns
     - 250 ps

With 50 um clusters the leaves held under four flops each, although the fanout limit allows 8,
and the tree grew deep. The 5% derates then turn the long insertion into spread, so the flow now
uses 100 um clusters and leaves the trunk to the builder. A span of 150 um was no better
(1.25 to 1.40 ns). The builder left the gate of the 32 snapshot flops unbuffered, which is fine
for a branch behind a gate, so only clocks without any buffer at the port are mended.

Routing
-------

The platform's global-route adjustment of 0.25 on every ASAP7 layer left one to three gcell edges
over their adjusted capacity, and the closing notes' 0.65, 0.5 and 0.15 on IHP left 45 edges over,
all under the notch. Adjustments of 0.1 on ASAP7 and 0.4, 0.3, 0.15 and 0.15 on IHP, with the
congestion rounds given as a number so that the router doesn't end them early, cleared the test
placements. The last run still has 2 edges on ASAP7 and 1 on IHP over their adjusted capacity by
one track, each with free tracks left, and the detailed router closed both kits with no marker
after 8 and 6 iterations (3,497 markers after the first on ASAP7, 422 on IHP). On IHP the antenna
repair on the global routes put in one diode and the detailed router 30 bridges, and the final
check found no antenna fault.

Port buffers
------------

The first sign-off of the routed layouts passed slack, clocks, placement and routing on both kits
but failed ``electrical``:

.. code-block:: text

   fail port_buffers: 24 ports meet logic with no buffer or pad between: cfg_rst_n, rst_n, ...   (ASAP7)
   fail port_buffers: 131 ports meet logic with no buffer or pad between: cand_data[0], ...     (IHP)

The placement now buffers every port ahead of its repairs. The next run failed on IHP for
``scan_in[3]`` to ``scan_in[7]``, which the stitching had tied straight to the first flop of each
chain, and then on ``scan_in[6]`` alone, whose new buffer timing repair had taken out again. The
stitch stage now gives each ``scan_in`` a buffer and marks it to stay.

ECO round
---------

The ECO stage reads sign-off's parasitics only when sign-off's report lists the same routed DEF,
by its SHA-256, and otherwise extracts the wires itself. The first version took whatever files
were there: after the placement changed, it timed the new layout on the old layout's parasitics,
found 52 false hold misses on ASAP7 and 120 false setup misses on IHP, and ran full repair rounds
on both. Each repair now also runs only for its own kind of miss. In the last run the ASAP7 round
mended one end under the 6 ps hold margin (0.56 ps on the flow's extraction) with 344 new or
changed cells, and rerouted them clean. Sign-off then read 8.8 ps of hold at FF, against 2.4 ps
in the run before, which had no round. IHP had nothing under its margins, so its database passed
through unchanged. A rebuild from the stitch stage on gave the same final DEFs bit for bit, and
this time the IHP round read sign-off's own parasitics of that layout and again found nothing to
mend.

Checks and how they were seen to fail
-------------------------------------

The floorplan check now also runs on the final DEF (``make check-layout``) and passed all nine
items on both kits. Its chain item traces every chain from ``scan_in`` to ``scan_out`` through
buffers and inverters and compares it with the stitch stage's table. Each case below was made on a
copy of the final IHP DEF (the inversion case on ASAP7's table) and failed as shown:

.. list-table::
   :header-rows: 1

   * - bad input
     - report
   * - scan data pin of the 401st flop of chain 0 left open
     - chain 0 stops after 400 flops, 462 scan flops on no chain, clk chains of 400 to 863 flops
   * - one flop of chain 0 clocked by ``cfg_clk``
     - chain 0 runs on clk, cfg_clk, planned clk
   * - flop 251 of chain 0 fed from flop 101, skipping 149
     - chain 0 stops after 101 flops, 761 scan flops on no chain
   * - inversion count of chain 2 raised by one in the table
     - chain 2 inverts 862 times, the table says 863
   * - ``bank[2].row_bank.masks[30]`` moved 60 um east
     - lies outside slice 2 5

A route or ECO stage that ends with any router marker or antenna fault stops with an error, after
writing its database for a look.

Not run or still open
---------------------

- DRC and LVS with the kits' decks, the power grid, IR drop and power were not run on these
  layouts, nor the scan shift simulation that reads ``chains.tsv``.
- Equivalence was run once on the routed IHP netlist (equivalent with ``scan_en`` held at 0), not
  on ASAP7.
- The global routes keep 1 to 2 gcell edges over their adjusted capacity by one track.
- ASAP7's GDS carries pins on the layer map's pin datatype only; no copy to another datatype was
  made, since no DRC deck read it yet.
- The placement figures in the placement record predate the port buffers (for instance 48.6 ps of
  setup slack on ASAP7 now, against 81.2 ps there on an earlier netlist).

ASAP7 grid DRC
--------------

The first sign-off of the routed ASAP7 GDS failed DRC on two rules that stock blocks do not break:

.. code-block:: text

   fail rule/M6.W.2: 119 of 'Max. vertical width of M6 : 640nm' at (77.17, 19.28) ...
   fail rule/V7.M7.EN.1: 20 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (44.58, 45.50) ...

Every marker sat in a via stack from an M5 strap up to an M8 strap, and none on a signal wire. The
grid builder filled the whole crossing of the 0.12 um M5 strap and the 1.6 um M8 strap with one
column of cuts, 20 of V5 and V6 and 21 of V7. Its M6 pad was therefore 1.536 um tall, while M6 runs
east to west and may be at most 0.64 um across. The V7 column also reached 28 nm past each end of
the M7 pad of the V6 column, so the end cuts of V7 sat flush with the end of their own M7. Since
that M7 is as wide as the cut, the ends are the only sides that can give the 11 nm. Every stack had
this fault, but the deck reports it only where a sign-off window cuts through a stack, which is why
all 20 markers lie on two M8 straps (y = 9.26 and 45.50 um, next to the window lines at 9.21 and
46.05 um).

We now limit the M5 to M8 connection to eight rows of cuts (``-max_rows 8``). Each of the 265
stacks then has eight cuts on every via layer, centred on the M8 strap. The M6 pad is 0.600 um tall,
and the V6 and V7 columns have the same length, so the M7 pad of V6 reaches 11 nm past both end cuts
of V7. A trial with four rows was also clean, and splitting the stack into single cuts on M6 and M7
broke the spacing rules of both layers (1,236 markers each on a 30 um clip), so we kept the largest
count that fits.

We checked each change with the kit deck in KLayout on the grid layers (M4 to M9 and their vias) of
the whole die, in four quarters. The layout before the change was no longer there, so that column
comes from the grid alone, built on the floorplan with the old settings. The rest of the table is
from sign-off (``--only drc,lvs,grid,routing,ir``) and from the route and ECO logs of the rebuilt
layout. Placement is unchanged, since the grid is drawn before it.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 91 s
   PASS  routing      6 of 6 items passed, 103 s
   PASS  ir           2 of 2 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 1296 s
         note: the deck ran on 36 of the die's 108 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - M6.W.2, whole die, grid layers
     - 285 (every stack, those on the quarter lines twice)
     - 0
   * - V7.M7.EN.1, whole die, grid layers
     - 40, all on the quarter lines
     - 0
   * - M6.W.2 and V7.M7.EN.1 in sign-off
     - 119 and 20
     - 0 and 0
   * - markers of stock rules in sign-off
     - 21,633
     - 18,900
   * - static drop on VDD
     - 0.298% (2.09 mV)
     - 0.382% (2.67 mV)
   * - static drop on VSS
     - 0.352% (2.46 mV)
     - 0.423% (2.96 mV)
   * - power at the workload
     - 9.97 mW
     - 9.96 mW
   * - clk setup and hold WNS after the ECO round
     - 42.2 and 8.9 ps
     - 42.1 and 9.0 ps
   * - gcell edges over capacity after global routing
     - 2
     - 0

The drop rises because each stack now has 8 cuts instead of 20, but it stays far under the 2% limit
and most of it still lies along the M5 straps. The shorter pads leave more of M6 and M7 to the
signal router, which is likely why the two overflowing gcell edges are gone. ``make check-layout``
passed all nine items as before.

Sign-off's slack, clocks and electrical checks were not run on the rebuilt layout, so the timing
figures above are the flow's own extraction at the slow and fast corners. Sign-off's DRC covers 36
of the 108 windows with every layer. The grid layers were checked on the whole die, and the lower
layers only in those windows.

Global-route overflow and port-register spread
----------------------------------------------

The IHP layout of layout-2 still left one gcell edge over its adjusted capacity at global route. The
router's congestion report put it at (792.0, 648.0) to (799.2, 655.2) um, a vertical edge with a
capacity of 21 tracks and 22 in use (9 on Metal2, 13 on Metal4). That gcell lies at the inner
corner of the notch, whose core corner is at (794.88, 642.60) um. ASAP7 has had no such edge since
the eight-row grid stacks of layout-2, and a rebuild from synthesis confirmed it.

The row bands step down at this corner. Rows 9 to 15 reach above the notch in the west arm and lie
below it in the east arm, so their clears and set wires turn the corner, and so does everything
that joins the last west bins to the strip under the notch. Of the 22 nets on the edge, 17 belonged
to the row scanner and peak finder of bins 18 to 22, whose registers the placer had split across the
corner (``next_counts`` of bin 22 at x = 1,000 um, those of bin 20 at x = 760 um), 3 were the row
select of bin 22 and 2 the clears of rows 12 and 13. The placer had also packed the corner itself.
A 30 um square west of the corner was 73% full and one south of it 66%, and the six gcells around
the edge held 7 cells (55% full). No pin or port buffer lies near the notch.

It is not an artifact of a layer adjustment. On the same database, Metal2 at 0.35 or Metal4 at 0.10
moved the overflow to the column at x = 784.8 um, Metal4 at 0.20 moved it to the column at
x = 799.2 um, and Metal2 at 0.45 gave two edges. The detailed router of layout-2 used 23 of the 30
tracks in that column and 13 of the 14 in the margin beside the notch, so the corner is nearly full
in fact. A region adjustment over that margin can only cut capacity, and left nine edges over.

The placement stage now caps the cell density at 30% in a 30 um square on each side of the inner
corner during global placement, and lifts the caps before legalization. Only the IHP setup asks
for it. The squares came out 44% and 24% full, the gcells around the edge hold 3 cells (10%), and
global route ends with no edge over capacity, the corner edge at 21 of 21. We also tried giving the
placer the router's layer adjustments before global placement. Alone it also gave no overflow, but
with the corner cap it left one edge in the east arm at (892.8, 388.8) um, and it would have
changed the ASAP7 placement as well, so it was not kept.

Sign-off's bound on the port registers is the larger of 2% of the period and 300 ps on IHP, and of
5% of the period and 30 ps on ASAP7. The earlier records took the flow's own tree limits of
0.114 ns and 30 ps for it. Before the change, the earliest IHP port register was the head of chain
0 behind ``scan_in[0]``, at (353, 19) um, and the hit registers on the west edge came 74 to 78 ps
early. The latest were chain ends inside the accumulator, up to 73 ps late. The early ones hang on
free branches of the tree, five buffers from the port, while the accumulator flops, half of the
``clk`` registers, sit behind the row-bank clock gates and lie near the mean. The tree builder
balances gated against free branches only coarsely. It has no skew bound for a group of sinks,
and the whole tree already misses its limit of 114 ps (138.8 ps by the builder, which asks for
about 160 ps). The hit and candidate registers must stay at their edges for their port budgets,
and the chain ends follow the stitching. With 0.198 ns of margin, we found nothing to gain that costs nothing, so the tree
settings stay as they are and only their comments now state sign-off's bound. On the new placement
the tree came out with 101.1 ps of skew and the spread with 0.065 ns, the earliest being
``cand_data[16]`` on the east edge.

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk | 0.10215 ns (at most 0.3), core_control.overflows[17]$_DFF_P_/CLK at 1.191, mean 1.293   (before)
   port_skew/func/slow_1p08V_125C/clk | 0.065398 ns (at most 0.3), core.candidate_queue.cand_data[16]$_DFF_P_/CLK at 1.225, mean 1.29   (after)
   port_skew/func/SS/clk | 0.011294 ns (at most 0.04715), core_control.snapshot_sync.stage2/CLK at 0.176, mean 0.1873   (ASAP7)
   setup/func/slow_1p08V_125C | 0.18969 ns (at least 0), core.candidate_queue.rank_index[22]$_DFF_P_/Q to core.candidate_queue.slot_store[1][5][6]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C | 0.079557 ns (at least 0), core_reset_sync.sync.stage1/Q to core_reset_sync.sync.stage2/D

The new placement costs setup slack. The worst path is still in the candidate queue, as before
(``rank_index[13]`` to ``slot_store[0][5][3]`` at 0.343 ns), but its cells now spread from
x = 710 to 1,060 um, far from the corner. The ASAP7 layout is unchanged, and its final DEF is the
one that the last whole sign-off judged, bit for bit.

.. list-table::
   :header-rows: 1

   * - figure
     - gadwall_ihp, layout-2
     - gadwall_ihp, layout-3
     - gadwall_asap7, both runs
   * - gcell edges over capacity at global route
     - 1, by one track
     - 0
     - 0
   * - router markers after the first pass, passes to clean
     - 422, 6
     - 458, 5
     - 3,496, 6
   * - setup WNS (func, slow)
     - +0.343 ns
     - +0.190 ns
     - +49.5 ps
   * - hold WNS (fast)
     - +0.062 ns
     - +0.080 ns
     - +8.8 ps
   * - port registers from the mean (bound)
     - 0.102 ns (0.3)
     - 0.065 ns (0.3)
     - 11.3 ps (47)
   * - tree skew by the builder, ``clk``
     - 138.8 ps
     - 101.1 ps
     - 18.5 ps
   * - cells, fill aside
     - 36,200
     - 36,056
     - 28,479
   * - cell area with taps
     - 693,544 um2
     - 695,033 um2
     - 4,660 um2
   * - utilization of the core L
     - 62.1%
     - 62.3%
     - 62.4%
   * - wire length
     - 2,468,341 um
     - 2,443,807 um
     - 205,082 um

Layout-3 was built from synthesis in a build folder of its own, from commit faba91c with the
changes above, and judged with ``signoff run signoff/LEVEL.toml --only
slack,clocks,electrical,routing`` (each check passed on both kits) and, on IHP, ``--only
antenna,placement``. The floorplan check of the final DEF passed all nine items on both kits. The
layout-2 figures come from signoff-2. DRC, LVS, IR drop, power, equivalence, the scan shift
simulation and the views were not run on layout-3, and the default build folder still holds
layout-2. The flow's count of edges over capacity after the repair at global route reads the
report of the first route again, since the incremental route writes none of its own, so in
layout-2 its second count of 1 was not a new measurement.
