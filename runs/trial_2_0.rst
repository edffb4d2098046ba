Release 2.0 trial: bin-group gates and base-layer spares
========================================================

The trial answers the plan of release 2.0 (specification, section Release 2.0 plan) with measured figures before the testbench is fixed. The gating RTL of the trial is kept in ``tests/cases/gating_trial/rtl`` and does not go into ``rtl/`` in this step. Two defines of a level's design file select the grouping: ``GADWALL_BIN_GROUPS`` (1, 2, 4 or 8) and ``GADWALL_ROW_GATE`` (group gates below the kept row gate, or in its place). Below, g1 is the row gate (the RTL of ``main``), gG replaces the row gates by G group gates, and gGr keeps the row gate above G group gates.

Runs
----

* gating-1: ``make synth``, then ``make cts`` (floorplan, placement, stitching, tree stage) of each grouping on each level at three or four threads, with a copy of the design file per grouping, in a scratch build folder. The pins were still placed by the pin placer on ``gadwall_asap7`` and ``gadwall_ihp``, since the trial ran before the pin reference. The power estimate follows ``scripts/power_estimate.py`` on release-5's sign-off runs, with the open edges counted in the workload run and the tree below each row gate measured cell by cell.
* spares-1: spare groups on grids of several pitches, planned on release-5's final DEFs and placed into the placed databases of ``main`` (``flow/lib/spares.tcl``, driven by ``scripts/spare_trial.tcl``; neither is part of the flow yet). The IHP placement with its spares was taken through routing once.

Synthesis (gating-1)
--------------------

.. list-table:: Cells and area added against the RTL of ``main`` (g1)
   :header-rows: 1

   * - grouping
     - ``gadwall_asap7``
     - ``gadwall_ihp``
     - ``gadwall_asap7_fast``
   * - g1
     - 25,886 cells, 3,902.5 um2
     - 30,968 cells, 557,461.6 um2
     - 25,748 cells, 3,908.9 um2
   * - g2 (16 gates)
     - +53, +10.3 um2
     - +60, +728 um2
     - +207, +16.8 um2
   * - g2r (32 gates)
     - -40, +9.9 um2
     - +453, +4,240 um2
     - +203, +17.0 um2
   * - g4 (48 gates)
     - +9, +21.1 um2
     - +291, +3,839 um2
     - +237, +27.3 um2
   * - g4r (64 gates)
     - -34, +18.0 um2
     - +538, +5,435 um2
     - +211, +31.0 um2
   * - g8 (112 gates)
     - +138, +35.9 um2
     - +249, +4,590 um2
     - +437, +49.7 um2
   * - g8r (128 gates)
     - +136, +38.5 um2
     - +495, +6,477 um2
     - +453, +53.6 um2

No flop is added. On ASAP7 each gate is an ICGx1 (0.262 um2) with one AO221 or OA331 for its enable. On IHP the enable cells include the buffers that the kit's fanout limit of 8 puts on the clear and set nets, so IHP adds two to three times the gates' own area. Synthesis scatters by about 8 um2 on ASAP7 and 1,500 um2 on IHP between neighbouring groupings.

Area and the tree stage (gating-1)
----------------------------------

.. list-table:: Start share, and the routed room left with release 1.3's spare area (tree stage plus release-5's growth after it)
   :header-rows: 1

   * - level, grouping
     - start
     - tree stage
     - routed room left
   * - ``gadwall_asap7`` g1
     - 58.55%
     - 65.29%
     - 4.6 um2
   * - ``gadwall_asap7`` g2
     - 58.69%
     - 65.13%
     - 16.3 um2
   * - ``gadwall_asap7`` g2r
     - 58.68%
     - 65.72%
     - -27.4 um2
   * - ``gadwall_asap7`` g4
     - 58.84%
     - 65.48%
     - -9.3 um2
   * - ``gadwall_asap7`` g4r
     - 58.79%
     - 65.44%
     - -6.5 um2
   * - ``gadwall_ihp`` g2
     - 58.42%
     - 64.62%
     - 10,184 um2
   * - ``gadwall_ihp`` g4r
     - 58.84%
     - 65.04%
     - 5,443 um2
   * - ``gadwall_ihp`` g8
     - 58.76%
     - 65.32%
     - 2,371 um2
   * - ``gadwall_ihp`` g8r
     - 58.93%
     - 65.94%
     - -4,567 um2
   * - ``gadwall_asap7_fast`` g8r
     - 59.36%
     - 65.32%
     - 271.6 um2

The row gate alone on ``gadwall_asap7`` ended its tree stage 12.5 um2 above release-5's, so the layout's own scatter is as large as the ASAP7 budget being judged. On ASAP7 a group gate drives its flops through fewer buffers, and with 8 groups it drives its 24 flops itself, so the tree shrinks by about as much as the gates add (grade g8r: gates +41.0 um2, tree -38.7 um2). On IHP the builder balanced the deeper branches of g8r with 146 buf_16 where g1 has 19, which alone puts g8r over the routed bound.

At the tree stage all 3,072 accumulator flops are in their slices on every trial (floorplan check). The enable timing, the gates' places and the trees per leaf are in the specification's plan, from the same runs. The far group gates of IHP g4r read -0.260 ns at placement, with ideal clocks less the row gate's early arrival, and +1.209 ns once the tree stage had buffered the ``clear`` net. The kept row gate cost 98 hold buffers (7.1 um2) on ``gadwall_asap7`` g2r.

Power estimate (gating-1)
-------------------------

A row opens for 13.08 edges of 40 in the workload, and its flops are clocked on 0.597, 0.352 and 0.218 of those edges with 2, 4 and 8 groups. Sets into one row hit 1.18 groups of 4 and 1.22 of 8 on average, fewer than the 1.6 that the power record assumed, because a track's hits fall in one or two neighbouring bins and both lanes set together in only 26% of set edges. Clocked power below the row gates in release-5 is 2.022 mW on ``gadwall_asap7``, 10.670 mW on IHP and 2.318 mW on the grade. The savings per grouping, by the estimate and priced on the trial's own trees, are in the specification's plan. ``make power-units`` on release-5's IHP run refuses an antenna cell whose internal power is reported as -3.9e-13 W, so the IHP figures come from a copy of its instance report with that value set to zero. That fault of ``scripts/power_units.py`` was mended later (power record, section Antenna diodes in the instance report).

Proofs (gating-1)
-----------------

The accumulator miter of the gating proofs, with the nested fold and the release defines at 1.3, proved g4 in 417 s and g8r in 424 s, and gave counterexamples for the group clear term removed (2 s), the lane 1 term removed (384 s) and wrong bits of ``set_bin`` (465 s) on g4, and for the row gate's clear term removed on g8r. A mutant that holds a group enable open was proved harmless in 452 s. The roll-in script in reset mode proved g4r on IHP, g8r on the grade, g2 and g1 on ``gadwall_asap7`` equal to release 1.3's patched RTL in about 10 s each, and each planted clear or lane fault gave a difference at ``cand_data`` within 55 to 77 s.

Coverage and mutants on the trial (gating-1)
--------------------------------------------

Sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` ran on ``gadwall_asap7_fast`` with 8 groups below the row gate and the testbench of release 2.0: 12 of 12 runs, 100% of lines and branches, and 27 of 30 (90.0%) and 17 of 20 (85%) mutants, against bars of 26 and 14. The survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 8
     - clock pin of bank 9's row gate inverted
     - The bank then loads half a cycle early, from set registers that are already stable, and the masks are read many cycles later, so no port sees it. No port-level test can answer it. Sign-off's clock and timing checks of the layout see a gate clocked from the wrong edge.
   * - 11, 22, 100
     - lane, scanner and peak gate enables held open
     - They only keep a gate open and change no output. The gating proofs prove the same change of mutant 11 and 22 harmless (``make prove-gating``).
   * - 94, 105
     - candidate queue entry and slot hits
     - The queue survivors of earlier releases, proved unable to lose a write (testbench record, section Proof harness).

The same runs on ``gadwall_ihp`` and ``gadwall_asap7`` with 4 groups below the row gate also gave 12 of 12 runs and 100% of lines and branches, with 28 of 30 and 16 of 20 (IHP) and 27 of 30 and 16 of 20 (``gadwall_asap7``) mutants. Every group-enable mutant drawn in the three runs was stuck at 0 or inverted and was caught, mostly by the framing run. None held a gate open, so none was replaced as proved. Mutant 8 (a row gate's clock pin inverted) is the one new survivor, on the ASAP7 levels, and the clock-polarity check now answers it (checks record, section Clock polarity of the accumulator).

Spares (spares-1)
-----------------

Reach is measured from each of the 6,466 registers to the centre of its nearest group. The same script on release-5's ECO DEFs gives release 1.3's islands as the ECO record has them.

.. list-table::
   :header-rows: 1

   * - level, grid
     - groups, cells, area
     - start / routed share, release-5 placement
     - reach, worst / 95%
   * - ``gadwall_asap7``, release 1.3 islands
     - 7, 217, 18.78 um2
     -
     - 39.4 / 29.7 um
   * - ``gadwall_asap7``, 50 um half groups
     - 6, 108, 9.45 um2
     - 58.68% / 65.65%
     - 26.7 / 22.1 um
   * - ``gadwall_asap7``, 40 um half groups
     - 8, 144, 12.60 um2
     - 58.72% / 65.69%
     - 22.2 / 18.8 um
   * - ``gadwall_asap7``, 36 um half groups
     - 11, 198, 17.32 um2
     - 58.78% / 65.75%
     - 18.7 / 15.7 um
   * - ``gadwall_ihp``, release 1.3 islands
     - 7, 434, 4,445 um2
     -
     - 522.4 / 385.4 um
   * - ``gadwall_ihp``, 400 um half groups
     - 11, 341, 3,493 um2
     - 58.59% / 64.79%
     - 231.8 / 193.9 um
   * - ``gadwall_ihp``, 300 um half groups
     - 18, 558, 5,715 um2
     - 58.79% / 64.99%
     - 177.9 / 149.9 um
   * - ``gadwall_ihp``, 400 um whole groups
     - 11, 682, 6,985 um2
     - 58.91% / 65.10%
     - 231.8 / 193.9 um

Placed into ``main``'s placement after detailed placement, the groups moved no other cell. Their cells spread over at most 3.2 um (``gadwall_asap7``), 3.8 um (grade) and 59.8 um (IHP, where free sites are scattered at 63% density), with centres within 6.4 um of the plan, and the reach as placed is 22.2 / 18.7, 22.5 / 18.8 and 180.1 / 150.5 um. Fixed before global placement, the place stage stops on its own setup check ("8 unclocked register/latch pins", the spare flops), and with those pins left out of that check the groups gave another placement: 19 ps less setup at placement on the grade, 0.23 ns less and 1,100 um2 more repair on IHP.

The IHP placement with the 300 um grid went through the rest of the flow: the same scan chains, 0 overflow, 0 antenna and 0 rule faults from the router, +0.473 ns setup and +0.063 ns hold at the route stage, and 35.090 mW at the workload in sign-off's power step against 35.246 mW without spares. The floorplan check counted "18 spare flops" and passed, and the clock-slew check left the 18 unclocked spare flops out and passed after the tree and after routing. Sign-off's other steps, the scan simulation and the four-state run were not run on that layout.

All three levels were then taken through routing with their grids: every spare kept its place, routing ended with 0 overflow and 0 antenna and rule faults, the floorplan and layout checks passed 9 of 9 (8, 8 and 18 spare flops), the clock-slew check 4 of 4 after the tree and after routing, and the layout targets 12 of 12 on both ASAP7 levels. ``gadwall_asap7`` routed at 65.69% of the L without the grid and 65.87% with it.

On the IHP layout with spares and on ``main``'s own IHP layout without spares, the layout targets failed in two steps: release-ties (the placement repair had merged the release ties, fixed since in placement) and tie-cones, with 15 buffers and inverters behind tie cells. The second is open for the next release's layout.
