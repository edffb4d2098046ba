Releases
========

Each release builds from its own commit, with the command that its release run ran. Release 2.1 is commit @@COMMIT@@::

   git clone REPOSITORY gadwall && cd gadwall && git checkout @@COMMIT@@
   make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4

The build folder must start empty. The same command builds release 2.0's three levels, bit for bit, and release 2.1's three ECO levels on them. Release 2.0 also rebuilds from 202cfd3 the same way, and release 1.3 from 28c6aa6, which still carries its own ECO levels, in about an hour (release-5 took 58 minutes on 15 cores).

Release 2.1
-----------

@@RELEASE21@@

Release 2.0
-----------

Release 2.0 is commit 202cfd3. It builds the three levels from the RTL with the bin-group gates, the base-layer spares and the IHP leaf setting, on release 1.2's outlines and pins (release 2.0 record). From a clean clone of that commit with an empty build folder, ``make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4`` (run release-6) synthesized and laid out the three levels, built and checked every view, and judged them with the whole sign-off under the release bars, three runs side by side, followed by our own checks. It took 30 minutes.

.. code-block:: text

   SIGNOFF PASS gadwall_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS gadwall_asap7_fast: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS gadwall_ihp: 30 passed; not applicable: frozen, macros, levels, faults

Nothing is listed as open, the power goals passed, and ``record`` passed against ``runs/signoff.csv`` (signoff-12) on all three. Every figure of the three reports equals signoff-12's but the RTL simulation's run time, and the final DEFs have signoff-12's SHA-256 (release 2.0 record), so the layouts of the working checkout came back from an empty build folder with the ECO stage timing on the flow's own extraction.

.. list-table:: release-6
   :header-rows: 1

   * - figure
     - ``gadwall_asap7``
     - ``gadwall_ihp``
     - ``gadwall_asap7_fast``
   * - setup, slow corner
     - +62.3 ps
     - +0.584 ns
     - +33.0 ps
   * - hold, fast corner, functional / shift
     - +6.8 / +7.1 ps
     - +0.076 / +0.076 ns
     - +6.4 / +6.4 ps
   * - power at the workload (goal; release 1.3)
     - 7.568 mW (7.87; 7.463)
     - 28.735 mW (31.6; 35.128)
     - 6.834 mW (7.68; 8.534)
   * - clock network (tree cells, ``make power-units``)
     - 2.013 mW
     - 6.565 mW (release 1.1: 8.51)
     - 1.503 mW
   * - share of the L, start / routed with spares
     - 58.5% / 65.7%
     - 58.7% / 65.7%
     - 59.4% / 66.1%
   * - spare reach, worst / 95%
     - 22.2 / 18.7 um
     - 181.1 / 148.8 um
     - 22.3 / 18.8 um
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 90.0%, 75%
     - 93.3%, 75%
     - 90.0%, 75%

Our own checks in the run passed on all three: scan shift 8 of 8, four-state 9 of 9 on RTL and netlist, layout targets 12, 13 and 12, views 59 of 59, footprint 218, 213 and 218 (and 218 against ``gadwall_asap7``), the routed floorplan check 10 of 10 with 3,072 accumulator flops in their slices, clock slew after the tree (worst 56.7 ps, 0.104 ns, 62.4 ps) and after routing (53.2 ps, 0.095 ns, 56.5 ps), and the spare reach. The clock-polarity check landed after the release commit (0a4e63c), and ran on release-6's final netlists from the working checkout: 5 of 5 on each level.

The proofs ran before the release run on RTL byte-equal to the release commit's (645b022, after which ``rtl/`` and ``designs/`` did not change): ``make prove-gating`` 28 of 28 in 62 minutes with the accumulator proved for each grouping (gating-proofs-2), and ``make prove-rollin`` equal on every level with every planted fault caught (rollin-2). Their scripts landed after the release commit (c11d8c0, c92c730), so the release commit's own ``make prove-gating`` and ``make prove-rollin`` do not build the gated accumulator; a later commit's do. No file that the release builds from changed after 202cfd3. A later commit added the case ``counter_gate_open`` to ``make prove-gating`` (the mutant that holds status counter 4's gate open, proved equal in 30 s).

CI (``make ci``, run ci-8) on a clean clone of c92c730, the commit that landed those scripts, with an empty HOME and environment, gave 23 passed, 0 failed in 21 minutes, with the roll-in proof of every level and the clock-polarity check among its steps.

Release 1.3
-----------

Release 1.3 is commit 28c6aa6. It adds the identification register ``ID`` and the spare islands to all three levels as a functional ECO on the release 1.2 layouts (ECO record), so it is delivered as the ECO levels ``gadwall_asap7_eco``, ``gadwall_ihp_eco`` and ``gadwall_asap7_fast_eco``. From a clean clone of that commit with an empty build folder, ``make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4`` (run release-5) built the three release 1.2 levels from synthesis, checked their final DEFs against the ECO levels' start checksums, ran the three ECO rounds, built and checked every view, and judged all six levels with the whole sign-off under the release bars, three runs side by side, followed by our own checks.

.. code-block:: text

   SIGNOFF PASS gadwall_ihp_eco: 31 passed; not applicable: macros, levels, faults
   SIGNOFF PASS gadwall_ihp: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS gadwall_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS gadwall_asap7_fast: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS gadwall_asap7_eco: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS gadwall_asap7_fast_eco: 30 passed; not applicable: macros, antenna, levels, faults
   scan shift: 8 passed, 0 failed                        (each of the six)
   four-state: 9 passed, 0 failed                        (RTL and final netlist, each of the six)
   views of LEVEL: 59 passed, 0 failed                   (each of the six)
   footprint of gadwall_asap7_eco: 217 passed, 0 failed  (gadwall_asap7_fast and gadwall_asap7_fast_eco the same)
   footprint of gadwall_ihp_eco: 212 passed, 0 failed
   layout targets of gadwall_asap7_eco: 12 passed, 0 failed   (gadwall_ihp_eco 13, gadwall_asap7_fast_eco 12)
   floorplan check of LEVEL: 9 passed, 0 failed          (each of the six)
   clock slew of gadwall_ihp_eco at slow: 4 passed, 0 failed, worst 0.106 ns   (after routing)
   clock slew of gadwall_asap7_eco at SS: 4 passed, 0 failed, worst 53.461 ps
   clock slew of gadwall_asap7_fast_eco at SS: 4 passed, 0 failed, worst 51.932 ps

Nothing is listed as open, the power goals and the ECO levels' goals on their start passed, and ``record`` passed against runs/signoff.csv on all six. The final DEFs of all six have the SHA-256 of the builds in the working checkout (release 1.2's for the frozen levels, signoff-9's for the ECO levels), so every round gave the same layout three times. The clock-slew check after the tree stage ran on the three release 1.2 levels, whose trees the ECO levels keep (worst 55.4 ps, 0.101 ns, 54.9 ps).

.. list-table:: release-5
   :header-rows: 1

   * - figure
     - ``gadwall_asap7_eco``
     - ``gadwall_ihp_eco``
     - ``gadwall_asap7_fast_eco``
   * - setup, slow corner
     - +64.4 ps
     - +0.508 ns
     - +34.8 ps
   * - hold, fast corner
     - +6.8 ps
     - +0.052 ns
     - +9.3 ps
   * - power at the workload (goal)
     - 7.46 mW (7.87)
     - 35.13 mW (38.9)
     - 8.53 mW (8.91)
   * - static drop
     - 0.28%
     - 0.04%
     - 0.38%
   * - placed cells, of which added by the ECO
     - 32,177, 230
     - 39,202, 433
     - 32,365, 231
   * - nets rerouted by the ECO
     - 101
     - 324
     - 112
   * - start cells moved, resized, removed
     - 0
     - 0
     - 0
   * - mutants caught, all and control
     - 93.3%, 75%
     - 93.3%, 75%
     - 93.3%, 75%

The release 1.2 levels gave their release 1.2 figures again (+64.4 ps, +0.508 ns, +34.9 ps; 7.46, 35.12 and 8.53 mW). Releases 1.2 (06a0962), 1.1 (f1dcbef) and 1.0 (1aca42a) are untouched and build from their commits, since release 1.3 changed none of the files that they build from.

CI (``make ci``, run ci-5) on a clean clone of 7a5f5a8 with an empty HOME, started while release-5 ran, gave 20 passed, 0 failed in about 23 minutes: the function checks of the three release 1.2 levels and, after the patch step, lock, design, bench and mutants on the three ECO levels, besides the placement, equivalence, early and floorplan steps of release 1.2. On a machine shared with the release run it took longer than the 20 minutes that CI aims at.

What was not run: no metal-only change, the spare exemption faults only on ``gadwall_asap7_eco``, and ``make prove-gating`` and ``make prove-slice-rows``, whose RTL release 1.3 does not change (the patched slave is proved by ``equiv`` and ``rtl`` instead).

Release 1.2
-----------

Release 1.2 of the three levels is commit 06a0962. From a clean clone of that commit with an empty
build folder, ``make signoff LEVEL=... SIGNOFF_FLAGS=--release`` ran for each level side by side
(run release-4): synthesis, layout, views, the whole sign-off under the release bars, and our own
checks.

.. code-block:: text

   SIGNOFF PASS gadwall_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   scan shift: 8 passed, 0 failed
   four-state: 9 passed, 0 failed          (RTL and final netlist)
   layout targets of gadwall_asap7: 11 passed, 0 failed
   views of gadwall_asap7: 59 passed, 0 failed
   floorplan check of gadwall_asap7: 9 passed, 0 failed
   clock slew of gadwall_asap7 at SS: 4 passed, 0 failed, worst 53.461 ps   (after routing)
   SIGNOFF PASS gadwall_ihp: 30 passed; not applicable: frozen, macros, levels, faults
   scan shift: 8 passed, 0 failed
   four-state: 9 passed, 0 failed          (RTL and final netlist)
   layout targets of gadwall_ihp: 12 passed, 0 failed
   views of gadwall_ihp: 59 passed, 0 failed
   floorplan check of gadwall_ihp: 9 passed, 0 failed
   clock slew of gadwall_ihp at slow: 4 passed, 0 failed, worst 0.106 ns   (after routing)
   SIGNOFF PASS gadwall_asap7_fast: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   scan shift: 8 passed, 0 failed
   four-state: 9 passed, 0 failed          (RTL and final netlist)
   layout targets of gadwall_asap7_fast: 11 passed, 0 failed
   views of gadwall_asap7_fast: 59 passed, 0 failed
   footprint of gadwall_asap7_fast: 217 passed, 0 failed
   floorplan check of gadwall_asap7_fast: 9 passed, 0 failed
   clock slew of gadwall_asap7_fast at SS: 4 passed, 0 failed, worst 51.932 ps   (after routing)

Nothing is listed as open, the power goals passed, and ``record`` passed against the figures of
the record runs signoff-7 (``gadwall_asap7`` and ``gadwall_asap7_fast``) and signoff-8
(``gadwall_ihp``), ``make signoff SIGNOFF_FLAGS=--record`` on the same design files. The three
final DEFs of release-4 have the same SHA-256 as the record runs', and ``gadwall_asap7``'s is that
of release 1.1. Figures: setup +64.4 ps, +0.508 ns and +34.9 ps, hold +6.8 ps, +0.052 ns and
+9.2 ps, power 7.46, 35.12 and 8.53 mW, drop 0.28%, 0.04% and 0.38%, for ``gadwall_asap7``,
``gadwall_ihp`` and ``gadwall_asap7_fast``. The committed views equal the ones that the release
run built (``rebuilt`` passed on each level).

An earlier release run, release-3 on commit 75462ae, also passed on all three levels, but its IHP
layout still ended global routing with one gcell edge a track over capacity. The tie cells were
then put in place of the last tree cells (ties-5 in ``ties.rst``), which removed the overflow,
and release-4 was run on the result.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

* The speed grade ``gadwall_asap7_fast``: the ASAP7 kit at a 0.833 ns core clock and a 1.666 ns
  configuration clock, with the outline and the pins of ``gadwall_asap7`` taken from its
  committed abstract, its own design file, sign-off configuration and flow folder, and bounds of
  63% and 70% of the L. It uses the release 1.1 RTL unchanged (``speed.rst``).
* IHP's tied reset pins get tie cells of their own near their loads: each last buffer or
  inverter of the trees that placement's repair hung on the tie gives way to a tie in place, and
  the cells above it go (``ties.rst``). The flow's own timing of IHP's routed wires takes
  sign-off's maximum and minimum RC at the slow and fast corners.
* The third density cap at IHP's notch corner (trial side-1). Global routing ends with no
  overflow on every level.
* A check of our own on the clock slew at every register and clock-gate clock pin at the slow
  corner, after the tree and after routing (``make check-clock-slew``). The router's timer keeps
  the SDC's ``-clock_path`` limit on propagated clocks and builds the tree to it, but OpenSTA,
  which sign-off uses, drops it. On trees built to loose targets the check failed (ASAP7 90.6 ps
  against 80 ps with 70 pins over, IHP 0.566 ns against 0.25 ns with 658 pins over). Worst clock
  slew at the slow corner after routing: 53.5 ps, 0.106 ns and 51.9 ps.
* The row order that the candidate queue's gating proof assumed is proved on the core
  (``make prove-gating``, case ``row_order``): from a 16-cycle reset and any start state, the
  peak finder's rows run 0 to 15 on consecutive cycles with an idle cycle before each row 0,
  and only a reset cuts a region short. A framing window cut from 20 to 15 cycles and a read
  counter that skips a row give counterexamples. The queue proof now takes rows only while they
  are valid, so it assumes exactly what is proved.
* ``make prove-slice-rows`` proves the row slice equal to release 1.1's at every row, and
  planted adder faults at row 9 give counterexamples that row 0 alone does not.
* The footprint check compares the grade's abstract with ``gadwall_asap7``'s committed one in
  every sign-off run (217 items). It failed on a copy with one pin moved by one track.
* CI takes all three levels through global placement (ci-3, 16 of 16 steps).

Worst paths
~~~~~~~~~~~

On both ASAP7 grades the worst setup path is the row slice's difference stage: ``front0.step[0]``
to ``slice[9].lane0_slice.difference[16]`` at +64.4 ps on ``gadwall_asap7``, as in release 1.1,
and ``front1.offset[4]`` to ``slice[12].lane1_slice.difference[16]`` at +34.9 ps on the grade. On
IHP, with the tie trees gone, it is now the candidate queue's rank stage, ``peak_finder.peak_flags[4]``
to ``candidate_queue.rank_index[93]`` at +0.508 ns. On the grade the difference path is a ripple of eight to nine full-adder carries and
two or three majority stages, about 0.72 ns from the launching clock pin at SS, with the carry
cells that synthesis mapped to SLVT and LVT. A parallel-prefix sum behind a per-level wrapper
would widen it by an estimated 200 ps if a later grade needs it.

Open points
~~~~~~~~~~~

* The tie change on IHP saved 9,400 um2 of cells and 12,900 um of wire but not power: the tie
  nets never switch, and the clock network drew more on the new placement (9.09 mW against
  8.51 mW in release 1.1, with a slow-corner latency of 1.41 to 1.50 ns against 1.28 to 1.39 ns in
  ties-4), so the power at the workload rose from 34.62 to 35.12 mW and setup fell from +0.645
  to +0.508 ns. Both stay well inside their limits.
* On the same new tree, IHP's ``clk`` pin drives one root buffer near the middle of the die,
  and the pin's load in the slow model rose from 0.091 pF in release 1.1 to 0.107 pF. The chip's
  tree must drive that; the integration notes give it.
* The row order proof covers functional mode from the core's own reset input. The 21-cycle
  start spacing is not stated as a property of its own, and the reset synchronizer in front of
  the core is outside the proof. Joining the scanner, queue and row order proofs into one
  statement about the whole gated core is argued, not proved.
* The slice proof compares one slice alone, without its clock gate and the other 31 slices.
* Sign-off's mutants 93, 102 and 107 of the candidate queue still survive on every level, as
  in release 1.1 (control 75% against the bar of 70%).
* ASAP7's cell counts stay below the 46,000 estimate, on both grades.

Release 1.1
-----------

Release 1.1 of both macros is commit f1dcbef. From a clean clone of that commit with an empty build
folder, ``make signoff LEVEL=... SIGNOFF_FLAGS=--release`` ran for each level side by side (run
release-2): synthesis, layout, views, the whole sign-off under the release bars, and our own checks.

.. code-block:: text

   SIGNOFF PASS gadwall_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   scan shift: 8 passed, 0 failed
   four-state: 9 passed, 0 failed          (RTL and final netlist)
   layout targets of gadwall_asap7: 10 passed, 0 failed
   views of gadwall_asap7: 59 passed, 0 failed
   floorplan check of gadwall_asap7: 9 passed, 0 failed
   SIGNOFF PASS gadwall_ihp: 30 passed; not applicable: frozen, macros, levels, faults
   scan shift: 8 passed, 0 failed
   four-state: 9 passed, 0 failed          (RTL and final netlist)
   layout targets of gadwall_ihp: 11 passed, 0 failed
   views of gadwall_ihp: 59 passed, 0 failed
   floorplan check of gadwall_ihp: 9 passed, 0 failed

Nothing is listed as open, the power goal passed, and ``record`` passed against the figures of
signoff-6 (``make signoff SIGNOFF_FLAGS=--record`` on the same design files), which the release run
repeated exactly: setup +64.4 ps and +0.645 ns, hold +6.8 ps and +0.069 ns, drop 0.28% and 0.04%,
power 7.46 mW and 34.6 mW. The final DEFs of both runs have the same SHA-256. The committed views
equal the ones that the release run built (``rebuilt`` passed). As for release 1.0, the release
run passed ``--release`` through ``make signoff``; the run without it is signoff-6.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

* Clock gates on the units that idle for part of the region, with the enables and reset rule of
  the specification's section Clock gating. The record is ``power.rst``.
* Data and clock transition limits in the constraints, from the kits' cell tables. IHP's worst
  setup path had slews of 1.24 and 0.84 ns with no limit; with 0.64 ns, the slow corner's worst
  data slew on that path type is 0.25 ns, and setup rose from +0.103 to +0.645 ns. On ASAP7 the
  160 ps limit at SS added about 3,800 cells after routing.
* The flow sizes up the buffers and inverters behind tie cells on IHP, whose tied reset pins
  otherwise broke the new slew limit at the slow corner.

Worst paths
~~~~~~~~~~~

Both kits' worst setup path is now the row slice's difference stage, from the lane front end's
step register to a slice's difference register (ASAP7 ``front0.step[0]`` to
``slice[9].lane0_slice.difference[16]``, +64.4 ps; IHP ``front0.step[0]`` to
``slice[10].lane0_slice.difference[16]``, +0.645 ns). Both ends sit under the same lane gate, so
the gate adds no skew to it. On ASAP7 the path is the subtraction of ROW x step from v0 as a
ripple of 13 full-adder carries and two majority stages (0.70 ns of the 0.94 ns period). Widening
it would take one of these: form ROW x step in the front end, a cycle ahead, so that the slice
only adds (one more pipeline stage, within the three spare cycles of the latency budget); a
carry-select or parallel-prefix adder for the 19-bit sum, which synthesis does not choose by
itself here; or faster cells on the chain, which the SLVT share allows.

Open points
~~~~~~~~~~~

* The gating proofs (``make prove-gating``) pass for all six units, but the candidate queue's
  proof takes as given that the scanner delivers rows 0 to 15 on consecutive cycles and starts
  no region before the last row. That rests on the scanner's read counter and the region spacing
  of the framing window, and no proof of ours shows it.
* IHP's global route leaves one gcell edge one track over capacity near the notch's inner
  corner (x = 778 to 785 um, y = 648 to 655 um), diagonally outside the two density caps of
  the placement; detailed routing ends with no violation. A trial after the release (side-1)
  added a third cap of the same size on the corner's southwest square: the IHP layout then had
  no overflow after global routing or after repair, with setup +0.673 ns and hold +0.078 ns on
  the flow's extraction and no router fault. It was not adopted, because it would change the
  released IHP layout after its release run; it is the first change for the next release.
* The clock transition limits are in the SDC, but the timer drops ``-clock_path`` limits once
  clocks are propagated, so nothing checks them at the slow corner. The tree builder's slew
  target and sign-off's clock-slew check at the typical corner hold the tree instead.
* Sign-off's mutants 93, 102 and 107 of the candidate queue survive (control 75% against the bar
  of 70%). They change the same expressions as release 1.0's survivors 94, 101 and 105, which
  ``tests/cases/queue_mutants`` proves equivalent; the report gives no loop index, so that the
  draws are the same is not shown.

Release 1.0
-----------

Release 1.0 of both macros is commit 1aca42a. From a clean clone of that commit with an empty build
folder, ``make signoff LEVEL=... SIGNOFF_FLAGS=--release`` ran for each level side by side
(run release-1): synthesis, layout, views, the whole sign-off under the release bars, and our own
checks. ``make check-layout`` then ran on the same build.

.. code-block:: text

   SIGNOFF PASS gadwall_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   scan shift: 8 passed, 0 failed
   four-state: 9 passed, 0 failed          (RTL and final netlist)
   layout targets of gadwall_asap7: 10 passed, 0 failed
   views of gadwall_asap7: 59 passed, 0 failed
   floorplan check of gadwall_asap7: 9 passed, 0 failed
   SIGNOFF PASS gadwall_ihp: 30 passed; not applicable: frozen, macros, levels, faults
   scan shift: 8 passed, 0 failed
   four-state: 9 passed, 0 failed          (RTL and final netlist)
   layout targets of gadwall_ihp: 11 passed, 0 failed
   views of gadwall_ihp: 59 passed, 0 failed
   floorplan check of gadwall_ihp: 9 passed, 0 failed

Nothing is listed as open, and ``record`` passed against the figures of signoff-5, which the release
run repeated exactly (setup +27.2 ps and +0.103 ns, hold +7.9 ps and +0.048 ns, drop 0.40% and
0.06%, power 9.84 mW and 48.6 mW). The release run and ``make signoff`` are one run here: the make
target passed ``--release`` to the sign-off command, so no separate run without it was made at this
commit. The closing run signoff-5 was that run, at commit f5cc8d1, whose design files are the same.

Views built and checked
~~~~~~~~~~~~~~~~~~~~~~~

``make views`` built, for each level, into ``build/LEVEL/views``:

.. list-table::
   :header-rows: 1

   * - view
     - gadwall_asap7
     - gadwall_ihp
   * - GDS, merged and filled
     - gadwall_htf.gds
     - gadwall_htf.gds
   * - LEF abstract
     - gadwall_htf.lef
     - gadwall_htf.lef
   * - Liberty, one a corner
     - SS, TT, FF
     - slow, typ, fast
   * - SPEF, one a corner
     - SS, TT, FF
     - slow, typ, fast
   * - final netlist
     - gadwall_htf.v
     - gadwall_htf.v
   * - SDC of each mode
     - func, shift
     - func, shift

Sign-off's ``rebuilt`` check held the committed LEF and Liberty files in ``views/`` equal to the built
ones, and the view check timed the LEF and Liberty of every corner at a small top level (59 of 59
items on each level). GDS, netlists and SPEF are built, never committed. The versions of the tools
that built the release are those in ``tools/README.rst``.
