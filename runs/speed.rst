Speed grade at 1.2 GHz
======================

``gadwall_asap7_fast`` is ``gadwall_asap7`` closed at a 0.833 ns core clock on the same outline and pins (specification, section Speed grade). This record holds the estimate made before any change, the choice that followed, and the grade's figures.

Estimate
--------

Run speed-est took the release 1.1 RTL (f1dcbef, unchanged) through synthesis, the floorplan with the pins of ``gadwall_asap7``'s abstract, placement, scan stitching and the clock tree, all on the grade's own constraints, and timed it at global route (``make path-classes LEVEL=gadwall_asap7_fast``, which routes the tree stage's database globally, estimates its wires from the guides and groups the setup endpoints by pipeline stage, unit and register). Synthesis built 25,732 cells against 25,811 for ``gadwall_asap7`` and reported the 833 ps met by 2 ps on its own layout estimate, with 2.7% SLVT cells. Global routing had no overflow.

No class fails. The classes nearest the clock, with "near" counting the endpoints below 50 ps and the depth counting cells between the two registers:

.. list-table:: Path classes at global route, speed-est
   :header-rows: 1
   :widths: 30 8 8 10 8 36

   * - class
     - ends
     - near
     - worst
     - depth
     - worst path
   * - row slice, lane 1 difference
     - 304
     - 3
     - +27.8 ps
     - 19
     - front1.offset to slice difference, 8 FA and 3 MAJ (395 ps of 725)
   * - row slice, lane 0 difference
     - 304
     - 7
     - +30.9 ps
     - 21
     - front0.step to slice difference, 9 FA and 2 MAJ (422 ps of 728)
   * - candidate queue, fill count
     - 9
     - 1
     - +46.1 ps
     - 16
     - peak flags through an OR and AND-OR tree, 4 OR2 and 2 AO32
   * - candidate queue, rank index
     - 89
     - 0
     - +54.3 ps
     - 14
     - peak flags to rank compare
   * - core control, dropped counter
     - 32
     - 0
     - +70.1 ps
     - 16
     - 32-bit increment
   * - row scanner, next counts
     - 96
     - 0
     - +75.1 ps
     - 11
     - row select to the three-row counts

At placement, with ideal clocks, the same two slice classes led at +41.3 and +45.9 ps, and every other class had 76 ps or more. The difference path is the one the plan expected: ``offset - ROW * step`` as a ripple of full-adder carries, 19 to 21 cells and about 0.72 ns from the launching clock pin at SS. It closes because synthesis mapped the carry cells of its worst rows to SLVT and LVT and sized them, and because the tree keeps the slice registers' clock 30 ps ahead of the front end's only partly (19.5 ps of it is common path and is given back as reconvergence pessimism).

Choice
------

With no failing class at global route, none of the planned fixes was justified:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - fix
     - expected gain and cost
     - taken
   * - prefix or carry-select sum in the slices
     - five prefix levels in place of about 13 carries of 30 ps, an estimated 200 ps on the difference class, for 40 to 60 um2 in the 22 slices whose product has two or more terms, behind a per-level wrapper
     - no, the class has +27.8 ps
   * - scripted SLVT stage
     - about a fifth of the moved cells' delay at SS, with their leakage up several times
     - no, no path misses
   * - floorplan and placement
     - the front ends already sit beside the slice column
     - no
   * - gate sizing
     - done by the flow's repair at every stage
     - as on the released levels
   * - useful skew on the slice registers
     - up to the 10 ps of net skew against the difference path
     - no

The grade therefore uses the release 1.1 RTL unchanged, and its flow folder takes every setting of ``gadwall_asap7`` except the clock grade, the pins and the utilization bounds. No RTL change means that nothing has to be proved against release 1.1 for the grade, and the released levels keep their netlists.

Layout and sign-off
-------------------

Run speed-1 took the grade to GDS with ``make gds LEVEL=gadwall_asap7_fast``, and signoff-fast-1 is a whole sign-off run of it (``signoff run signoff/gadwall_asap7_fast.toml``). Every check passed except ``record``, which fails until the level's row is in runs/signoff.csv. The grade's layout did not change after that: signoff-7 recorded the same figures from a final DEF with the same SHA-256, and the release runs release-3 and release-4 repeated them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``gadwall_asap7`` (release-2)
     - ``gadwall_asap7_fast`` (signoff-fast-1)
     - limit
   * - setup slack, SS, functional
     - +64.4 ps
     - +34.9 ps
     - >= 0
   * - hold slack, FF, functional / shift
     - +6.8 ps
     - +9.2 ps / +9.6 ps
     - >= 0
   * - power at the workload
     - 7.46 mW at 1.06 GHz
     - 8.53 mW at 1.2 GHz
     - <= 8.91 mW
   * - energy per cycle
     - 7.04 pJ
     - 7.11 pJ
     -
   * - leakage at TT
     - 0.019 mW
     - 0.022 mW
     -
   * - SLVT share after routing
     - 2.4%
     - 3.0% (959 of 32,120)
     - <= 35%
   * - synthesized / placed cells
     - 25,811 / 31,933
     - 25,732 / 32,120
     -
   * - share of the L, start / routed
     - 58.6% / 65.5%
     - 58.7% / 66.2%
     - <= 63% / <= 70%
   * - static drop, worst rail
     - 0.28%
     - 0.38%
     - <= 2%
   * - clock skew / slowest clock pin (TT)
     -
     - 27.0 ps / 37.9 ps
     -

After routing, on the flow's own extraction of the final layout (``make path-classes CLASS_STAGE=eco``), the classes kept their order and moved by a few picoseconds: the row slice's difference stage at +29.8 and +31.3 ps with 3 and 8 endpoints below 50 ps, the queue's fill count at +47.8 ps, its rank index at +57.8 ps, and the dropped counter at +74.1 ps. Sign-off, on its own extraction, reads the worst at +34.9 ps, on ``front1.offset[4]`` to ``slice[12].lane1_slice.difference[16]``.

The layout check puts the routed share at 66.2% with taps and fill aside, and the flow's own count at 65.8%. The SLVT cells are those that synthesis chose by timing and repair kept, since the grade has no SLVT stage, and hold at the fast corner was met with them in place. Our own checks passed on the grade: scan shift 8 of 8 chains, four-state start-up of RTL and netlist 9 of 9 each, floorplan check 9 of 9 with all 3,072 accumulator flops in their slices, layout targets, view check 59 of 59 and footprint check 217 of 217 items.
