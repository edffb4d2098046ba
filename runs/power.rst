Power
=====

Release 1.0 spends most of its power on clocks. At the workload (one region every 40 cycles, hits in
the first 20), the flops' internal power and the clock tree make up about two thirds of the total on
both kits, while the scanner, the peak finder, the candidate queue and the row slices work for only
about half of each region. Release 1.1 gates the clock of each unit that idles for a large share of
the region. The target is 20% below release 1.0 on each level: at most 7.87 mW on ASAP7 and 38.9 mW
on IHP, both at the workload and the signed-off period, as sign-off's ``power_mw`` gives them.

Baseline
--------

The tables split sign-off's instance report of release-1 (commit 1aca42a, ``power/instances.tsv``)
by unit with ``scripts/power_units.py``. A clock tree cell counts in the row "clock tree", and the
last column shares its power out over the units by the flops that each tree cell clocks
(``scripts/clock_edges.tcl`` walks the tree of the routed layout). Powers are in mW.

.. code-block:: text

   gadwall_asap7, release-1        flops  internal  switching  leakage   total  tree below
   accumulator                      3088    1.341     0.089     0.002    1.432    0.623
   row slices                        800    1.242     0.166     0.000    1.409    0.494
   row scanner                       760    1.036     0.041     0.000    1.077    0.483
   candidate queue                   637    0.820     0.027     0.000    0.847    0.407
   peak finder                       229    0.311     0.005     0.000    0.317    0.154
   input stage                        60    0.086     0.008     0.000    0.094    0.037
   front ends                         66    0.111     0.018     0.001    0.130    0.042
   lane pipeline                      16    0.027     0.002     0.000    0.030    0.010
   core control                      383    0.226     0.000     0.000    0.227    0.114
   configuration                     424    0.159     0.000     0.000    0.159    0.069
   clock tree                          0    0.959     1.474     0.001    2.434
   other cells                         0    0.465     1.214     0.010    1.689
   total                            6463    6.783     3.045     0.015    9.843    2.434

   gadwall_ihp, release-1          flops  internal  switching  leakage   total  tree below
   accumulator                      3088    7.877     0.055     0.002    7.934    3.265
   row slices                        800    6.833     0.603     0.001    7.437    2.380
   row scanner                       760    5.988     0.136     0.001    6.124    2.280
   candidate queue                   637    4.539     0.084     0.000    4.623    1.879
   peak finder                       229    1.794     0.023     0.000    1.817    0.659
   input stage                        60    0.477     0.027     0.000    0.504    0.170
   front ends                         66    0.561     0.052     0.000    0.613    0.188
   lane pipeline                      16    0.132     0.014     0.000    0.146    0.046
   core control                      383    1.311     0.001     0.000    1.312    0.565
   configuration                     424    0.933     0.000     0.000    0.933    0.525
   clock tree                          0    5.462     6.494     0.001   11.957
   other cells                         0    1.243     3.951     0.003    5.197
   total                            6463   37.149    11.438     0.008   48.595   11.957

Leakage is negligible at the typical corner on both kits. Switching power sits mostly in the clock
tree's nets and in the repair and hold buffers ("other cells"), so the units' own power is nearly all
internal power of their flops. Of the tree, the trunk above the gates and leaf buffers (0.31 mW on
ASAP7, 2.21 mW on IHP) keeps running whatever is gated.

The script stops on a bad input: a power field that is not a number, or an instance of the tree
that the report lacks, ends it with exit status 1 and the line named
(``bad1.tsv:1001: a power value is not a number``,
``sink clkbuf_leaf_3_clk is not in the instance report``).

Estimate
--------

We estimated each candidate gate before changing the RTL, with ``scripts/power_estimate.py`` over
the same run. A flop's clock power is the clock-pin term of a least-squares fit of every flop's
internal power against the toggle rates of its clock, data and output pins: 1.27 uW for a flop
clocked at 1.06 GHz on ASAP7, and 7.34 uW at 175 MHz on IHP. The tree below a gate is its unit's
share of the tree less the trunk, and an added gate costs what an idle gate of the same run draws
(0.90 uW and 2.65 uW). The open edges per region are counted from the RTL and the pipeline table,
with hits in all 20 cycles of the region, which is the upper end of the workload. The counters open
for their events, and the staging registers for AXI writes, both read from the workload's activity.

.. code-block:: text

   group               flops  open edges   clocked mW        saving mW
                              of 40        ASAP7    IHP      ASAP7    IHP
   lane gates (2)        880     23         1.594   8.588    0.677   3.650
   scanner gate          760     20         1.386   7.439    0.693   3.720
   peak gate             229     17         0.425   2.219    0.244   1.276
   rank gate             343     17         0.627   3.343    0.360   1.922
   slot gates (2)        252      8         0.460   2.456    0.368   1.965
   counter gates (5)     160      2.2       0.245   1.367    0.231   1.290
   staging gate          176      0.1       0.137   0.824    0.137   0.823
   all, less 13 idle gates                                   2.699  14.611
                                                            (27.4%) (30.1%)

The accumulator's row gates already stop idle rows, but a row opens for 13 edges of each region and
then clocks all 192 of its flops for a set that touches at most two bins. Gates on groups of bins
would clock only the groups that a set hits, estimated at 1.6 groups a set edge and all of them for
the clear:

.. code-block:: text

   accumulator bin groups     saving ASAP7         saving IHP
   4 groups of 8 bins         0.965 mW (9.8%)      5.436 mW (11.2%)
   8 groups of 4 bins         1.243 mW (12.6%)     7.121 mW (14.7%)

The input registers stay on the free-running clock. A gate there would need its enable from the hit
ports themselves, which have only the port budget left, and the lane words are 15 flops each. The
drain and candidate output register (42 flops) sit on the output port path and are busy for a
quarter of the region, so a gate there would save about 0.02 mW on ASAP7.

The unit gates alone reach the target on both kits in the estimate, with 7 and 10 points to spare.
They change only which edges load the registers, not the data path, and the ASAP7 worst path
(lane front end to row slice) stays on one gate. The bin groups would add 128 gates and a one-hot
group field to every set port, which changes the set path and the accumulator's placement. We
therefore gate the units first and keep the bin groups for a second step, if the measured power
falls short of the target.

Gates as built
--------------

The RTL carries the unit gates of the estimate, with the enables of the specification's section
Clock gating. The open edges are read from the gated clocks' toggle rates in sign-off's workload
activity of the final layouts (signoff-6, below), as a share of the 40 cycles of a region:

.. code-block:: text

   gate                    enable                                         open edges of 40
                                                                          (estimate)
   lane_gate0, lane_gate1  hit valid in the input register, awake, reset  21.8 (23)
   scanner_gate            eor_set, awake, reset                          19.0 (20)
   peak_gate               middle_valid, peak_valid, reset                16.2 (17)
   rank_gate               peak_valid, rank_valid, reset                  16.2 (17)
   slot_gate (2)           rank_valid in the write bank, reset             7.6 each (8)
   counter_gate (5)        the counter's event, reset                     1.0, 2.6, 0.05, 0.6, 0.05
   staging_gate            write_phase, reset                             0.16 of 40 cfg_clk cycles

The workload has hits in about 19 of every 40 cycles, a little under the estimate's 20, so every
gate opens for slightly fewer edges than estimated.

Result
------

Sign-off's power at the workload, with the same run and period as release 1.0:

.. code-block:: text

   level            release-1 (1.0)   signoff-6 (1.1)   change    goal
   gadwall_asap7    9.843 mW          7.463 mW          -24.2%    <= 7.87 mW
   gadwall_ihp     48.595 mW         34.623 mW          -28.8%    <= 38.9 mW

   clock power (sign-off's clock_power_mw)
   gadwall_asap7    2.542 mW          2.001 mW          -21.3%
   gadwall_ihp     12.072 mW          8.513 mW          -29.5%

By unit, from ``make power-units`` on both runs (mW, total of the unit's cells; the tree's own
cells in the row "clock tree"):

.. code-block:: text

                         ASAP7                IHP
   unit                  1.0      1.1         1.0      1.1
   accumulator           1.432    1.385       7.934    7.862
   row slices            1.409    0.963       7.437    5.232
   row scanner           1.077    0.592       6.124    3.299
   candidate queue       0.847    0.338       4.623    1.857
   peak finder           0.317    0.148       1.817    0.849
   input stage           0.094    0.094       0.504    0.517
   front ends            0.130    0.099       0.613    0.434
   lane pipeline         0.030    0.037       0.146    0.121
   core control          0.227    0.033       1.312    0.196
   configuration         0.159    0.048       0.933    0.282
   clock tree            2.434    1.916      11.957    8.341
   other cells           1.689    1.810       5.197    5.634
   total                 9.843    7.463      48.595   34.623

The gated units lost half or more of their power, and the tree lost 0.52 mW and 3.62 mW. The
accumulator is unchanged, as planned. "Other cells" grew by 0.12 mW and 0.44 mW: these are the
buffers that the new transition limits added (below), and the lane gates' enable logic.

Steps
-----

.. code-block:: text

   run        change                                          ASAP7 mW   IHP mW    setup ASAP7 / IHP
   release-1  release 1.0                                      9.843     48.595    +27.2 ps / +0.103 ns
   gating-1   unit clock gates                                 7.246     34.930    +65.0 ps / +0.071 ns
   gating-2   transition limits (160 ps, 0.64 ns), slot banks  7.463     34.621    +64.4 ps / +0.449 ns
              as registers, write response ungated
   signoff-6  IHP tie trees sized up (electrical clean)        7.463     34.623    +64.4 ps / +0.645 ns

The gates alone gave 26.4% and 28.1%, close to the estimate of 27.4% and 30.1%. The transition
limits cost 0.22 mW on ASAP7, where repair added about 3,800 cells for the 160 ps limit at SS
(from 28,140 to 31,933 after routing), and IHP came out 0.31 mW lower, with repair shortening the
slowest edges. gating-1 failed sign-off's RTL reader, which took the two slot banks for
a memory, and had the write response's error bit behind the staging gate, a port register on a
gated clock. Both were changed before gating-2. gating-2 left 25 tie pins over IHP's slew limit,
cured in signoff-6 by sizing the tie trees.

The bin-group gates of the accumulator were not needed for the target and were not built. They
remain the largest saving left, 1.0 to 1.2 mW on ASAP7 and 5.4 to 7.1 mW on IHP by the estimate.

Proofs
------

``make prove-gating`` (run gating-proofs, on the RTL of release 1.1) proves each gated unit equal
to release 1.0 at its outputs in every cycle after a 16-cycle reset, from free and independent
start states of both copies, with ``scan_en`` low. Release 1.0's RTL comes from git at 1aca42a.
A case with a gate's reset term removed must give a counterexample, and sign-off's surviving
mutants that only keep a gate open must prove equal:

.. code-block:: text

   PASS core_front: proved in 154 s
   PASS accumulator: proved in 362 s
   PASS scan: proved in 450 s
   PASS queue: proved in 13 s
   PASS control: proved in 47 s
   PASS slave: proved in 12 s
   PASS lane_reset: counterexample in 0 s, differ_lane0 in cycle 16
   PASS scanner_reset: counterexample in 0 s, differ_clear_request in cycle 16
   PASS peak_reset: counterexample in 0 s, differ_peak_flags in cycle 16
   PASS rank_reset: counterexample in 1 s, differ_count_overflow in cycle 33
   PASS counter_reset: counterexample in 2 s, differ_snapshot_value in cycle 16
   PASS staging_reset: counterexample in 1 s, differ_read_data in cycle 10
   PASS mutant_11: proved in 146 s
   PASS mutant_22: proved in 458 s
   PASS mutant_99: proved in 458 s
   PASS mutant_105: proved in 13 s

Antenna diodes in the instance report
-------------------------------------

``make power-units`` stopped on release-5's IHP run at the first line of its instance report:

.. code-block:: text

   ANTENNA_1	sg13g2_antennanp	-3.9077785061666925e-13	0.0	4.3200005205024095e-12	3.929222832516066e-12
   ERROR: .../gadwall_ihp/power/instances.tsv:2: negative power

The kit's Liberty gives the diode's pin a passive power table with negative rise values and positive fall values (about 2.5e-4 either way), so the reported internal power can be negative, and that is no fault of the run. The release 2.0 trial therefore split the IHP power from a copy of the report with that value set to zero. ``scripts/power_units.py`` now takes internal power with the sign that the report gives it. It still stops on a value that is no number or no finite number, on negative switching or leakage power, and on a total that differs from the sum of its parts. On the same report (run power-units-1, ``POWER_RUN`` set to release-5's IHP sign-off folder) it reads all 83,583 lines and gives 35.1203 mW in all, with the one antenna diode in "other cells".

``tests/cases/power_units/run.sh`` holds six lines of that report, the antenna diode among them, and runs the script on them and on four copies with one bad value each (5 of 5 cases as expected):

.. code-block:: text

   PASS report: other cells 0 0 -0.0000 0.0000 0.0000 0.0000 0.0000
   PASS not_a_number: ERROR: .../not_a_number.tsv:2: a power value is not a number
   PASS not_finite: ERROR: .../not_finite.tsv:2: a power value is not a finite number
   PASS negative_leakage: ERROR: .../negative_leakage.tsv:2: negative switching or leakage power
   PASS wrong_total: ERROR: .../wrong_total.tsv:3: internal + switching + leakage differ from total

Release 2.0 bank gates (gating-proofs-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 puts each row bank's clock gates behind ``gadwall_bank_gates``, and each level's design file selects one of its three implementations: the row gate alone (``gadwall_asap7``), 4 groups of 8 bins below the row gate (``gadwall_ihp``) and 8 groups of 4 below it (``gadwall_asap7_fast``). At commit 645b022 the committed proofs built no case that holds the accumulator (the accumulator, core front and row order cases), because they read only the files directly in ``rtl/`` and so lacked ``gadwall_bank_gates`` ("unknown module"). With an implementation given, the fold of the clock gates stopped at the first group gate ("groups[3].group_gate.gated_clk is gated from groups[0].group_gate.clk, not from clk").

Each case now reads the RTL files and defines of one level's design file, with the kit's cells from the proof models, and the accumulator is proved once for each implementation against release 1.0's accumulator, all 3,072 mask outputs in every cycle after a 16-cycle reset from any start state of both copies. A group gate below the row gate is folded into one enable, the AND of its own enable and the row gate's. The latch model gives exactly that, because a group's flops load at an edge only when both enables were high before it. After flattening, a group's enable and gated clock are single bits of the vectors ``group_enable`` and ``group_clk``, so the fold first splits every net at a gate into bits and checks that each enable and gated clock it renames is one bit wide. Every other case reads the grade's design file. The core front and row order cases hold the whole core, but no accumulator flop lies in the cone of their outputs, so the grouping does not reach them.

The planted faults of gating-1 are made in a copy of each grouping's bank gates: the clear term of the last group removed, lane 1's term removed, and the group decoded from bits 3 and below of the bin instead of the top bits. On the row gate alone the row gate's clear term is removed. Planted faults are now searched by bounded model checking up to 80 cycles, which found each within 1 s, where ``pdr`` took 324 s on ``lane1_term_4``. A fault with no trace in 80 cycles fails its case, as does a proof of it.

``make -s prove-gating`` at commit 645b022's RTL, on one thread of a machine shared with other jobs, passed 28 of 28 cases in 61 min 53 s. The times below are those of the proof engine and leave out the build of each miter (up to about a minute for the accumulator with 8 groups). The fold's count covers both copies, with release 1.0's 16 row gates in each accumulator case.

.. code-block:: text

   PASS core_front: proved in 133 s, 2 gates folded, 0 nested
   PASS scan: proved in 421 s, 2 gates folded, 0 nested
   PASS queue: proved in 17 s, 3 gates folded, 0 nested
   PASS control: proved in 54 s, 9 gates folded, 0 nested
   PASS slave: proved in 13 s, 3 gates folded, 0 nested
   PASS accumulator_row: proved in 503 s, 32 gates folded, 0 nested
   PASS accumulator_row_4_groups: proved in 455 s, 96 gates folded, 64 nested
   PASS accumulator_row_8_groups: proved in 436 s, 160 gates folded, 128 nested
   PASS lane_reset: counterexample in 1 s, differ_lane0 in cycle 16
   PASS scanner_reset: counterexample in 1 s, differ_clear_request in cycle 16
   PASS peak_reset: counterexample in 1 s, differ_peak_flags in cycle 16
   PASS rank_reset: counterexample in 1 s, differ_count_overflow in cycle 33
   PASS counter_reset: counterexample in 0 s, differ_snapshot_value in cycle 16
   PASS staging_reset: counterexample in 1 s, differ_read_data in cycle 10
   PASS row_clear: counterexample in 0 s, differ_row_masks in cycle 16
   PASS group_clear_4: counterexample in 0 s, differ_row_masks in cycle 16
   PASS lane1_term_4: counterexample in 1 s, differ_row_masks in cycle 18
   PASS bin_bits_4: counterexample in 0 s, differ_row_masks in cycle 18
   PASS group_clear_8: counterexample in 1 s, differ_row_masks in cycle 16
   PASS lane1_term_8: counterexample in 1 s, differ_row_masks in cycle 18
   PASS bin_bits_8: counterexample in 1 s, differ_row_masks in cycle 18
   PASS mutant_11: proved in 152 s, 2 gates folded, 0 nested
   PASS mutant_22: proved in 458 s, 2 gates folded, 0 nested
   PASS mutant_99: proved in 411 s, 2 gates folded, 0 nested
   PASS mutant_105: proved in 13 s, 3 gates folded, 0 nested
   PASS row_order: proved in 0 s, 2 gates folded, 0 nested
   PASS framing_short: counterexample in 0 s, row_out_of_order in cycle 55
   PASS row_skip: counterexample in 0 s, row_out_of_order in cycle 52

.. list-table::
   :header-rows: 1

   * - accumulator
     - before, earlier RTL
     - gating-proofs-2, landed RTL
   * - row gate alone
     - proved in 362 s (gating-proofs, release 1.1)
     - proved in 503 s, row clear fault in cycle 16
   * - 4 groups below the row gate
     - 4 groups in place of the row gate proved in 417 s, its three faults found in 2 to 465 s (gating-1)
     - proved in 455 s, each of the three faults within 1 s
   * - 8 groups below the row gate
     - proved in 424 s (gating-1)
     - proved in 436 s, each of the three faults within 1 s

Not run: a group enable held open as a mutant (gating-1 proved one in 452 s), sign-off's mutants on the landed RTL, and scan capture through nested gates, since every miter holds the test enable low.

Not done
--------

* The estimate's flop clock power is a fit over the flops of one run, and its tree share assumes
  that the tree below a unit is in proportion to its flops. The measured result, not the
  estimate, is what the goal is judged on.
* The candidate queue's proof against release 1.0 takes the scanner's row order as given
  (rows 0 to 15 on consecutive cycles, no start before the last row). Release 1.2 proves that
  order on the core (case ``row_order`` of ``make prove-gating``, release record of 1.2).

Release 2.0
-----------

Release 2.0 adds the bin-group gates below the row gates on ``gadwall_ihp`` (4 groups of 8 bins) and ``gadwall_asap7_fast`` (8 groups of 4), keeps the row gates alone on ``gadwall_asap7``, and fixes IHP's tree leaves at buf_4. Its goals are at least 10% below release 1.3 on the gated levels, 31.6 mW and 7.68 mW, and 7.87 mW on ``gadwall_asap7`` as before. Sign-off's power at the workload in signoff-12 (same bench run and periods as release 1.3):

.. code-block:: text

   level                release 1.3 (release-5)   release 2.0 (signoff-12)   goal       plan
   gadwall_asap7         7.463 mW                  7.568 mW                  <= 7.87    7.46
   gadwall_ihp          35.128 mW                 28.735 mW  (-18.2%)        <= 31.6    29.03
   gadwall_asap7_fast    8.534 mW                  6.834 mW  (-19.9%)        <= 7.68    6.93

By unit, from ``make power-units`` on release-5's ECO levels and on signoff-12 (mW):

.. code-block:: text

                         gadwall_asap7      gadwall_ihp        gadwall_asap7_fast
   unit                  1.3      2.0       1.3      2.0       1.3      2.0
   accumulator           1.385    1.372     7.860    3.450     1.554    0.577
   row slices            0.963    0.960     5.255    5.231     1.096    1.088
   row scanner           0.592    0.592     3.310    3.285     0.662    0.659
   candidate queue       0.338    0.334     1.853    1.853     0.380    0.379
   peak finder           0.148    0.146     0.848    0.836     0.165    0.167
   input stage           0.094    0.095     0.512    0.508     0.109    0.107
   front ends            0.099    0.088     0.425    0.432     0.113    0.113
   lane pipeline         0.037    0.036     0.123    0.127     0.040    0.038
   core control          0.033    0.033     0.192    0.195     0.036    0.037
   configuration         0.048    0.049     0.282    0.280     0.055    0.055
   clock tree            1.917    2.013     8.920    6.565     2.215    1.503
   other cells           1.810    1.851     5.549    5.972     2.108    2.112
   total                 7.463    7.568    35.128   28.735     8.534    6.834

On the gated levels the accumulator (its mask flops, gates and enables) and the clock tree carry the whole saving, 4.41 and 2.36 mW on IHP and 0.98 and 0.71 mW on the grade, and every other unit stays within 0.03 mW of release 1.3. Both figures lie within the plan's margin of its estimate (29.03 and 6.93 mW, margins 1.47 and 0.37 mW): IHP came out 0.30 mW and the grade 0.10 mW below it, so no gap needed a cause. The IHP clock network (the tree's own cells) draws 6.57 mW, against 8.51 mW in release 1.1 and 8.92 mW in release 1.3, within the plan's estimate of 7.0 to 7.6 mW for the whole network with its gates; the buf_4 leaves and the group gates both count in it. "Other cells" rose by 0.42 mW on IHP, the group enables' logic and the buffers on the clear and set nets that the kit's fanout limit of 8 needs.

``gadwall_asap7`` drew 0.105 mW more than in release 1.3: its tree was rebuilt on a new placement with the spare groups in it and came out 0.096 mW higher, which is the scatter of the tree between placements that the plan's margin allows for. The fixed-leaf trial on this level (leaf-1, release 2.0 record) drew 1.936 mW in the tree and 7.512 mW in all, but was not kept, because its routed hold and area came out slightly worse.

``scripts/power_units.py`` now reads a negative internal power as the Liberty gives it. It parsed release-5's ``gadwall_ihp_eco`` run, whose antenna cells carry such a figure and which the earlier script refused; the estimate of the plan had used a copy with that figure set to zero.
