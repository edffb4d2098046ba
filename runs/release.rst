Release 1.0
===========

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
-----------------------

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
