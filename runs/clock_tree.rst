Clock tree of IHP between releases 1.1 and 1.2
==============================================

Release 1.2 of ``gadwall_ihp`` draws 9.09 mW in its clock network at the workload against 8.51 mW in
release 1.1, and its worst setup slack at sign-off is +0.508 ns against +0.645 ns. The tree builder
rebuilds both clock trees on each placement, so we compared the two trees cell by cell. Release 1.1
is commit f1dcbef, rebuilt here from a clean worktree. It came out as released, with 38,643 cells,
and ``signoff run --only power`` on it gave 34.623 mW and 8.513 mW of clock power. Release 1.2 is the
layout of 06a0962 as built from the repository, which gave 35.120 mW and 9.087 mW in the same way.
Every structural and timing figure below comes from ``scripts/clock_tree_compare.tcl`` on the
final database of each release. Timing is at the slow corner on the flow's own extraction, scaled
as sign-off's, with the SDC's 5% derates, so slacks are 0.05 to 0.09 ns below sign-off's own.
Powers are sign-off's instance figures at the workload (typical corner).

Two changes, not one, moved the placement between the releases. The third density cap at the
notch corner (83538e9, trial side-1) came after f1dcbef, and it changes global placement itself.
The tie change (9a3b616) then keeps that placement below the last tree level. To separate them we
also built 83538e9, which is release 1.1 with the third cap alone, and ran its power the same way.

Figures
-------

.. list-table:: gadwall_ihp, final databases
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1 (f1dcbef)
     - cap alone (83538e9)
     - release 1.2 (06a0962)
   * - ``clk`` tree buffers (buf_16, buf_8, buf_4)
     - 1,134 (57, 177, 900)
     - 1,169 (52, 190, 927)
     - 1,138 (58, 256, 824)
   * - ``cfg_clk`` tree buffers (buf_16, buf_8, buf_4)
     - 76 (13, 10, 53)
     - 79 (15, 11, 53)
     - 80 (20, 6, 54)
   * - clock gates, ``clk`` and ``cfg_clk``
     - 30 and 2
     - 30 and 2
     - 30 and 2
   * - sinks, ``clk`` and ``cfg_clk``
     - 6,042 and 424
     - 6,042 and 424
     - 6,042 and 424
   * - buffer levels to a ``clk`` register
     - 6 to 7 (23 registers at 7)
     - 6 to 7 (454 registers at 7)
     - 6 to 7 (441 registers at 7)
   * - ``clk`` leaf drivers, sinks per leaf (min, mean, max)
     - 919 (1, 6.57, 8)
     - 937 (1, 6.45, 8)
     - 925 (1, 6.53, 8)
   * - routed ``clk`` and ``cfg_clk`` wire
     - 157,406 and 9,058 um
     - 157,141 and 9,353 um
     - 156,781 and 9,218 um
   * - ``clk`` net capacitance, wire and pins, slow corner
     - 23.29 and 22.65 pF
     - 23.29 and 22.77 pF
     - 23.22 and 23.03 pF
   * - ``clk`` port load, slow corner
     - 0.091 pF
     - 0.092 pF
     - 0.107 pF
   * - ``clk`` latency at the registers (min, mean, max)
     - 1.323, 1.492, 1.552 ns
     - 1.418, 1.528, 1.577 ns
     - 1.421, 1.537, 1.600 ns
   * - ``cfg_clk`` latency at the registers (min, mean, max)
     - 0.994, 1.011, 1.033 ns
     - 1.019, 1.034, 1.043 ns
     - 1.018, 1.033, 1.041 ns
   * - clock power at the workload
     - 8.513 mW
     - 8.938 mW
     - 9.087 mW
   * - of which ``clk`` internal and switching
     - 3.927 and 4.392 mW
     - 4.255 and 4.440 mW
     - 4.357 and 4.451 mW
   * - of which ``cfg_clk``
     - 0.194 mW
     - 0.242 mW
     - 0.278 mW
   * - ``lane_gate0`` level, its buffers, its power with the gate
     - 2, 71, 0.689 mW
     - 2, 82, 0.765 mW
     - 3, 75, 1.064 mW
   * - ungated ``clk`` trunk buffers
     - 1.207 mW
     - 1.611 mW
     - 1.317 mW
   * - total power at the workload
     - 34.623 mW
     - 34.947 mW
     - 35.120 mW
   * - registers at the place of release 1.1
     - 6,466
     - 3,087
     - 3,089
   * - tie cells (next to a register in the row)
     - 2
     - 2
     - 1,057 (514)

Apart from the accumulator flops, which the slice script fixes before global placement (3,072,
all in place), 3,377 registers moved by 29 um on average (x plus y) from release 1.1 to 1.2.
Between the cap alone and release 1.2 only 772 moved, by 1.6 um on average, as legalization
shifted them around the new ties. The ties take the places of the tree cells that they replace and
are no sinks, so they do not enter the builder's clustering themselves.

Cause
-----

The clock network grew by 0.57 mW at the workload, and 0.50 mW of it is internal power of the
tree cells. Wire and pin capacitance stayed within 1% and switching power rose by only 0.07 mW.
The builder made a tree of the same size (1,210 and 1,218 cells) but with larger cells: 256 buf_8
where release 1.1 had 177, and 20 buf_16 at the top of ``cfg_clk`` where it had 13.

The largest single part is the subtree of ``core.lane_gate0``, which opens for 21.8 of the 40
cycles of a region. Its registers moved north with the new placement, and with them the gate,
which the clock tree stage places at the median of its flops (from y = 533 um to y = 631 um). The
trunk now reaches the gate through one more buffer, so its 441 registers sit at level 7. The
builder matched their latency to the rest of the tree (mean 1.543 ns against 1.537 ns) by building
the whole subtree of buf_8 and buf_16 cells, which cost 0.375 mW:

.. code-block:: text

   release 1.1  clk gate core.lane_gate0.gate at level 2, 1 loads, 71 buffers and 441 registers below
                58 buf_4, 12 buf_8, 1 buf_16, 0.689 mW
   release 1.2  clk gate core.lane_gate0.gate at level 3, 1 loads, 75 buffers and 441 registers below
                62 buf_8, 13 buf_16, 1.064 mW

The ungated trunk (+0.110 mW), the scanner's subtree (+0.087 mW) and the ``cfg_clk`` trunk
(+0.085 mW) make up most of the rest. The root buffer moved from (757, 408) to (499, 537) um, which
lengthened the port net (0.107 pF against 0.091 pF). The tree builder also balanced harder on the
new placement, and its own report shows the earliest registers arriving 0.1 ns later:

.. code-block:: text

   release 1.1  [INFO CTS-0901]  Latency 1302.0 - 1447.3 ps, skew 145.3 ps, largest slew at a register 105.6 ps, wire 146937 um
   cap alone    [INFO CTS-0901]  Latency 1399.4 - 1510.0 ps, skew 110.6 ps, largest slew at a register 104.4 ps, wire 146520 um
   release 1.2  [INFO CTS-0901]  Latency 1409.3 - 1501.8 ps, skew 92.5 ps, largest slew at a register 100.9 ps, wire 145976 um

The third density cap alone raised the clock power by 0.42 mW. The tie change, with registers
moved by 1.6 um, gave a different tree again and another 0.15 mW. The tree builder's result thus
moves by several tenths of a milliwatt on placements that are nearly the same, so neither step is
a fault of its own. The trunk above the gates is rebuilt from wherever the gates land.

The setup slack did not fall in the clock. On sign-off's worst path of release 1.2 the launch
clock came 0.032 ns later and the capture clock 0.009 ns later, so the tree cost 0.023 ns. The data
path grew by 0.57 ns. Its start moved 49 um south and its end 68 um east, and repair buffered the path anew, so
that ``peak_flags[4]`` now drives four loads (0.050 pF, 0.565 ns) where a buffer had stood.
Release 1.1's own worst path even gained 0.008 ns of skew.

.. code-block:: text

   path                                             release  launch  capture  data   slack
   peak_flags[4] to rank_index[93]                  1.1      1.532   1.368    4.050  +1.040 ns
                                                    1.2      1.564   1.377    4.620  +0.457 ns
   front0.step[0] to slice[10].lane0_slice          1.1      1.496   1.340    4.585  +0.556 ns
     .difference[16] (release 1.1's worst)          1.2      1.543   1.395    4.525  +0.662 ns

With the flow's extraction the worst path of release 1.2 is ``front1.step[3]`` to
``slice[15].lane1_slice.difference[17]`` at +0.443 ns, where sign-off reads the rank stage.

A later base-layer release
--------------------------

The ECO now planned keeps the frozen tree, so these changes belong to a release that may place and
rebuild the tree:

* The unit gates should get their places and trunk from the floorplan, not from the median of
  their flops. A scripted trunk from the root to the 32 gates (buffers placed by query, at equal
  depth) and gates at fixed places near their units would keep every gate at one level whatever
  global placement does. The builder then builds only the subtrees below the gates. The gated
  domains carry most of the clock power at the workload, and one gate one level deeper cost
  0.375 mW here.
* The root buffer should be placed by the script beside the ``clk`` pin on the south edge, so that
  the port net stays short (it was 0.091 pF in release 1.1) and the chip's tree sees a small load.
* Registers of the gated units outside the accumulator should be held in their bands before global
  placement, as the accumulator flops are. Then a density cap or a tie change moves only
  combinational cells, and the tree stays as it was. The 3,377 moved registers were what let a
  cap at the notch corner change the tree across the die.

Each of these aims at the 0.42 mW that the cap cost and the 0.15 mW of the tie step, since both came
from a different tree on a moved placement. None was tried here. We also rebuilt only the tree of
release 1.2's stitched database with the builder's skew limit at 0.164 ns and at 0.300 ns (the
same flow commands from a script outside the flow, timed on placement estimates). At 0.164 ns the
tree came out unchanged. At 0.300 ns the builder planned skew on purpose (CTS-0920) and left hold
to repair. The ``clk`` tree then took 1,206 cells with fewer buf_8 (162), a latency of 1.31 to
1.54 ns, and 0.36 mW less on the timer's default activity, but ``cfg_clk`` took 0.15 mW more. A looser limit is
therefore no fix by itself, and sign-off's bound of 0.3 ns around the mean at the port registers
would have to be checked on such a tree.

What was run and what was not
-----------------------------

Run: ``make gds LEVEL=gadwall_ihp THREADS=4`` at f1dcbef and at 83538e9, each in a worktree of
its own; ``signoff run signoff/gadwall_ihp.toml --only power -j 4`` on those two layouts and on a
copy of release 1.2's final folder; the comparison script on the final and clock tree stage
databases of all three. The script failed as it should on a missing database (exit 1, "no database
...") and on a copy of release 1.2 with the ``cfg_clk`` port cut from its net (exit 1, "no clock net
on port cfg_clk").

Not run: a whole sign-off of either layout (their records stand), sign-off's timing on these
layouts (our slacks are the flow's extraction), the register clock-pin power on its own (it is part
of the registers' internal power, which is 20.48 mW in release 1.1 and 20.49 mW in release 1.2), and
any routed trial of the remedies above. The skew-limit trials were timed on placement estimates with
the timer's default activity, not on the workload.
