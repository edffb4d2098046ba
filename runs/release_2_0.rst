Release 2.0: layout and closure
===============================

Release 2.0 rebuilds the three levels from the RTL with the bin-group clock gates, base-layer spares and the IHP leaf setting that the plan chose (specification, section Release 2.0 plan). This record covers the layouts and the sign-off runs that decided the release. The proofs are in the roll-in and gating records, the function checks in the bench record.

Runs
----

* layout-4: ``make gds`` of each level at four threads from commit 3bb49f8, three levels side by side, then ``make check-layout check-targets check-spares check-pins``.
* signoff-10: ``make signoff`` of layout-4. The RTL then labelled two generate blocks ``bins``, a keyword of SystemVerilog. Synthesis read it with a warning and gave the netlist that layout-4 placed, but the testbench, the RTL simulation and every step that needs it failed to elaborate. The labels were renamed (645b022), and synthesis of the renamed RTL gave byte-equal netlists on all three levels, so layout-4 stood.
* signoff-11: ``make signoff`` of the same layouts with the renamed RTL.
* leaf-1: ``gadwall_asap7`` with its tree leaves fixed at BUFx4, from layout-4's stitched database, to routing and sign-off's power step.
* overflow-1: ``gadwall_ihp`` with the Metal3 global-route adjustment at 0.25 in place of 0.3, through routing.
* signoff-12: ``make signoff SIGNOFF_FLAGS=--record`` of layout-4 with release 2.0's views committed (80d6bb8).

Layout
------

Each level placed its spares at the end of placement and needed no ECO repair: the ECO stage found no miss on the flow's own extraction and kept the routed database as it was. Slack below is the flow's own timing at the slow corner.

.. list-table:: layout-4, flow figures by stage
   :header-rows: 1

   * - stage
     - ``gadwall_asap7``
     - ``gadwall_ihp``
     - ``gadwall_asap7_fast``
   * - placement, setup / share of the L with spares
     - +68.2 ps / 63.9%
     - +0.752 ns / 64.0%
     - +54.8 ps / 64.5%
   * - tree stage, setup / hold / share
     - +51.7 / +7.0 ps / 65.3%
     - +0.808 / +0.034 ns / 65.6%
     - +24.8 / +6.4 ps / 65.7%
   * - global route, gcell edges over after repair
     - 0
     - 2
     - 0
   * - routed, setup / hold / share (bound)
     - +54.0 / +8.5 ps / 65.7% (66%)
     - +0.526 / +0.073 ns / 65.7% (66%)
     - +22.6 / +6.8 ps / 66.1% (70%)
   * - routed cells (logic, taps and spares)
     - 31,782
     - 39,880
     - 31,779

The tree stage of ``gadwall_asap7`` left 0.7% of the L (52 um2) below the bound and the routed layout 0.3% (22 um2), with the 12.6 um2 of the 40 um spare grid inside it, so the level keeps that grid. The IHP tie step replaced 1,059 tree cells by ties as in release 1.2, and the eight release ties kept their own cells and nets on every level.

Spares
------

.. list-table:: Spare groups of the final layouts (``make check-spares``)
   :header-rows: 1

   * - level
     - grid
     - groups, cells, area
     - reach from every register, worst / 95%
   * - ``gadwall_asap7``
     - 40 um, 3 x 3 tiles of 36.1 x 26.9 um
     - 8, 144, 12.60 um2
     - 22.2 / 18.7 um
   * - ``gadwall_ihp``
     - 300 um, 5 x 4 tiles of 264.4 x 246.6 um
     - 18, 558, 5,715.4 um2
     - 181.1 / 148.8 um
   * - ``gadwall_asap7_fast``
     - 40 um, as ``gadwall_asap7``
     - 8, 144, 12.60 um2
     - 22.3 / 18.8 um

The reach equals spares-1's plan within 1 um. The check fails on a layout without spares (the floorplan database of ``gadwall_asap7``: "no spare group in the layout"), and passes on spares-1's two spared layouts with the planned figures.

Clock gates and trees
---------------------

The tree stage moves every group gate to the median of its flops and then each row gate to the median of its group gates, so a row gate no longer sits where synthesis left it when its group gates move. ``make clock-groups`` reads the subtrees of the final layouts:

.. list-table:: Subtrees of the accumulator's gates (``make clock-groups``)
   :header-rows: 1

   * - level
     - gates
     - leaves under each group gate
     - leaf span, groups across the fold at bins 22 and 23
     - leaf span, other groups
   * - ``gadwall_ihp``
     - 16 row gates, 64 group gates of 48 flops
     - 6 to 8 (at most 8 sinks each)
     - 84.5 um worst, 61.0 um mean (112 leaves)
     - 74.6 um worst, 50.5 um mean (348 leaves)
   * - ``gadwall_asap7_fast``
     - 16 row gates, 128 group gates of 24 flops
     - 1
     - 47.1 um worst, 30.3 um mean (16 leaves)
     - 19.9 um worst, 13.1 um mean (112 leaves)
   * - ``gadwall_asap7``
     - 16 row gates
     - no group gates
     -
     -

The plan's three leaves under each IHP group gate could not hold: 48 flops at the kit's fanout limit of 8 need at least six, and the builder made six to eight. The group across the fold has the longest leaves on both gated levels, as the plan expected, but far shorter than the plan's figures from the trial (459 um on IHP, 38 um on ASAP7), because each leaf now serves one side of the fold. After routing the clock slew at the slow corner is at most 53.2 ps, 0.095 ns and 56.5 ps (limits 80 ps, 0.25 ns, 80 ps), worst at a group gate's clock pin on both gated levels (``make check-clock-slew CLOCK_STAGE=final``).

ASAP7 leaf setting (leaf-1)
---------------------------

.. list-table:: ``gadwall_asap7`` with the builder's own leaves and with BUFx4 leaves
   :header-rows: 1

   * - figure
     - layout-4
     - leaf-1
   * - clock network power at the workload
     - 2.013 mW
     - 1.936 mW
   * - total power
     - 7.568 mW
     - 7.512 mW
   * - tree stage, setup / hold / cell area
     - +51.7 / +7.0 ps / 4,878.8 um2
     - +53.1 / +7.9 ps / 4,876.4 um2
   * - routed, setup / hold / cell area
     - +54.0 / +8.5 ps / 4,906.0 um2
     - +61.4 / +7.9 ps / 4,906.4 um2

The fixed leaf saved 0.077 mW of clock network power, but the routed layout lost 0.6 ps of hold and gained 0.4 um2 of area. The rule was to keep the setting only with no loss of slack or area, so ``gadwall_asap7`` and the grade keep the builder's own leaves. The differences lie within the scatter of one placement to the next.

IHP global route (overflow-1)
-----------------------------

IHP's global route left 5 gcell edges over their adjusted capacity, and 2 after the repair at global route, each by one track. Every such edge still had free tracks, and detailed routing ended with no rule fault and no antenna fault. The edges lie at x 871 to 878 um and y 245 to 288 um, among the set logic of rows 4 and 5 at bins 23 and 24, just east of the fold, where repair had strung 34 rebuffer cells on the broadcast set nets. Lowering the Metal3 adjustment from 0.3 to 0.25 (overflow-1) left 2 edges over as well, one of them at the notch's inner corner, so the setting was kept. This is the one departure from the rule that detailed routing starts with no overflow, and it is listed as open below.

Sign-off
--------

signoff-11 gave every check but ``rebuilt`` and ``record`` on all three levels: the committed views were release 1.2's, and ``record`` compared with release 1.3's figures. The views were then rebuilt and committed (80d6bb8), and signoff-12 recorded the figures.

.. list-table:: signoff-12, SIGNOFF PASS on all three levels (28, 29 and 28 checks passed)
   :header-rows: 1

   * - figure
     - ``gadwall_asap7``
     - ``gadwall_ihp``
     - ``gadwall_asap7_fast``
   * - setup, functional mode, slow corner
     - +62.3 ps
     - +0.584 ns
     - +33.0 ps
   * - hold, functional mode, fast corner
     - +6.8 ps
     - +0.076 ns
     - +6.4 ps
   * - hold, shift mode, fast corner
     - +7.1 ps
     - +0.076 ns
     - +6.4 ps
   * - power at the workload (goal)
     - 7.568 mW (7.87)
     - 28.735 mW (31.6)
     - 6.834 mW (7.68)
   * - static drop
     - 0.32%
     - 0.04%
     - 0.32%
   * - mutants caught, all and control
     - 90.0%, 75%
     - 93.3%, 75%
     - 90.0%, 75%
   * - DRC, LVS
     - clean (stock classes only), clean
     - 0 markers, clean
     - clean (stock classes only), clean

Our own checks in the same run passed on every level: scan shift 8 of 8 chains, four-state 9 of 9 on RTL and netlist, layout targets 12, 13 and 12 (SLVT 2.7% and 1.9% on the ASAP7 levels), views 59 of 59, footprint 218, 213 and 218 items (and 218 against ``gadwall_asap7`` for the grade), the floorplan check of the routed layouts 10 of 10 with 3,072 accumulator flops in their slices, clock slew after the tree and after routing, and the spare reach. The final DEFs have these SHA-256 sums:

.. code-block:: text

   gadwall_asap7       f6003f8625a302ca207cfbe85524e091f5204bf0fff6ca8410002880861e9325
   gadwall_ihp         06a1b367977ced88a05ca1e9522802d58779d6989c1953602f47d26c833cc2f2
   gadwall_asap7_fast  b762336163dea893ab53232a85e07a64fddd32fc30374b06ec37118b0ad69cf8

Shift-mode hold into the gated leaves (review row P5) is judged by sign-off's hold in shift mode, where ``scan_en`` holds every gate open: +7.1 ps, +0.076 ns and +6.4 ps at the fast corner.

Power by unit and the IHP clock network against release 1.1 are in the power record.

Open
----

* IHP global route ends with 2 gcell edges one track over the adjusted capacity (above). Detailed routing is clean.
* The ASAP7 leaf setting was tried on ``gadwall_asap7`` only, once.
