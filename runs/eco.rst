Identification register by ECO
==============================

Release 1.3 adds the read-only register ``ID`` at 0x38 to the configuration slave of all three levels, as a functional ECO on the layouts signed off in release 1.2, and places spare-cell islands in the same round (specification, section Release 1.3). This record holds the change, the patch, the start, the spares, the trial rounds and the figures before and after. The figures after the ECO come from signoff-9, the whole sign-off of the three ECO levels with ``--record``, on the layouts that the rounds below built. Every round was run twice, and both gave final DEFs with the same SHA-256.

The change
----------

``ID`` reads a block code of 0x4854, the kit, the grade and the release 1.3, so 0x48540013 on ``gadwall_asap7_eco``, 0x48541013 on ``gadwall_ihp_eco`` and 0x48540113 on ``gadwall_asap7_fast_eco``. A read answers OKAY in every state of the core, and a write answers SLVERR with any strobes and changes nothing. ``eco/rtl.patch`` adds the word to the slave's read multiplexer, with one tie cell for each bit of the release field through a new kit wrapper, ``gadwall_tie_cell``. ``eco/tb.patch`` adds the checks to six of the twelve existing bench runs and the value to the reference model. The only check that changed is the one that expected SLVERR on a read of 0x38. ``make eco-sources`` applies both patches to a copy of ``rtl/`` and ``tb/`` in the build folder, which the ECO levels' design files name, and their synthesis gives each level's reference netlist (25,880, 30,980 and 25,836 cells).

The patch
---------

No tool computes a functional patch, so each level has a hand-written one (``eco/LEVEL/patch.tcl``), one comment per change, with the same structure on all three:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - function
     - ASAP7 cells
     - IHP cells
   * - word 14 from the address register
     - NOR3x1, AND3x1 (on the flops' QN)
     - and3_1, nor3_1 (on Q)
   * - the read's address transfer, from the slave's ``arready`` term and ``s_axi_arvalid``
     - AND4x2, and a BUFx2 for the release bits
     - and4_1, and a buf_2
   * - OKAY in place of SLVERR
     - INVx2 and AND2x2 before ``read_slave_error``
     - nor2b_1
   * - block code, kit and grade bits that are 1
     - 5 OR2x2 (6 on the grade, with bit 8)
     - 6 or2_1 (with bit 12)
   * - release 1.3, one tie each
     - 8 AO21x1 and 8 ties (3 high, 5 low)
     - 8 a21o_1 and 8 ties
   * - cells
     - 27 (28 on the grade)
     - 27

Each new term goes in front of a read data flop's D pin, whose old net becomes one input of the OR or AND-OR. The select takes ``arready``, the read phase masked by the reset, from the net ahead of that port's buffer, so it is low in reset and adds no load to the read phase flop, which already drives 8 pins on IHP. No net of the patch has more than 8 loads. ``equiv`` proves each final netlist equal to the synthesis of the patched RTL, and ``rtl`` to the patched RTL, on all three levels.

The start
---------

Each round starts from its frozen level's final database as ``make`` rebuilds it from the release 1.2 scripts. The build checks the final DEF against the SHA-256 kept in ``eco/LEVEL/start.sha256`` before the round may start:

.. list-table::
   :header-rows: 1

   * - frozen level
     - final DEF SHA-256
   * - ``gadwall_asap7``
     - c4bbbce2c128cdbdde0fcf6d563dddd58e879e998b8f231bd7b86f86d7aceca1
   * - ``gadwall_ihp``
     - 889f4c135a4f189f09981190d7d29c1f5a91b125eff50943b18fcd301a7d0be7
   * - ``gadwall_asap7_fast``
     - 5cb4011825552bb9c99cf6ef0e365b88e96c4f0a628525f36af685c627798d5c

The first two are the values that the release 1.2 records give. The grade's was not recorded in release 1.2, and is that of its rebuild from 06a0962 here. The round removes the filler cells, locks every other start cell, places each new cell at the mean place of the cells it connects to, legalizes only the new cells, takes the wires off the nets whose pins changed and routes them and the new nets incrementally. Timing is repaired only where a new path or a new net misses, with every start cell and net don't-touch. No round needed a repair: after routing, no new path missed and no limit was broken on any level.

``frozen``'s figures
--------------------

Sign-off compares each final DEF with its start (``keep = ports, pins, pin_order, outline, clock_tree, placement``, with ``spare_*`` as the one exception, since the spare flops are new cells that the clock-tree item counts). The goals bound its figures in each ECO level's own configuration:

.. list-table:: signoff-9
   :header-rows: 1

   * - figure
     - ``gadwall_asap7_eco``
     - ``gadwall_ihp_eco``
     - ``gadwall_asap7_fast_eco``
   * - cells moved, resized, removed
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - cells added (patch and spares, less the spare ties that connect to nothing)
     - 230
     - 433
     - 231
   * - nets rerouted
     - 101
     - 324
     - 112
   * - of which new nets
     - 69
     - 111
     - 70
   * - of which start nets whose pins the patch changed
     - 22
     - 23
     - 23
   * - of which other start nets
     - 10
     - 190
     - 19

``eco/rerouted.py`` compares the wiring of every net in the two DEFs and names the other start nets, with their distance to the nearest new cell (``final/rerouted.txt`` of each level). Every one lies within 1 um of a new cell on the ASAP7 levels and within 11.3 um on IHP, where the cells are 3.8 um tall. They are the router's rule repairs around the new cells' pins: a jog moved by a track or two, or a via landing moved by 35 nm, as in this net of ``gadwall_ihp_eco``::

   -Metal3 ( 148800 50400 ) ( 151680 * )
   -Metal2 ( 151680 37115 ) ( * 50400 )
   +Metal3 ( 148800 50400 ) ( 152160 * )
   +Metal2 ( 152160 47460 ) ( * 50400 )

Among them are one ``cfg_clk`` leaf net on the grade and nine leaf nets on IHP. Their cells, places and sinks are unchanged, which ``frozen`` holds, and the clock slew and skew stay at their release 1.2 figures (below). On IHP we first suspected spare cells placed under start wires on Metal1, where IHP routes signals too, and tried a round that blocked the sites under every Metal1 wire near the new cells (55,738 blockages) while they were legalized. The same 190 nets were rewired, so Metal1 shorts are not the cause, and the blockages were taken out again.

Spares
------

Seven islands per level, each at the centre of its units' registers in the start layout. The mix is in the specification. Each island has 31 cells on ASAP7 (25 spares and 6 input ties) and 62 on IHP (50 and 12).

.. list-table:: Islands of ``gadwall_asap7_eco``, 2.68 um2 each
   :header-rows: 1

   * - island
     - centre (um)
     - spread (um)
     - farthest register of its units from any island
   * - ``slices``
     - 22.0, 43.7
     - 8.5 x 1.9
     - 33.9 um (``core.slice[14].lane1_slice.difference[17]``)
   * - ``fronts``
     - 13.2, 29.6
     - 8.2 x 1.9
     - 23.6 um (``core.input_stage.count_dropped[1]``)
   * - ``grid_west``
     - 36.7, 45.9
     - 8.7 x 1.6
     - 39.4 um (``core.accumulator.bank[15].row_bank.masks[5]``)
   * - ``grid_east``
     - 87.0, 28.0
     - 9.4 x 2.2
     - 27.7 um (``core.accumulator.bank[15].row_bank.masks[191]``)
   * - ``band``
     - 63.6, 47.9
     - 7.6 x 1.9
     - 30.7 um (``core.row_scanner.previous_counts[22]``)
   * - ``queue``
     - 80.8, 19.0
     - 8.0 x 3.2
     - 32.0 um (``core.candidate_queue.cand_data[26]``)
   * - ``slave``
     - 19.6, 11.0
     - 7.7 x 1.9
     - 32.8 um (``core_control.overflows[9]``)

``gadwall_asap7_fast_eco`` has the same islands within a few um (its registers were placed by their own run), with the farthest registers 24.2 to 44.1 um from an island. In all, 217 cells and 18.78 um2 on each ASAP7 level.

.. list-table:: Islands of ``gadwall_ihp_eco``, 635.0 um2 each
   :header-rows: 1

   * - island
     - centre (um)
     - spread (um)
     - farthest register of its units from any island
   * - ``slices``
     - 357.1, 421.2
     - 117.6 x 49.1
     - 490.9 um
   * - ``fronts``
     - 237.5, 375.3
     - 117.1 x 37.8
     - 389.8 um
   * - ``grid_west``
     - 454.0, 569.6
     - 117.1 x 49.1
     - 522.4 um
   * - ``grid_east``
     - 1,053.2, 353.8
     - 118.8 x 90.7
     - 333.7 um
   * - ``band``
     - 761.1, 552.7
     - 112.8 x 37.8
     - 347.1 um
   * - ``queue``
     - 944.9, 290.4
     - 115.7 x 34.0
     - 406.3 um
   * - ``slave``
     - 170.5, 196.4
     - 120.5 x 30.2
     - 435.4 um

434 cells and 4,445 um2 on IHP, 1.1% of its 39,202 placed cells. On IHP a register can lie up to about half a millimetre from its nearest island, which adds on the order of 0.1 pF of wire to a fix, against a period of 11.4 ns on ``cfg_clk`` and 5.7 ns on ``clk``. A fix on all but the paths nearest the clock can therefore use the nearest island, and one that cannot must be timed before it is drawn.

A metal-only fix takes its cells from the nearest island, lifts their inputs off the island's input ties, and wires them on the upper layers. The release field changes the same way: each of its eight ties drives one AND-OR input alone, which ``make check-targets`` holds (release-ties step), so going to 1.4 moves three gate inputs between the ties that the change frees and the slave island's spare tie-low (specification, section Spare cells). This release makes no metal-only change.

Before and after
----------------

.. list-table:: release 1.2 (runs/signoff.csv) and the ECO levels (signoff-9)
   :header-rows: 1

   * - figure
     - ``gadwall_asap7`` / ``_eco``
     - ``gadwall_ihp`` / ``_eco``
     - ``gadwall_asap7_fast`` / ``_eco``
   * - setup, slow corner
     - +64.4 / +64.4 ps
     - +0.508 / +0.508 ns
     - +34.9 / +34.8 ps
   * - hold, fast corner
     - +6.8 / +6.8 ps
     - +0.052 / +0.052 ns
     - +9.2 / +9.3 ps
   * - power at the workload (goal)
     - 7.46 / 7.46 mW (7.87)
     - 35.12 / 35.13 mW (38.9)
     - 8.53 / 8.53 mW (8.91)
   * - synthesized cells
     - 25,811 / 25,880
     - 30,795 / 30,980
     - 25,732 / 25,836
   * - cell area (sign-off)
     - 4,861.7 / 4,882.5 um2
     - 719,665 / 724,379 um2
     - 4,914.8 / 4,935.7 um2
   * - share of the L after routing (bound)
     - 65.5% / 65.8% (66%)
     - 64.5% / 64.9% (66%)
     - 66.2% / 66.5% (70%)
   * - wire
     - 211,813 / 212,256 um
     - 2,480,400 / 2,490,366 um
     - 206,890 / 207,393 um
   * - static drop, worst rail
     - 0.28% / 0.28%
     - 0.04% / 0.04%
     - 0.38% / 0.38%
   * - clock slew after routing, our check
     - 53.5 / 53.5 ps
     - 0.106 / 0.106 ns
     - 51.9 / 51.9 ps

The synthesized counts of the ECO levels are those of the patched RTL, which sign-off takes as ``files.synth``. On IHP they include more than the patch, since synthesis of the patched RTL was free to restructure the whole slave, which is why the hand-written patch is placed on the frozen netlist instead. The shares are our layout check's, over the core L with taps and fill aside. On both ASAP7 levels every accumulator flop is still in its slice, the scan chains and their order are release 1.2's (8 of 8 shift on the final netlists), and the footprint check holds each ECO level's abstract equal to its frozen level's committed one (217 items on ASAP7, 212 on IHP).

New paths
---------

The round times the paths through the patch on its own extraction, and sign-off times the whole block. Worst new paths from the round's report (``round/new_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - level
     - worst setup, slow corner
     - worst hold, fast corner
   * - ``gadwall_asap7_eco``
     - +600.2 ps, ``core_control.snapshot_value[27]`` to ``s_axi_rdata[27]`` through an OR term
     - +25.8 ps, ``s_axi_arvalid`` to ``s_axi_rdata[30]``
   * - ``gadwall_ihp_eco``
     - +3.496 ns, ``core_control.snapshot_value[12]`` to ``s_axi_rdata[12]``
     - +0.224 ns, ``s_axi_arvalid`` to ``read_slave_error``
   * - ``gadwall_asap7_fast_eco``
     - +445.7 ps, ``core_control.snapshot_value[8]`` to ``s_axi_rdata[8]``
     - +28.5 ps, ``s_axi_arvalid`` to ``s_axi_rdata[8]``

The worst setup paths through the new OR terms start at the snapshot register and pass the existing read multiplexer first. The path from ``s_axi_arvalid`` through the select is shorter than those, and the block's worst paths are elsewhere, in the row slice (ASAP7) and the rank stage (IHP), as in release 1.2.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - run
     - what happened
     - what followed
   * - eco-round-0
     - The first round's timing repair reacted to a start path that read just under the 6 ps hold margin on the flow's extraction. It resized 27 start cells and added 401 hold buffers, and the L's share rose to 66.2%.
     - Repair now runs only for misses on new paths and limits, with start cells and nets don't-touch (review finding E17). No round has needed it since.
   * - eco-round-1
     - On IHP the select drew on the read phase flop, which already drives 8 pins. The round's repair split that start net.
     - The select takes the slave's ``arready`` term instead (E16).
   * - eco-trial-1
     - Sign-off could not read the final netlists: each new cell and its output net had the same name.
     - New nets are named after their cell with ``_out`` (E15).
   * - eco-trial-2
     - Whole sign-off of all three ECO levels. Only ``frozen`` (an exception for fill, which it does not compare) and ``record`` failed. ``constrained``, ``equiv``, ``rtl`` and ``crossings`` passed with the tied spare flops, which the review had feared (E1).
     - The fill exception went, goals were set from the figures, and signoff-9 recorded the levels.
   * - eco-keepout
     - IHP round with placement blockages over Metal1 wires near the new cells.
     - The same 190 nets were rewired; the blockages were taken out.

Not run or not checked
----------------------

No metal-only change was made, so the use of the spares and of the release ties is described and held by our checks, not tried on a layout. The spare exemptions of our checks were seen to fail on planted faults on ``gadwall_asap7_eco`` only (checks record, section Spare cells against planted faults). The bench's new checks were seen to fail on a wrong expected kit, a wrong clock for the defines and missing defines, not on a wrong SLVERR for a write of ``ID`` in flight during a configuration reset. The IHP clock tree of the ECO level is release 1.2's, whose review is in the clock-tree record.
