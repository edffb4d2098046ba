Runs
====

Each row is a run that decided something, with the stage it reached and its main figures. Slack is the worst over the slow, typical and fast corners and both modes, at the stage's own timing (estimated wires before routing, extracted wires from sign-off after it). The record of each run is in the file named in its row.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - synth-rows
     - both
     - synthesis at 12 to 16 rows
     - ASAP7 -8.6 ps, IHP -0.49 ns (synthesis estimate, ideal clocks)
     -
     -
     -
     -
     - 25,138 and 30,642 cells at 16 rows
     - synthesis.rst
   * - place-1
     - gadwall_asap7
     - global placement
     - +81.2 ps
     - 0
     -
     -
     -
     - 7,882 um2 L die, 60.5% placed
     - placement.rst
   * - place-1
     - gadwall_ihp
     - global placement
     - +0.637 ns
     - 0
     -
     -
     -
     - 1.152 mm2 L die, 60.6% placed
     - placement.rst
   * - layout-1
     - gadwall_asap7
     - routed GDS, sign-off of slack, clocks, electrical, layout
     - +47.7 ps
     - 0
     - +8.8 ps
     - 2 gcell edges
     - 0 router markers
     - 28,482 cells, 62.4% of the L
     - layout.rst
   * - layout-1
     - gadwall_ihp
     - routed GDS, sign-off of slack, clocks, electrical, layout
     - +0.343 ns
     - 0
     - +0.062 ns
     - 1 gcell edge
     - 0 router markers
     - 36,200 cells, 62.1% of the L
     - layout.rst
   * - signoff-1
     - gadwall_ihp
     - sign-off without the function group
     - +0.343 ns
     - 0
     - +0.062 ns
     - 0
     - 0 (DRC and LVS pass)
     - 0.694 mm2 of cells
     - signoff.rst
   * - signoff-1
     - gadwall_asap7
     - sign-off without the function group
     - +47.7 ps
     - 0
     - +8.8 ps
     - 0
     - 139 markers of two grid rules
     - 4,628 um2 of cells
     - signoff.rst
   * - layout-2
     - gadwall_asap7
     - routed GDS with the outline fixed at RTL freeze and eight-row grid via stacks
     - +42.1 ps (flow's extraction)
     - 0
     - +9.0 ps
     - 0
     - 0 router markers
     - 28,479 cells
     - layout.rst, section ASAP7 grid DRC
   * - layout-2
     - gadwall_ihp
     - routed GDS with the outline fixed at RTL freeze
     - +0.341 ns (flow's extraction)
     - 0
     - +0.062 ns
     - 1 gcell edge by one track
     - 0 router markers
     - 36,200 cells
     - layout.rst
   * - signoff-2
     - gadwall_asap7
     - whole sign-off of layout-2
     - +49.5 ps
     - 0
     - +8.8 ps
     - 0
     - 0
     - 4,629 um2 of cells
     - signoff.rst, section Whole runs
   * - signoff-2
     - gadwall_ihp
     - whole sign-off of layout-2, every check passed
     - +0.343 ns
     - 0
     - +0.062 ns
     - 0
     - 0
     - 693,544 um2 of cells
     - signoff.rst, section Whole runs
   * - signoff-3
     - gadwall_asap7
     - whole sign-off, OPEN on the minimum-length reset runs only
     - +49.5 ps
     - 0
     - +8.8 ps
     - 0
     - 0
     - 4,629 um2 of cells
     - signoff.rst, section Minimum-length core reset
   * - signoff-3
     - gadwall_ihp
     - whole sign-off, OPEN on the minimum-length reset runs only
     - +0.343 ns
     - 0
     - +0.062 ns
     - 0
     - 0
     - 693,544 um2 of cells
     - signoff.rst, section Minimum-length core reset
   * - fn-1
     - both
     - sign-off's function checks (lock, design, bench, coverage, mutants) at 53c008e, and gate-level runs (gs-1)
     -
     -
     -
     -
     -
     - coverage 100% lines and branches on both; mutants 96.7% / 85% (ASAP7), 100% / 85% (IHP); gate level 24 of 24 on both
     - resets.rst
   * - layout-3
     - gadwall_ihp
     - routed GDS with the density cap at the notch corner
     - +0.190 ns
     - 0
     - +0.080 ns
     - 0
     - 0 router markers
     - 36,056 cells
     - layout.rst, section Global-route overflow and port-register spread
   * - signoff-4
     - both
     - closing run from a clean clone at 3340f8f (slave readies masked by reset, layout-4): SIGNOFF PASS on both, own four-state check failed on scan_out
     - +77.6 ps / +0.324 ns
     - 0
     - +6.6 ps / +0.052 ns
     - 0
     - 0
     - 28,102 / 35,981 cells placed
     - signoff.rst, section Closing runs
   * - signoff-5
     - both
     - closing run from a clean clone at f5cc8d1 (chains end on reset flops, layout-5): SIGNOFF PASS on both and every own check passed
     - +27.2 ps / +0.103 ns
     - 0
     - +7.9 ps / +0.048 ns
     - 0
     - 0
     - 4,595 um2 / 693,670 um2 of cells
     - signoff.rst, section Closing runs
   * - release-1
     - both
     - release 1.0 at 1aca42a from a clean clone: make signoff with --release, SIGNOFF PASS on both, every own check and the view check passed
     - +27.2 ps / +0.103 ns
     - 0
     - +7.9 ps / +0.048 ns
     - 0
     - 0
     - 4,595 um2 / 693,670 um2 of cells
     - release.rst
   * - gating-1
     - both
     - unit clock gates, layout and whole sign-off: power 7.25 mW and 34.93 mW; failed on sign-off's RTL reader (slot banks read as a memory) and the new slew limits, which the layout had not been built with
     - +65.0 ps / +0.071 ns
     - 0
     - +6.2 ps / +0.064 ns
     - 0 / 5 gcell edges
     - 0
     - 28,140 / 36,228 cells
     - power.rst, section Steps
   * - gating-2
     - both
     - slot banks as registers, write response ungated, transition limits: SIGNOFF PASS on ASAP7 but for the record; 25 tie pins over the slew limit on IHP
     - +64.4 ps / +0.449 ns
     - 0
     - +6.8 ps / +0.067 ns
     - 0 / 1 gcell edge
     - 0
     - 31,933 / 39,171 cells
     - power.rst, section Steps
   * - signoff-6
     - both
     - IHP tie trees sized up; make signoff with --record at d8f0d2c: SIGNOFF PASS on both, every own check passed, power 7.46 mW and 34.6 mW
     - +64.4 ps / +0.645 ns
     - 0
     - +6.8 ps / +0.069 ns
     - 0 / 1 gcell edge
     - 0
     - 31,933 / 38,643 cells
     - power.rst, release.rst
   * - gating-proofs
     - RTL
     - ``make prove-gating`` with the proofs of adfaffd on the RTL of release 1.1: core front end, accumulator, scanner with peak finder, candidate queue, core control and configuration slave proved equal to release 1.0; reset term removed gives a counterexample for six gate kinds; survivors 11, 22, 99 and 105 proved equal
     -
     -
     -
     -
     -
     - 16 of 16 cases pass, 12 s to 8 min each
     - power.rst, section Proofs
   * - release-2
     - both
     - release 1.1 at f1dcbef from a clean clone: make signoff with --release, SIGNOFF PASS on both with the power goal, every own check and the view check passed
     - +64.4 ps / +0.645 ns
     - 0
     - +6.8 ps / +0.069 ns
     - 0 / 1 gcell edge
     - 0
     - 4,862 um2 / 729,046 um2 of cells
     - release.rst
   * - side-1
     - gadwall_ihp
     - trial after release 1.1: a third density cap on the southwest square of the notch's inner corner, to routing; not adopted
     - +0.673 ns (flow's extraction)
     - 0
     - +0.078 ns
     - 0
     - 0 router faults
     - 38,577 cells
     - release.rst, section Open points
   * - speed-est
     - gadwall_asap7_fast
     - release 1.1 RTL at 0.833 ns through the clock tree, timed at global route and grouped into path classes
     - +27.8 ps (row slice difference)
     - 0
     -
     - 0
     -
     - 25,732 synthesized cells
     - speed.rst, section Estimate
   * - speed-1
     - gadwall_asap7_fast
     - GDS, the grade's first layout, no change to RTL or settings beyond the grade's own
     - +29.8 ps (flow's extraction)
     - 0
     - +9.6 ps
     - 0
     - 0 router faults
     - 31,722 cells, 65.8% of the L
     - speed.rst, section Layout and sign-off
   * - signoff-fast-1
     - gadwall_asap7_fast
     - whole sign-off of speed-1: every check passed but ``record``, which needs the level's row
     - +34.9 ps
     - 0
     - +9.2 ps
     - 0
     - 0
     - 4,915 um2 of cells, 8.53 mW
     - speed.rst, section Layout and sign-off
   * - ties-1
     - gadwall_ihp
     - GDS, tie net kept whole through global placement and split by 40 um tiles, no tree behind any tie
     - +0.718 ns (flow's extraction)
     - 0
     - +0.078 ns
     - 1 gcell edge
     - 0 router faults; sign-off's slew limit missed on 2 pins (0.662 ns)
     - 719,693 um2 of cells, 34.89 mW
     - ties.rst
   * - ties-2
     - gadwall_ihp
     - to routing, as ties-1 with the ties split by halving
     - +0.425 ns (scaled extraction)
     - 0
     - +0.065 ns
     - 3 gcell edges
     -
     -
     - ties.rst, section Global-route overflow
   * - ties-3
     - gadwall_ihp
     - to routing, global placement as in release 1.1, tie trees taken out after it
     - +0.576 ns (scaled extraction)
     - 0
     - +0.069 ns
     - 2 gcell edges
     - 0 router faults
     - 38,670 cells
     - ties.rst, section Global-route overflow
   * - ties-4
     - gadwall_ihp
     - GDS, as ties-3 with a density cap on the east arm's congested box; kept for release 1.2
     - +0.638 ns (scaled extraction)
     - 0
     - +0.087 ns
     - 1 gcell edge, at the notch's inner corner
     - 0 router faults
     - 38,215 cells
     - ties.rst
   * - clock-slew
     - gadwall_asap7, gadwall_ihp
     - ``make check-clock-slew`` on trees built to loose targets (ASAP7 250 ps, IHP 1.0 ns with the weakest buffer): the check fails; on the normal trees it passes
     -
     -
     -
     -
     -
     - worst 90.6 ps and 0.566 ns on the loose trees
     - release.rst, section Release 1.2
   * - proofs-3
     - RTL
     - ``make prove-gating`` with the row order case, and ``make prove-slice-rows``
     -
     -
     -
     -
     -
     - 19 of 19 and 21 of 21 cases pass
     - release.rst, section Release 1.2
   * - ci-3
     - all three
     - ``make ci`` on a clean clone of 356fd08 with an empty HOME, the grade through global placement with the others
     -
     -
     -
     -
     -
     - 16 passed, 0 failed, 11 minutes
     - release.rst, section Release 1.2
   * - signoff-7
     - all three
     - ``make signoff SIGNOFF_FLAGS=--record`` for each level side by side on the design files of release 1.2: SIGNOFF PASS on all three, every own check passed, runs/signoff.csv recorded
     - +64.4 ps / +0.693 ns / +34.9 ps
     - 0
     - +6.8 ps / +0.086 ns / +9.2 ps
     - 0 / 1 gcell edge / 0
     - 0
     - 7.46 / 34.59 / 8.53 mW
     - release.rst, section Release 1.2
   * - release-3
     - all three
     - first release run of 1.2, at 75462ae from a clean clone: make signoff with --release for each level side by side, SIGNOFF PASS on all three with the power goals, every own check and the view check passed; IHP's global route still had one edge over, so the ties were redone and release-4 followed
     - +64.4 ps / +0.693 ns / +34.9 ps
     - 0
     - +6.8 ps / +0.086 ns / +9.2 ps
     - 0 / 1 gcell edge / 0
     - 0
     - 7.46 / 34.59 / 8.53 mW
     - release.rst, section Release 1.2
   * - ties-5
     - gadwall_ihp
     - GDS, global placement as in release 1.1, each last tie-tree cell replaced by a tie in place, no extra cap; kept for release 1.2
     - +0.443 ns (scaled extraction)
     - 0
     - +0.070 ns
     - 0
     - 0 router faults
     - 38,741 cells
     - ties.rst
   * - signoff-8
     - gadwall_ihp
     - ``make signoff LEVEL=gadwall_ihp SIGNOFF_FLAGS=--record`` on ties-5: SIGNOFF PASS, every own check passed, runs/signoff.csv recorded
     - +0.508 ns
     - 0
     - +0.052 ns
     - 0
     - 0
     - 719,665 um2 of cells, 35.12 mW
     - ties.rst
   * - release-4
     - all three
     - release 1.2 at 06a0962 from a clean clone: make signoff with --release for each level side by side, SIGNOFF PASS on all three with the power goals, every own check and the view check passed
     - +64.4 ps / +0.508 ns / +34.9 ps
     - 0
     - +6.8 ps / +0.052 ns / +9.2 ps
     - 0 / 0 / 0
     - 0
     - 7.46 / 35.12 / 8.53 mW
     - release.rst, section Release 1.2
   * - ci-4
     - all three
     - ``make ci`` on clean clones with an empty HOME at 0ca7080 and at accc4d7 (release 1.2's records)
     -
     -
     -
     -
     -
     - 16 passed, 0 failed each
     - release.rst, section Release 1.2
   * - clock-tree
     - gadwall_ihp
     - final layouts of releases 1.1 (rebuilt from f1dcbef), 1.1 with the notch cap alone (83538e9) and 1.2; ``make clock-tree`` and sign-off's power alone
     - +0.556 / +0.457 ns on the named paths (flow extraction)
     -
     -
     -
     -
     - clock network 8.51 / 8.94 / 9.09 mW
     - clock_tree.rst
   * - eco-round-0
     - gadwall_asap7_eco
     - first ECO round, with a repair that reacted to a start path
     -
     -
     -
     -
     - 0 router faults
     - 401 hold buffers, 27 start cells resized, 66.2% of the L
     - eco.rst, section Trials
   * - eco-round-1
     - gadwall_ihp_eco
     - ECO round with the select on the read phase flop
     -
     -
     -
     -
     - 0
     - fanout repair split a start net
     - eco.rst, section Trials
   * - eco-trial-1
     - ECO levels
     - whole sign-off, stopped: cells and nets of one name
     -
     -
     -
     -
     -
     -
     - eco.rst, section Trials
   * - eco-trial-2
     - ECO levels
     - whole sign-off of the three ECO levels
     - +64.4 ps / +0.508 ns / +34.8 ps
     - 0
     - +6.8 ps / +0.052 ns / +9.3 ps
     - 0
     - 0
     - failed only frozen (fill exception) and record
     - eco.rst, section Trials
   * - eco-keepout
     - gadwall_ihp_eco
     - ECO round with Metal1 blockages near the new cells
     -
     -
     -
     -
     - 0
     - 190 other start nets rewired, as without
     - eco.rst, section Trials
   * - spare-faults
     - gadwall_asap7_eco
     - planted faults against the spare exemptions of our checks
     -
     -
     -
     -
     -
     - every fault caught, the clean copy passes
     - checks.rst
   * - bench-eco
     - ECO levels
     - ``--only design,bench``, coverage and mutants with the bench patch
     -
     -
     -
     -
     -
     - 12 of 12 runs each; on gadwall_asap7_eco 100% lines and branches, mutants 93.3% and 75%
     - eco.rst
   * - signoff-9
     - ECO levels
     - ``make signoff SIGNOFF_FLAGS=--record`` on the three ECO levels
     - +64.4 ps / +0.508 ns / +34.8 ps
     - 0 / 0 / 0
     - +6.8 ps / +0.052 ns / +9.3 ps
     - 0
     - 0
     - 7.46 / 35.13 / 8.53 mW; SIGNOFF PASS each
     - eco.rst
   * - release-5
     - all six
     - ``make -j3 signoff SIGNOFF_FLAGS=--release`` from a clean clone of 28c6aa6 (release 1.3)
     - +64.4 ps / +0.508 ns / +34.8 ps (ECO levels)
     - 0
     - +6.8 ps / +0.052 ns / +9.3 ps
     - 0
     - 0
     - 7.46 / 35.13 / 8.53 mW; SIGNOFF PASS on all six, own checks pass
     - release.rst, section Release 1.3
   * - ci-5
     - all six
     - ``make ci`` on a clean clone of 7a5f5a8 with an empty HOME
     -
     -
     -
     -
     -
     - 20 passed, 0 failed
     - release.rst, section Release 1.3
   * - rollin-1
     - all three
     - ``make prove-rollin`` on the release 2.0 RTL with the release at 1.3
     -
     -
     -
     -
     -
     - equal to release 1.3's patched RTL on each level, 6,498 registers paired; planted block-code bit caught
     - rollin.rst
   * - pins-1
     - all three
     - ``make place`` with pins from release 1.2's abstracts, then ``make check-pins``, the floorplan check, equivalence and the early sign-off
     -
     -
     -
     -
     -
     - 194 of 194 pins equal to release 1.2 on each level; scan netlist at 58.6% / 58.4% / 58.6% of the L
     - checks.rst
   * - gating-1
     - all three
     - synthesis and the tree stage of the bin-group gate trial, 2 to 8 groups with and without the row gate
     - see the trial record
     -
     - +73 ps / +0.42 ns or more on the group enables at the tree stage
     -
     -
     - +10 to +54 um2 (ASAP7), +728 to +6,477 um2 (IHP); savings 0.5 to 1.8 mW (ASAP7), 1.8 to 7.3 mW (IHP)
     - trial_2_0.rst
   * - spares-1
     - all three
     - spare grids placed after detailed placement, then routed; IHP clock-tree variants
     - +0.473 ns (IHP route stage, with spares)
     -
     - +0.063 ns
     - 0
     - 0
     - reach 22.2 / 180 um; IHP clock network 8.44 to 8.51 mW with buf_4 leaves
     - trial_2_0.rst
   * - bench-faults-1
     - gadwall_asap7
     - planted release, configuration-reset and six gating faults in copies, on the RTL of main and on three trial groupings
     -
     -
     -
     -
     -
     - every fault caught, baseline 16 of 16
     - bench.rst, section Release 2.0 testbench
   * - ci-6
     - all three
     - ``make ci`` on a clean clone of c34fbb1 with an empty HOME and environment
     -
     -
     -
     -
     -
     - 20 passed, 0 failed in 25 minutes; bench 12 of 12, coverage 100% / 100%, mutants 93.3% / 75% on each level
     - bench.rst, section Release 2.0 testbench
   * - ci-7
     - all three
     - ``make ci`` on a clean clone of 05a1133 with an empty HOME and environment
     -
     -
     -
     -
     -
     - 20 passed, 0 failed
     - bench.rst, section Release 2.0 testbench
   * - layout-4
     - all three
     - routed, release 2.0 at 3bb49f8 (flow timing)
     - +54.0 ps, +0.526 ns, +22.6 ps
     - 0
     - +8.5 ps, +0.073 ns, +6.8 ps
     - 0, 2 edges (one track each), 0
     - 0 router rule faults
     - 65.7%, 65.7%, 66.1% of the L with spares
     - release_2_0.rst
   * - signoff-10
     - all three
     - whole sign-off of layout-4; RTL did not elaborate (generate label ``bins``)
     - +62.3 ps, +0.584 ns, +33.0 ps
     -
     - +6.8 ps, +0.076 ns, +6.4 ps
     -
     - clean
     -
     - release_2_0.rst
   * - signoff-11
     - all three
     - whole sign-off of layout-4 with the labels renamed; all but the committed views and the record
     - as signoff-12
     -
     - as signoff-12
     -
     - clean
     -
     - release_2_0.rst
   * - leaf-1
     - gadwall_asap7
     - routed and power, BUFx4 tree leaves
     - +61.4 ps (flow)
     - 0
     - +7.9 ps (flow)
     - 0
     - 0
     - 4,906.4 um2 (4,906.0 without); not kept
     - release_2_0.rst
   * - overflow-1
     - gadwall_ihp
     - routed, Metal3 global-route adjustment 0.25
     - +0.581 ns (flow)
     - 0
     - +0.072 ns (flow)
     - 2 edges
     - 0
     - not kept
     - release_2_0.rst
   * - signoff-12
     - all three
     - SIGNOFF PASS with --record (80d6bb8, recorded at b563b6d)
     - +62.3 ps, +0.584 ns, +33.0 ps
     - 0
     - +6.8 ps, +0.076 ns, +6.4 ps
     -
     - clean
     - 7.568, 28.735, 6.834 mW
     - release_2_0.rst, power.rst
   * - bench-gated-1
     - all three
     - ``signoff run ... --only lock,design,bench,coverage,mutants`` and the RTL four-state run on the gated RTL; 3bb53bd stops at the design check (``bins`` is a keyword), figures from 645b022's RTL
     -
     -
     -
     -
     -
     - 12 of 12 runs, 100% / 100% on each level; mutants 90.0% / 75%, 93.3% / 75%, 90.0% / 75%; four-state 9 of 9
     - bench.rst, section Release 2.0 function checks
   * - polarity-1
     - all three
     - ``make check-clock-polarity`` on the synthesized and final netlists, and the trial's mutant 8 planted in copies (``tests/cases/clock_polarity``)
     -
     -
     -
     -
     -
     - 4 of 4 on every netlist; mutant 8 fails on bank 9 alone on each level (193, 197 and 201 faults)
     - checks.rst, section Clock polarity of the accumulator
   * - power-units-1
     - gadwall_ihp
     - ``make power-units`` on release-5's IHP run with negative internal power read as reported
     -
     -
     -
     -
     -
     - 35.1203 mW in all, the antenna diode among the other cells; 5 of 5 cases of ``tests/cases/power_units``
     - power.rst, section Antenna diodes in the instance report
   * - rollin-2
     - all three
     - ``make prove-rollin`` on the landed bank gates (645b022) with the release at 1.3: registers paired on ``gadwall_asap7``, from a 16-cycle reset on the two levels with group gates
     -
     -
     -
     -
     -
     - equal on each level; block code fault caught on each, the last group's clear term removed caught on ``gadwall_ihp`` and ``gadwall_asap7_fast``; 3 min 29 s
     - rollin.rst
   * - gating-proofs-2
     - RTL
     - ``make prove-gating`` on the landed bank gates (645b022): the accumulator proved for each of the three implementations, nested gates folded; every unit, reset term, bank gate fault, mutant and row order case rerun
     -
     -
     -
     -
     -
     - 28 of 28 cases pass in 61 min 53 s, accumulator 436 to 503 s
     - power.rst, section Proofs
   * - release-6
     - all three
     - ``make -j3 signoff SIGNOFF_FLAGS=--release`` from a clean clone of 202cfd3 (release 2.0)
     - +62.3 ps / +0.584 ns / +33.0 ps
     - 0
     - +6.8 ps / +0.076 ns / +6.4 ps
     - 0 / 2 edges / 0
     - 0
     - 7.57 / 28.74 / 6.83 mW; SIGNOFF PASS on all three, own checks pass, DEFs equal to signoff-12's
     - release.rst, section Release 2.0
   * - ci-8
     - all three
     - ``make ci`` on a clean clone of c92c730 with an empty HOME and environment
     -
     -
     -
     -
     -
     - 23 passed, 0 failed in 21 minutes (roll-in of every level with its faults, clock polarity, function checks)
     - release.rst, section Release 2.0
   * - eco-round-1
     - ECO levels
     - the release 2.1 round on each frozen final database, twice from the same start, before the bench patch landed
     - +272.6 ps / +2.502 ns / +194.4 ps (new paths, flow)
     - 0
     - +51.0 ps / +0.306 ns / +57.5 ps (new paths, flow)
     -
     - 0 router and antenna faults
     - 0 cells changed; 15 / 14 + 1 / 14 nets rerouted; the same DEF twice
     - eco_2_1.rst
   * - signoff-13
     - all six
     - the three release 2.0 levels rebuilt from an empty build folder with release-6's DEFs, the three rounds, views, whole sign-off and our own checks (``make signoff``)
     - +62.3 ps, +0.584 ns, +33.0 ps; ECO +62.3 ps, +0.584 ns, +32.5 ps
     - 0
     - +6.8 ps, +0.076 ns, +6.4 ps; ECO +6.5 ps, +0.076 ns, +6.4 ps
     -
     - clean
     - SIGNOFF PASS on the release 2.0 levels; ECO levels fail goals (cells added 1 / 1 / 1, removed 4 / 1 / 4, tool rows) and record (no rows yet); own checks pass on all six
     - eco_2_1.rst
   * - signoff-14
     - ECO levels
     - whole sign-off with ``--record`` and the tool rows in ``signoff/pending``
     - as signoff-13
     - 0
     - as signoff-13
     -
     - clean
     - SIGNOFF OPEN on each (goals: the tool rows), 7.569 / 28.738 / 6.835 mW; rows added to ``signoff.csv``
     - eco_2_1.rst
   * - sequence-faults-1
     - gadwall_asap7_eco
     - ``tests/cases/sequence_faults/plant.sh -j 3``: design and bench on copies of the patched sources
     -
     -
     -
     -
     -
     - clean copy 16 of 16 items; 8 of 8 faults fail the bench, the two model faults on the sequence check alone
     - eco_2_1.rst, section Checks of the ECO
   * - round-faults-1
     - gadwall_asap7_eco
     - ``tests/cases/eco_round/plant.sh`` on copies with ``gadwall_asap7``'s final layout
     -
     -
     -
     -
     -
     - clean copy 15 nets; 6 of 6 faults caught (four stop the round, one counted, one fails the rerouted-net check)
     - eco_2_1.rst, section Checks of the ECO
   * - eco-checks-1
     - gadwall_asap7_eco, gadwall_asap7_fast_eco
     - ``tests/cases/eco_checks/plant.sh`` on hand patches of each frozen final layout, run again on signoff-13's layouts
     -
     -
     -
     -
     -
     - 15 verdicts of 15 as expected on each level: the clean patch passes both checks and each of 11 planted faults fails its item
     - eco_2_1.rst, section Checks of the ECO
   * - release-7
     - all six
     - ``make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4`` from a clean clone of 8d61666 (release 2.1); ``gadwall_asap7``'s sign-off, killed by the kernel for lack of memory while CI ran beside it, was run again alone in the same build folder
     - +62.3 ps / +0.584 ns / +33.0 ps; ECO +62.3 ps / +0.584 ns / +32.5 ps
     - 0
     - +6.8 ps / +0.076 ns / +6.4 ps; ECO +6.5 ps / +0.076 ns / +6.4 ps
     - 0 / 2 edges / 0 (release 2.0's base layers)
     - 0
     - SIGNOFF PASS on the three release 2.0 levels (``gadwall_asap7`` on its rerun); the ECO levels fail only ``goals`` on the tool rows; record passes on all six; own checks pass; DEFs equal to release-6's and the working checkout's; 146 min
     - release.rst, section Release 2.1
   * - ci-9
     - all six
     - ``make ci`` on a clean clone of 8d61666 (the release commit) with an empty HOME and environment, beside release-7
     -
     -
     -
     -
     -
     - 28 passed, 0 failed in 54 minutes on a shared machine
     - release.rst, section Release 2.1
   * - ci-10
     - all six
     - ``make ci`` as ci-9, on the idle machine after release-7
     -
     -
     -
     -
     -
     - 28 passed, 0 failed in 39 minutes, 18 more than ci-8 (listed as open)
     - release.rst, section Release 2.1
   * - goals-retry-1
     - ``gadwall_ihp_eco``
     - ``signoff run --only frozen,goals`` on release 2.1's final layout, the tool rows tried again with the same sign-off version
     -
     -
     -
     -
     -
     - frozen 7 of 7 items, 0 changes; cells added 1 and removed 1 as before, so the two rows stay open
     - eco_2_1.rst, section ``frozen``'s figures
   * - ci-11
     - all six
     - ``make ci`` as ci-10 on a clean clone of e8acb4d, with the steps beside the six function checks at a lower priority
     -
     -
     -
     -
     -
     - 28 passed, 0 failed in 29 minutes, 8 more than ci-8 (listed as open)
     - release.rst, section Release 2.1
   * - ci-12
     - all six
     - ``make ci`` as ci-11 on a clean clone of b0fdfe5, with three cores for each function check instead of two
     -
     -
     -
     -
     -
     - 28 passed, 0 failed in 42 minutes; the checks took 31 minutes and the other steps waited for cores, so CI keeps two
     - release.rst, section Release 2.1
   * - ci-13, ci-14
     - all six
     - ``make ci`` as ci-11 on clean clones of 44655a9 and 7eed770, whose CI is ci-11's
     -
     -
     -
     -
     -
     - 28 passed, 0 failed in 44 minutes each, on a machine then about 1.5 times slower (function-alone-2)
     - release.rst, section Release 2.1
   * - function-alone-1, function-alone-2
     - ``gadwall_ihp_eco``
     - ``signoff run --only lock,design,bench,coverage,mutants -j 4`` alone on the idle machine, before ci-11 and after ci-14
     -
     -
     -
     -
     -
     - 17 minutes and 2,968 processor-seconds, then 25 minutes and 4,375 processor-seconds for the same work: the machine's speed varies by about 1.5 times between runs
     - release.rst, section Release 2.1
   * - far-fix-1
     - release 2.0 levels
     - ``make eco-trial-far``: the nearest group's buffer in the data input of the register farthest from every group, routed as a metal-only round, twice
     - +307.1 ps / +0.818 ns / +27.3 ps into the far register (round timer)
     -
     - +105.1 ps / +0.595 ns / +76.9 ps
     -
     - 0
     - setup cost 124.8 ps / 0.931 ns / 64.4 ps against review row C4's 118 ps / 0.86 ns / 88 ps; IHP's xor2_1 at 114% of the transition limit
     - far_fix.rst
   * - fold-rd
     - ``gadwall_ihp``
     - routing, on a copy of release 2.0's flow with routability-driven placement alone (``runs/ihp_fold_trial.patch``)
     - +0.400 ns
     - 0
     - +0.063 ns
     - 6 gcell edges (7 before repair)
     - 0
     - the base-layer fix proposed in the ECO record does not clear the overflow
     - ihp_fold.rst
   * - fold-1
     - ``gadwall_ihp``
     - routing, on a copy of release 2.0's flow with routability-driven placement and a 45% density cap over the fold (``runs/ihp_fold_trial.patch``)
     - +0.600 ns
     - 0
     - +0.071 ns
     - 1 gcell edge (2 before repair)
     - 0
     - the base-layer fix proposed in the ECO record does not clear the overflow
     - ihp_fold.rst
   * - fold-2
     - ``gadwall_ihp``
     - routing, on a copy of release 2.0's flow with as fold-1, a wider box at a 40% cap (``runs/ihp_fold_trial.patch``)
     - +0.568 ns
     - 0
     - +0.065 ns
     - 11 gcell edges (11)
     - 0
     - the base-layer fix proposed in the ECO record does not clear the overflow
     - ihp_fold.rst
   * - fold-3
     - ``gadwall_ihp``
     - routing, on a copy of release 2.0's flow with as fold-1, the box extended south (``runs/ihp_fold_trial.patch``)
     - +0.685 ns
     - 0
     - +0.066 ns
     - 1 gcell edge (4)
     - 0
     - the base-layer fix proposed in the ECO record does not clear the overflow
     - ihp_fold.rst
   * - eco-round-2
     - the three ECO levels
     - the release 2.2 round with each AND driving its valid's pin, then sign-off without the function checks (pre-1)
     - as release 2.1
     - 0
     - as release 2.1
     - 0 / 2 edges / 0 (release 2.0's base layers)
     - 0
     - ``electrical`` fails ``port_buffers`` on both valids of two levels: a port must meet a buffer, so the AND moves in front of the port buffer
     - eco_2_2.rst
   * - eco-round-3, pre-2
     - the three ECO levels
     - the release 2.2 round with each AND in front of the valid's port buffer, then sign-off without the function checks
     - +62.3 ps / +0.584 ns / +32.4 ps
     - 0
     - +6.5 ps / +0.076 ns / +6.4 ps
     - 0 / 2 edges / 0 (release 2.0's base layers)
     - 0
     - every check passes but the goals that need the bench (not run) and the two tool rows; 22, 24 and 21 nets rerouted
     - eco_2_2.rst
   * - function-1
     - the three ECO levels
     - sign-off's lock, design, bench, coverage and mutants with the release 2.2 bench, side by side at four threads
     -
     -
     -
     -
     -
     - all pass; coverage 100% and 100%, mutants 90.0% / 93.3% / 90.0% and 75% (control)
     - eco_2_2.rst
   * - axi-reset-faults-1, round-faults-2, eco-checks-2, eco-rtl-2
     - ``gadwall_asap7_eco``; ``gadwall_asap7``; both ASAP7 ECO levels; the three release 2.0 levels
     - planted faults of the new bench test, of the round's guards, of our layout checks with bit 1 moved, and of the proof of the RTL patches
     -
     -
     -
     -
     -
     - 7 of 7, 9 of 9, 15 and 15 of 15, 21 of 21 as expected
     - eco_2_2.rst
   * - interface-figures-1
     - ``gadwall_asap7_eco`` and ``gadwall_asap7`` (RTL)
     - ``tests/cases/interface_figures/run.sh``, 72 runs of 40 trials over clock ratios, jitter and phases
     -
     -
     -
     -
     -
     - the configuration port's figures that the documents give; releases 2.2 and 2.0 equal in every cell
     - eco_2_2.rst
   * - release-8
     - all six
     - ``make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4`` from a clean clone of 054c174 (release 2.2), alone on the machine
     - +62.3 ps / +0.584 ns / +33.0 ps; ECO +62.3 ps / +0.584 ns / +32.4 ps
     - 0
     - +6.8 ps / +0.076 ns / +6.4 ps; ECO +6.5 ps / +0.076 ns / +6.4 ps
     - 0 / 2 edges / 0 (release 2.0's base layers)
     - 0
     - SIGNOFF PASS on the three release 2.0 levels; the ECO levels fail only ``goals`` on the tool rows; record passes on all six; own checks pass; DEFs equal to release-6's and the working checkout's; 60 min
     - release.rst, section Release 2.2
   * - ci-15
     - all six
     - ``make ci`` on a clean clone of 054c174 (the release commit) with an empty HOME and environment, alone after release-8
     -
     -
     -
     -
     -
     - 28 passed, 0 failed in 21 minutes (1,278 s)
     - release.rst, section Release 2.2
   * - ci-16
     - all six
     - ``make ci`` on a clean clone of 7760bc3 (records and README after the release commit) with an empty HOME and environment, alone
     -
     -
     -
     -
     -
     - 28 passed, 0 failed in 19 minutes (1,158 s)
     - release.rst, section Release 2.2
