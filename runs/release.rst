Releases
========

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
