Tie cells on IHP
================

Every IHP flop has a reset pin, so synthesis ties the pin of each flop without a reset to one ``sg13g2_tiehi``, 6,466 pins on one net. Global placement's timing repair then fanned that net out through trees of buffers and inverters, and release 1.1 sized every cell of those trees up to the strong cell, because sign-off holds every pin to the 0.64 ns slew limit at the slow corner. Release 1.2 takes the trees out and gives the tied pins ties of their own near their loads, as the scan data pins already had.

Change
------

Placement finds each tie cell with more loads than the kit's fanout limit (8 on IHP, none given on ASAP7). After global placement it walks the tree that repair hung on the tie, takes out every buffer and inverter, and notes the constant that each end pin needs. The end pins of each constant are then split in halves across the wider side of their spread until each half fits one tie, and each tie stands at the centre of its pins. The new nets are kept from later repair. A buffer that drives a port stays, since sign-off wants one at every port. The route stage's resizing loop and its settings are gone. The layout check now fails on any buffer or inverter behind a tie cell. It failed on the release 1.1 layout (1,163 cells behind 2 ties) and passes on release 1.2's (812 ties, the two buffers of the constant ports ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` aside). On ASAP7 no tie is over a limit, and both ASAP7 layouts came out byte for byte as before.

The first trial kept the tie net whole through global placement and split it by tiles of 40 um, as the scan tie is split. Its layout failed sign-off's slew limit on one input wire (0.662 ns against 0.64), which the flow's own extraction read at 0.589 ns. Sign-off extracts IHP's slow corner at maximum RC and the fast one at minimum, about 12% more and less capacitance than the platform's one set of rules, which the views already allowed for. The flow's own timing of routed wires now does the same on IHP, so the ECO round sees what sign-off reads.

.. list-table:: gadwall_ihp, release 1.1 (release-2) against release 1.2 (signoff-7)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - tie cells for the reset pins
     - 1
     - 809 tie-high and 3 tie-low
   * - buffers and inverters behind ties
     - 1,163
     - 0 (2 port buffers aside)
   * - placed cells
     - 38,643
     - 38,215
   * - cell area with taps
     - 729,046 um2
     - 716,031 um2
   * - routed wire
     - 2,493,300 um
     - 2,442,730 um
   * - setup slack, slow corner
     - +0.645 ns
     - +0.693 ns
   * - hold slack, fast corner
     - +0.069 ns
     - +0.086 ns
   * - power at the workload
     - 34.62 mW
     - 34.59 mW

The tie nets never switch, so the power falls only by the leakage and the idle clock load of the removed cells. What the change buys is area, wire and the slack that the strong tree cells took from their neighbours.

Global-route overflow
---------------------

Release 1.1's layout ended global routing with one gcell edge a track over capacity at the notch's inner corner, and the third density cap of trial side-1 cleared it. With the ties, one to three horizontal edges went a track over again, each 23 tracks of use against 22. The edges sat in the east arm, at x 950 to 1000 um and y 367 to 425 um, where the row bands of the east bins cross a TopMetal1 strap column, whose via stacks down to Metal1 take part of the horizontal capacity in every row.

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
     - as ties-1, split by halving
     - 3, at x 950 to 957
   * - ties-3
     - global placement as in release 1.1, trees taken out after it, split by halving
     - 2, at x 986 to 1000
   * - ties-4
     - as ties-3, with a 40% density cap on the east-arm box 940 to 1010 by 355 to 435 um
     - 1, at (770, 648), the west edge of the notch corner's caps

Release 1.2 keeps ties-4. Its one edge is a track over at the notch's inner corner, and detailed routing finishes it with no rule fault, as in release 1.1. We did not try more caps, since each only moved the edge. The open points of the release record say so.
