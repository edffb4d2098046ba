Sign-off runs
=============

The first routed layouts of both levels were judged with every group of sign-off except the function group (bench, coverage, mutants, gate-level simulation), which waited for the testbench. The runs were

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

Not run
-------

The function group was not part of these runs, and goals and record could not pass without it: the goals need the bench's region and latency figures, and the record needs a whole run written with ``--record``.
