First synthesis and the number of slope rows
============================================

We synthesized the full RTL on both kits at the default of 16 slope rows, and
again at 12 to 15 rows, to choose the one ``ROWS`` value that both macros use.
Synthesis ran at the slow corners (ASAP7 SS at 0.63 V and 100 C with LVT, RVT
and SLVT cells, IHP slow at 1.08 V and 125 C) with the kits' LEF, the
functional constraints and the settings described in ``tools/README.rst``.
Cell counts are those of the synthesized netlist, before scan swap, clock
tree, buffering and hold repair.

Cell counts
-----------

====  ============  ======  =========  ==========  ======  ===========
ROWS  ASAP7 cells   flops   area um2   IHP cells   flops   area um2
====  ============  ======  =========  ==========  ======  ===========
12    20,849        5,475   3,218      25,430      5,475   465,055
13    21,972        5,722   3,366      27,001      5,722   489,553
14    22,898        5,969   3,523      27,747      5,969   508,189
15    23,885        6,216   3,681      29,541      6,216   534,678
16    25,138        6,463   3,859      30,642      6,463   554,617
====  ============  ======  =========  ==========  ======  ===========

Each row adds 247 flops (192 accumulator flops and the row's slices and set
ports) and about 1,100 cells on ASAP7 and 1,300 on IHP.

Decision
--------

We keep ``ROWS`` at 16. The specification estimates 46,000 cells on ASAP7
and 32,000 on IHP, and both kits stay below their estimates even at the
largest accepted value. Every smaller value moves both counts further away,
so the two kits agree and no weighing between them was needed. At 16 rows
IHP reaches 96% of its estimate (30,642 cells) and ASAP7 only 55% (25,138).

The ASAP7 shortfall can't be closed by ``ROWS``, and logic is not added to
reach a size. ASAP7 maps the same logic into fewer cells than IHP because
its AND-OR cells take up to eight inputs (4,384 of AO332 and OA332 alone),
where the widest IHP gate (a221oi) takes five. The
locked cell counts (92,000 and 64,000) are ceilings, and the outline is
fixed from the measured area at RTL freeze, so the smaller ASAP7 netlist
leads to a smaller L and not to a failed limit.

On ASAP7, 2.0% of the cells are SLVT (506 of 25,138), well under the
specification's 35%. LVT takes 9.0% and RVT the rest.

Timing by pipeline stage
------------------------

Synthesis estimates the clock as met on both kits, with 2 ps to spare on
ASAP7 and 9 ps on IHP. That estimate includes wires, a clock tree and port
buffers, and the extra 5% that we add for the scan flops. The timer's own
report, with ideal clocks and wires by fanout, is less kind. Its worst setup
slack at the register inputs of each stage is given below.

=====================================  ========  ===========  =========
Stage (instance)                       Edge      ASAP7 (ps)   IHP (ns)
=====================================  ========  ===========  =========
Input register (``input_stage``)       1         326          1.31
Row-value front end (``front0/1``)     2         31           -0.06
Row slices (``slice``)                 3 to 4    -5.7         -0.49
Accumulator banks (``row_bank``)       5         111          2.26
Row scanner (``row_scanner``)          6 to 22   174          1.89
Peak finder (``peak_finder``)          23        171          1.62
Candidate queue (``candidate_queue``)  24 to 25  -8.6         -0.34
Status counters (``core_control``)     any       6.5          -0.29
AXI4-Lite slave (``config_slave``)     cfg_clk   142          1.73
=====================================  ========  ===========  =========

The worst paths are these:

- Row slices: from ``front0.offset`` and ``front1.step`` to
  ``slice[i].laneN_slice.difference``, that is v0 - i * step in one cycle.
  The product and the difference form a carry chain of some 20 cells
  (``core.slice[9].lane0_slice.difference[16]``, -0.49 ns on IHP).
- Candidate queue: from ``peak_finder.peak_flags`` to
  ``candidate_queue.fill_after`` (ASAP7, -8.4 ps) and
  ``candidate_queue.rank_index`` (IHP, -0.34 ns), the rank of each peak and
  the region's fill count.
- Status counters: the 32-bit increment of ``core_control.framing`` and
  ``core_control.regions`` (IHP, -0.29 ns).

These stages need work in the RTL before layout can be expected to close
them. Placement and the clock tree will show which of the two estimates is
nearer.

Constraints
-----------

Sign-off's early checks (lock, sdc, constrained, exceptions) pass on both
synthesized netlists in both modes. A first version of the shift-mode
constraints failed them. It gave the functional ports a tester delay, which
no port budget of the specification covers in shift mode, and without any
delay those ports were reported as unconstrained. Shift mode now keeps the
delays and cuts the functional ports' paths by false paths, each with its
reason. Every flop loads its scan input while the chains shift, so nothing
samples those ports in that mode.

Equivalence
-----------

``make equivalence`` proves both synthesized netlists equal to the RTL (exit 0,
about 7 s each). We also checked that the job fails on a copy of the IHP
netlist in which one NAND2 was changed into a NOR2 (NOT-EQUIVALENT, exit 1).

Runs
----

.. code-block:: sh

   make synth
   make equivalence
   for rows in 12 13 14 15; do
       make synth ROWS=$rows BUILD=build/scratch_synth/rows$rows
   done

Synthesis takes about 20 s a kit on four threads. Not run here: layout
timing, the scan swap and its effect on the counts, and the full sign-off.
Synthesis warns that the layer lookup of the row-value front end can index
past the end of the shadow configuration (codes 6 and 7, which never pass
qualification), and that the synchronizer flops, which have no reset, are
unknown for the first edges after power-up. Both have no effect once the
reset has been held for its minimum length.
