Tie cells on IHP
================

Every IHP flop has a reset pin, so synthesis ties the pin of each flop without a reset to one ``sg13g2_tiehi``, 6,466 pins on one net. Global placement's timing repair then fanned that net out through trees of buffers and inverters, and release 1.1 sized every cell of those trees up to the strong cell, because sign-off holds every pin to the 0.64 ns slew limit at the slow corner. Release 1.2 gives the tied pins ties of their own near their loads, as the scan data pins already had, with no buffer behind any tie.

Change
------

Placement finds each tie cell with more loads than the kit's fanout limit (8 on IHP, none given on ASAP7). Global placement and its repair run as in release 1.1, so that every other cell keeps its place. Then each last buffer or inverter of the tree, the one that drives the tied pins themselves (at most 8 of them, by the same fanout limit), gives way to a tie cell of the constant that it drove, at its own place and on its own net. The cells above it go, with their wires. A buffer that drives a port stays, since sign-off wants one at every port. The new tie nets are kept from later repair, and the route stage's resizing loop and its settings are gone. On IHP this took out 1,132 tree cells and put in 1,059 ties. On ASAP7 no tie is over a limit, and both ASAP7 layouts came out byte for byte as before.

The layout check now fails on any buffer or inverter behind a tie cell. It failed on the release 1.1 layout (1,163 cells behind 2 ties) and passes on release 1.2's, with the two buffers of the constant ports ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` aside.

The first trial (ties-1) kept the tie net whole through global placement and split it by tiles of 40 um, as the scan tie is split. Its layout failed sign-off's slew limit on one input wire (0.662 ns against 0.64), which the flow's own extraction read at 0.589 ns. Sign-off extracts IHP's slow corner at maximum RC and the fast one at minimum, about 12% more and less capacitance than the platform's one set of rules, which the views already allowed for. The flow's own timing of routed wires now does the same on IHP, so the ECO round sees what sign-off reads.

.. list-table:: gadwall_ihp, release 1.1 (release-2) against release 1.2 (release-4)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - tie cells in the final layout
     - 2
     - 1,057
   * - buffers and inverters behind ties
     - 1,163
     - 0 (2 port buffers aside)
   * - placed cells
     - 38,643
     - 38,741
   * - cell area with taps
     - 729,046 um2
     - 719,665 um2
   * - routed wire
     - 2,493,300 um
     - 2,480,400 um
   * - setup slack, slow corner
     - +0.645 ns
     - +0.508 ns
   * - hold slack, fast corner
     - +0.069 ns
     - +0.052 ns
   * - power at the workload
     - 34.62 mW
     - 35.12 mW
   * - of which the clock network
     - 8.51 mW
     - 9.09 mW
   * - global-route overflow
     - 1 gcell edge
     - none

The tie nets never switch, so the ties save only the leakage and area of the removed cells. The power at the workload rose instead, by 0.50 mW, and the clock network alone by 0.58 mW: the tree that the tree builder made on this placement came out longer, with a latency at the slow corner of 1.41 to 1.50 ns against 1.28 to 1.39 ns in the layout of ties-4. Setup fell from +0.645 to +0.508 ns and hold from +0.069 to +0.052 ns with the new tree. All stay well inside their limits (38.9 mW and 0 ns). We did not try to win the clock power back in this release.

Global-route overflow
---------------------

Release 1.1's layout ended global routing with one gcell edge a track over capacity at the notch's inner corner, and the third density cap of trial side-1 cleared it. The first ways of placing the ties each moved the placement, and one to three edges went a track over again (23 tracks of use against 22 horizontally, 19 against 18 vertically). The edges sat in the east arm, at x 950 to 1000 um and y 367 to 425 um, where the row bands of the east bins cross a TopMetal1 strap column whose via stacks take part of the horizontal capacity, or at the notch corner.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - placement of the ties
     - edges over after global routing
   * - ties-1
     - tie net kept whole through global placement, split by 40 um tiles
     - 1, at (950, 381)
   * - ties-2
     - as ties-1, split by halving the pins across the wider side
     - 3, at x 950 to 957
   * - ties-3
     - global placement as in release 1.1, trees taken out after it, pins split by halving
     - 2, at x 986 to 1000
   * - ties-4
     - as ties-3, with a 40% density cap on the east-arm box 940 to 1010 by 355 to 435 um
     - 1, at (770, 648), the west edge of the notch corner's caps
   * - ties-5
     - global placement as in release 1.1, each last tree cell replaced by a tie in place, no extra cap
     - none

ties-5 changes nothing above the last level of the trees and adds no wire below it, so every net that the placement had kept is routed as before and only the tree's upper nets are gone. Release 1.2 uses it.
