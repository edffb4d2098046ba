Sign-off runs
=============

The first routed layouts of both levels were judged first with every group of sign-off except the function group (bench, coverage, mutants, gate-level simulation), which waited for the testbench. The runs were

.. code-block:: sh

   signoff run signoff/gadwall_ihp.toml --only logic,timing,layout,decks,project -j 6
   signoff run signoff/gadwall_asap7.toml --only logic,timing,layout,decks,project -j 6

on the layouts of the run layout-1 (layout record). The IHP run took 21 minutes and the ASAP7 run 18, most of it DRC.

IHP
---

The first run passed placement, grid, antenna, equivalence, parasitics, electrical, corners, slack, constrained, clocks, exceptions, LVS, routing, power, IR drop and DRC. Three checks failed on the configuration rather than on the layout:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: 2 constant outputs not listed under [[allow]]: s_axi_bresp[0], s_axi_rresp[0]
         fail unread_input: 8 unread inputs not listed under [[allow]]: s_axi_araddr[0], s_axi_araddr[1], ...
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 310 crossings with no [[crossing]] entry
   FAIL  sdc          19 of 21 items passed
         fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns

The response bits are constant because the slave answers only OKAY and SLVERR, and the unread inputs are the ignored address bits and the data bits that no register field holds. The crossings are the reset ports into their synchronizers, the five handshake levels and the three held buses. The scan ports carry a budget of half their clock's period in functional mode, which no limit entry gave. Each now has an entry with its reason in the sign-off configuration, and a run of just those three checks passed them all (structure 7 of 7, crossings 8 of 8, sdc 21 of 21).

.. list-table:: Figures of the IHP run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.343 ns
   * - hold slack, fast corner
     - +0.062 ns
   * - clock skew
     - 0.193 ns
   * - power at the workload
     - 47.7 mW
   * - static drop
     - 0.05% (0.61 mV)
   * - DRC markers
     - 0
   * - cell area
     - 693,544 um2

The drop is small because sign-off feeds each supply over all of its TopMetal1 pin straps, which is how the chip joins the block.

ASAP7
-----

Everything but DRC passed, and the configuration entries above were already in. DRC found two rules that stock blocks do not break:

.. code-block:: text

   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 119 of 'Max. vertical width of M6 : 640nm' at (77.17, 19.28) ...
         fail rule/V7.M7.EN.1: 20 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (44.58, 45.50) ...

Both sit in the power grid's stacks from the M5 straps to the M8 straps, whose M6 landing pads are as tall as the 1.6 um M8 strap. The fix is in the grid script and is recorded in the layout record, section ASAP7 grid DRC.

.. list-table:: Figures of the ASAP7 run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +47.7 ps
   * - hold slack, fast corner
     - +8.8 ps
   * - clock skew
     - 20.4 ps
   * - power at the workload
     - 10.0 mW
   * - static drop
     - 0.35% (2.5 mV)
   * - cell area
     - 4,628 um2

Whole runs
----------

Once the bench built in under two minutes, whole runs followed on the layouts of layout-2, one level at a time:

.. code-block:: sh

   signoff run signoff/gadwall_asap7.toml -j 8 --record
   signoff run signoff/gadwall_ihp.toml -j 8 --record

The first whole run of each level (signoff-2) passed every check. What failed were the rows of the pending list that had stood for the function group, goals and record, because nothing failed under them any more:

.. code-block:: text

   PASS  coverage     3 of 4 items passed
         lines 100 % (at least 90), 431 of 431 covered
         branches 100 % (at least 90), 124 of 124 covered
         fail pending/*: nothing fails under the pending row gadwall_*:coverage: remove the row
   PASS  mutants      all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
                      control 85 % (at least 70), 17 of 20 caught
   PASS  gatesim      every run on the synthesized and the final netlist, from three random starts and from all ones

The rows were removed, and the list of open items is empty. The ASAP7 run took 12 minutes and the IHP run 18, DRC being the longest check on both.

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP
   * - setup slack, slow corner
     - +49.5 ps
     - +0.343 ns
   * - hold slack, fast corner
     - +8.8 ps
     - +0.062 ns
   * - bench region period and worst latency
     - 40 and 33 cycles
     - 40 and 33 cycles
   * - power at the workload
     - 9.96 mW
     - 47.7 mW
   * - synthesized cells
     - 25,138
     - 30,642
   * - cell area
     - 4,629 um2
     - 693,544 um2

Surviving mutants
~~~~~~~~~~~~~~~~~

Three of the twenty control mutants on ASAP7 survived, all in the candidate queue's slot stage: the hit of one rank entry stuck at 1, and the write enable of one slot at one fill position inverted or stuck at 0. The first only adds writes into slots at or beyond the region's fill count, which a later row writes again or the drain never reaches, so we expect it to change no output. The other two can lose the write of a peak into a slot, which shows only when a row with many peaks meets one particular fill count left by the rows before it. The bench has no region that walks every fill count before a row of eight or more peaks, so these two survivors mark a gap in the bench, not an equivalent change. The bars are met (17 of 20 against 14), and the directed case is open work.

Minimum-length core reset
-------------------------

The bench held the core reset for 4 ``clk`` and 2 ``cfg_clk`` cycles, the figure before the specification raised the minimum to 16 and 8, so it never tested the specified length. With the bench at 16 and 8, and twelve runs in place of ten (two more seeds, clock ratios and jitter), both minimum-length reset runs fail on both kits:

.. code-block:: text

   fail run/test=resets_min,seed=8,verilator+rand+reset+2: BENCH FAIL at clk cycle 12765, cfg_clk cycle 6382:
        DROPPED reads 6, expected 0
   fail run/test=resets_min,seed=9,cfg_ratio=2.05,cfg_jitter=3,verilator+rand+reset+2: BENCH FAIL at clk cycle 12861,
        cfg_clk cycle 6276: counter read after a core reset gave 27

(IHP; on ASAP7 the same runs read DROPPED 5 and 8.) Every candidate still matches the model. Only the counters disagree once traffic has stopped, so either the bench's counter expectation across a longer reset or the counters' reset in the RTL is wrong, and that is not settled yet. The two runs stay in and are listed as open, with the gate-level runs of the same tests, the mutant check (which needs every run to pass with no mutant on) and coverage (which needs every run to pass). The whole runs of both levels at this state (signoff-3, commit 83a7bdb) passed every other check and end SIGNOFF OPEN, with the same slack, drop and power as signoff-2 (ASAP7 +49.5 ps setup, +8.8 ps hold, 0.42% drop, 9.95 mW; IHP +0.343 ns, +0.062 ns, 0.05%, 47.7 mW).

Closing runs
------------

Each closing run starts from a clean clone of the repository with an empty build folder and runs
``make signoff LEVEL=... SIGNOFF_FLAGS=--record`` for both levels side by side: synthesis, layout,
views, the whole sign-off and our own checks.

The first (signoff-4, commit 3340f8f, layout-4) gave SIGNOFF PASS on both levels, but our own
four-state start-up of the final netlists failed on both:

.. code-block:: text

   FAIL scan_out[6:0]: 9 of 442 samples after reset unknown, the first at 170.0 ns
   four-state: 8 passed, 1 failed

ASAP7 chain 4 ended on ``core.slice[8].lane1_slice.difference[4]`` and IHP chain 0 on
``core.slice[7].lane1_slice.difference[16]``, row-value flops behind the shadow configuration, which
has no reset and is unknown until the reload. The stitching now ends each chain on the last flop of
its walk that a reset clears (an accumulator flop, or a hold register flop on ``cfg_clk``); at most
3 flops moved (layout-5).

The second (signoff-5, commit f5cc8d1, layout-5) passed everything:

.. code-block:: text

   SIGNOFF PASS gadwall_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   scan shift: 8 passed, 0 failed
   four-state: 9 passed, 0 failed          (RTL and final netlist)
   layout targets of gadwall_asap7: 10 passed, 0 failed
   views of gadwall_asap7: 59 passed, 0 failed
   SIGNOFF PASS gadwall_ihp: 29 passed; not applicable: frozen, macros, levels, faults, record
   scan shift: 8 passed, 0 failed
   four-state: 9 passed, 0 failed          (RTL and final netlist)
   layout targets of gadwall_ihp: 11 passed, 0 failed
   views of gadwall_ihp: 59 passed, 0 failed

``record`` was not applicable because the run wrote runs/signoff.csv (committed as 1aca42a).

.. list-table:: Figures of signoff-4 and signoff-5
   :header-rows: 1

   * - figure
     - ASAP7 signoff-4
     - ASAP7 signoff-5
     - IHP signoff-4
     - IHP signoff-5
   * - setup WNS, slow corner
     - +77.6 ps
     - +27.2 ps
     - +0.324 ns
     - +0.103 ns
   * - hold WNS, fast corner
     - +6.6 ps
     - +7.9 ps
     - +0.052 ns
     - +0.048 ns
   * - static IR drop, worst rail
     -
     - 0.40%
     -
     - 0.06%
   * - power at the workload
     - 9.88 mW
     - 9.84 mW
     - 48.6 mW
     - 48.6 mW
   * - cells placed, synthesized
     -
     - 28,102 / 25,176
     -
     - 35,981 / 30,661
   * - coverage, lines and branches
     - passed
     - 100% / 100%
     - passed
     - 100% / 100%
   * - mutants caught, all and control
     - passed
     - 100% / 85%
     - passed
     - 100% / 85%

Moving a few flops to the chain ends changed the placement after stitching, and setup moved with
it (ASAP7 by 50 ps, IHP by 0.22 ns); both still have margin and no end fails. The control
mutants left are 94, 101 and 105 of the candidate queue, proved equivalent (runs/bench.rst).
