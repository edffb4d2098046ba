Own checks
==========

These are the checks that sign-off does not make, run on the routed layouts of the run layout-1 (layout record) on both kits. Each was also run once on a damaged copy of its input, kept outside the repository, to see it fail.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - ASAP7
     - IHP
   * - scan shift through every chain of the final netlist (``make scan-sim``)
     - 8 of 8 chains; a walking one leaves after exactly 862 shifts (six chains), 863 and 419; 3,454 flops sit behind the 19 clock gates
     - 8 of 8 chains, same lengths, with the recorded inversions
   * - four-state start-up of the RTL and the final netlist (``make four-state``)
     - 9 of 9 control outputs known in every sample after both resets (442 ``clk`` and 220 ``cfg_clk`` samples)
     - the same
   * - SLVT share (``make check-targets``)
     - 673 of 28,482 cells, 2.4% (limit 35%)
     - no SLVT in the kit
   * - utilization of the core L
     - 62.4% routed (limit 66%, the placement density)
     - 62.1%
   * - ``clk`` skew and insertion, slow corner
     - 35.1 ps and 211.4 ps
     - 0.195 ns and 1.281 ns
   * - ``clk`` skew and insertion, fast corner
     - 20.5 ps and 119.5 ps
     - 0.089 ns and 0.551 ns
   * - ``cfg_clk`` skew and insertion, slow corner
     - 13.8 ps and 118.6 ps
     - 0.061 ns and 0.814 ns
   * - grid current against the kit's DC limits
     - the kit gives no limits
     - worst Metal1 segment 9.0% of its limit on VDD and 11.2% on VSS, vias at most 1.5%
   * - floorplan and scan targets on the final layout (``make check-layout``)
     - 9 of 9
     - 9 of 9

The skew bound is a tenth of the period. The insertion bound is the output budget less a tenth of the period, that is 50% of the core period and 40% of the configuration period. Skew and insertion are read on extracted wires without the derates. The grid currents come from sign-off's own power and IR run of the same layout, which the check accepts only when its report names the same DEF by checksum.

How each was seen to fail
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - damaged input
     - result
   * - scan shift
     - ``scan_in`` tied low, on both kits
     - FAIL, the walking one never came out
   * - scan shift
     - one flop bypassed, on both kits
     - FAIL, out after 861 shifts
   * - scan shift
     - a row-bank clock gate's test enable tied low
     - FAIL on the three chains through that bank
   * - four-state
     - RTL copy with the reset of the candidate drain flag removed
     - FAIL on ``cand_data``
   * - four-state
     - RTL copy with the reset of the write response flag removed
     - FAIL on ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_bvalid``
   * - SLVT share
     - 11,000 cells swapped to SLVT
     - FAIL, 41.0%
   * - utilization
     - 1,500 extra flops
     - FAIL, 68.8%
   * - skew and insertion
     - a chain of 12 buffers in front of one flop's clock
     - FAIL, skew 352 ps (SS) and 163 ps (FF), insertion 529 ps (SS)
   * - grid current
     - one via current raised, one TopMetal1 segment raised, a missing current file, a report of another layout
     - FAIL, Via4 at 150%, TopMetal1 at 152%, and FAIL on each of the last two
   * - floorplan and scan
     - a scan data pin left open, a flop moved to ``cfg_clk``, a scan input fed from 150 flops back, an inversion count off by one, an accumulator flop moved 60 um
     - FAIL on each, naming the chain or the flop

Weaknesses
----------

* The RTL four-state run is optimistic: an unknown ``if`` condition takes the else branch, which hid ``cand_valid`` in the first damaged copy. The netlist run has no such gap, but no netlist was damaged for it.
* The IHP grid currents are taken with each supply fed over its whole TopMetal1 pin straps, so TopMetal1 and Metal5 carry almost no current in that analysis. Segments that lie inside cells are counted but not judged (at most 0.028 mA).
* The platforms' extraction rules hold one process corner, so the SPEF of each corner among the hand-off views carries the same wires.

Spare cells against planted faults
----------------------------------

The ECO levels of release 1.3 carried spare islands, whose cells are named ``spare_``. The levels, the ECO round and the fault test below are kept at commit 28c6aa6, and the exemptions stay in our checks for release 2.0's spares in the base layers, whose layout runs them again. Three of our checks pass them while they are unused, that is while every input is driven by a tie cell and no output drives anything: the scan-flops step of ``make check-layout`` counts such a plain flop as a spare, the clock-slew check leaves out its clock pin, and the tie-cone step of ``make check-targets`` allows such a buffer or inverter behind a tie. The ECO round also refuses to start unless the frozen level's final DEF has the SHA-256 kept in ``eco/LEVEL/start.sha256``. To see that none of these lets a real fault through, we planted one fault at a time in copies of the final database of ``gadwall_asap7_eco`` and ran the checks on each copy as make runs them (run spare-faults, ``tests/cases/spare_exemptions/prove.sh``, about six minutes).

Each fault is a short Tcl script that ``apply.tcl`` loads into the router. The netlist is edited, new cells are placed and legalized with every other cell locked, and only the changed nets are routed again, as in the ECO round. The routing step is needed because the extraction refuses a layout whose wires no longer match its nets, so that a copy with a bare netlist edit would fail the clock checks for the wrong reason. A clean copy goes through the same steps with no edit. For the start layout the script gives the round's stamp rule a copy of the release 1.2 DEF, once unchanged and once with one byte appended.

.. list-table::
   :header-rows: 1

   * - fault
     - check (step)
     - verdict line
   * - none (clean copy)
     - all three
     - ``floorplan check of gadwall_asap7_eco: 9 passed, 0 failed``, ``clock slew ... 4 passed, 0 failed``, ``layout targets of gadwall_asap7_eco: 12 passed, 0 failed``
   * - ``config_slave.word[2]`` taken off chain 7 and the chain closed around it
     - check-layout (scan-chains)
     - ``FAIL scan-chains: 3 faults, such as chain 7 no longer has the order of the stitch stage's table; ... 1 scan flops are on no chain``
   * - plain flop ``config_slave.word_copy`` on the data and clock of ``config_slave.word[2]``
     - check-layout (scan-flops)
     - ``FAIL scan-flops: 1 faults, such as config_slave.word_copy is a plain DFFHQNx1_ASAP7_75t_R``
   * - clock pin of ``config_slave.word[2]`` tied low
     - check-clock-slew
     - ``FAIL clock-slew-unclocked-register: 1 pins, worst 0.088 ps at config_slave.word[2]$_DFFE_PP_/CLK``
   * - buffer between ``eco_id_release_tie2`` and ``eco_id_release2/A1``
     - check-targets (tie-cones)
     - ``FAIL tie-cones: 1 buffers and inverters behind 78 tie cells, such as eco_id_release_buffer``
   * - ``spare_band_buf0``, still on its input tie, driving ``eco_id_word_ones/B``
     - check-targets (tie-cones)
     - ``FAIL tie-cones: 3 buffers and inverters behind 78 tie cells, such as eco_id_hit_n, eco_id_hit_release, spare_band_buf0``
   * - ``spare_slave_flop0`` clocked by ``cfg_clk`` between ``config_slave.word[2]`` and the ID decode
     - check-layout (scan-flops)
     - ``FAIL scan-flops: 1 faults, such as spare_slave_flop0 is a plain DFFHQNx1_ASAP7_75t_R``
   * - ``spare_slave_flop0`` clocked from the output of ``config_slave.word[2]``
     - check-clock-slew
     - ``FAIL clock-slew-unclocked-register: 1 pins, worst 86.313 ps at spare_slave_flop0/CLK``
   * - release 1.2 DEF with one byte appended
     - ECO round start
     - ``eco: ... is not the release 1.2 layout of gadwall_asap7 (eco/gadwall_asap7_eco/start.sha256)``

The first version of the exemptions went by name alone, and two of these faults passed it: a spare flop put to use as a functional register was counted as a spare by the scan-flops step, and a spare flop clocked from a data net was left out of the clock-slew check. Both steps now exempt only unused spares, and both faults fail. The first run of the clock-slew check on the clean copy also stopped before any verdict, because it read a pin property that the router's timer does not have. It failed on every level, and was mended before the record runs.

Only ``gadwall_asap7_eco`` was tried. The IHP and fast ASAP7 ECO levels share the scripts, and sign-off was not run on any of the copies.

Pins against release 1.2
------------------------

Until release 1.3 only the grade copied its pins, from ``views/gadwall_asap7/``, which ``make update-views`` rewrites from every new layout. ``gadwall_asap7`` and ``gadwall_ihp`` were placed by the pin placer, so a netlist of release 2.0 with another port order or pin count could have moved the pins of both ASAP7 grades together and passed every check. Release 1.2's abstracts of the three levels are now kept in ``footprint/`` (copies from commit 06a0962, byte for byte, with their SHA-256 sums), the floorplan of every level copies its pins from its own file there, and two checks compare with it:

* ``make check-pins`` reads the placed DEF and compares its die polygon and every pin (name, direction, layer, rectangle and edge, supply straps included) with the reference. CI runs it on every level after the floorplan check.
* ``make check-footprint`` compares the abstract built from the final layout with the reference, and the grade's also with the reference of ``gadwall_asap7``, as before in every sign-off run.

Both first check the reference against its sum, which adds one item to the earlier counts (218 on ASAP7, 213 on IHP).

The placement trial pins-1 ran ``make place`` on the three levels one after another (``THREADS=4``) at the base of release 2.0, with the identification register in the RTL. The floorplan log reads ``pins: 192 pins placed at the rectangles of footprint/gadwall_ihp.lef``, and the same on both ASAP7 grades.

.. list-table::
   :header-rows: 1

   * - check (run pins-1)
     - ``gadwall_asap7``
     - ``gadwall_ihp``
     - ``gadwall_asap7_fast``
   * - placed pins against release 1.2 (``make check-pins``)
     - 194 pins compared, 0 differing, die equal (199 of 199 items)
     - 194, 0, die equal (199 of 199)
     - 194, 0, die equal (199 of 199)
   * - floorplan check after placement
     - 9 of 9
     - 9 of 9
     - 9 of 9
   * - sign-off's early checks on the placed DEF
     - 4 passed
     - 3 passed, placement not applicable
     - 4 passed
   * - placed netlist equal to the RTL (``NETLIST=place``)
     - equivalent
     - equivalent
     - equivalent
   * - footprint of release-5's built abstract against release 1.2
     - 218 of 218
     - 213 of 213
     - 218 of 218, and 218 of 218 against ``gadwall_asap7``

The 194 pins are the 192 signal pins and the two supply pins.

Each check was seen to fail on a copy with one pin moved by one routing track, and the pin check also on a taller die (``tests/cases/moved_pin/run.sh build/moved_pin``, 8 of 8 cases as expected). A clean copy of each input passed first.

.. list-table::
   :header-rows: 1

   * - copy
     - check
     - verdict line
   * - IHP abstract, ``hit_eor`` 0.42 um up on Metal3
     - check-footprint
     - ``FAIL pin hit_eor: only here Metal3 0 301.46 0.72 301.66; only in the reference Metal3 0 301.04 0.72 301.24``
   * - IHP reference itself edited the same way
     - check-footprint (reference)
     - ``FAIL reference: ... has SHA-256 f4d60bfb20b0956e, footprint/release_1.2.sha256 lists 996c9512062f119c``
   * - placed IHP DEF, ``hit_eor`` one track up
     - check-pins
     - ``FAIL pin hit_eor``, the same rectangles
   * - placed grade DEF, ``cand_data[0]`` 0.048 um up on M4
     - check-pins
     - ``FAIL pin cand_data[0]: only here M4 110.4 4.752 110.484 4.776; only in the reference M4 110.4 4.704 110.484 4.728``
   * - placed IHP DEF, die 0.42 um taller in the west arm
     - check-pins (die)
     - ``FAIL die: 6 corners, ..., the DEF's corners 0, 0; 0, 1002.12; ...``

No layout of release 2.0 was routed, so ``make check-footprint`` has not yet run on an abstract built from one. It ran on release-5's built abstracts of the release 1.2 levels and on copies of the reference. The sums catch an edit of a reference copy, not one made together with its sum, which only the history shows.

Release ties from placement on
------------------------------

Placement of the release 2.0 RTL on IHP (pins-1) logged "Removed 6 tie cells whose loads a neighbour serves": repair had merged six of the eight release ties into two, one of which then drove seven gate inputs. The ASAP7 levels kept all eight. Placement now marks each release tie and its net don't-touch before repair, and the floorplan check, which CI runs after placement, has a release-ties step as the layout targets have after routing: eight ties, each a tie cell driving one gate input and no buffer or inverter. On pins-1's IHP placement the step fails ("config_slave.release_tie[3].tie.low.tie drives 7 pins; 2 release ties, not 8"), and on a new placement it passes with all eight (10 of 10 steps).

Clock polarity of the accumulator
---------------------------------

The gating trial left one survivor that no port can see, mutant 8, which inverts the clock pin of bank 9's row gate. The bank then loads half a cycle early from set registers that are already stable, and the masks are read many cycles later (release 2.0 trial record). We therefore hold the netlist itself to the clock structure of the accumulator. ``make check-clock-polarity`` (``scripts/check_clock_polarity.tcl``) reads a netlist of the level with the slow corner's Liberty and follows the clock pin of every mask flop and of every clock gate of the bank gates back to its source. The source must be the ``clk`` port, and only buffers and clock gates entered at their clock pin may lie on the way. Every flop and gate must act on the rising edge.

The cells are judged from their Liberty timing arcs, so the check has no list of cell names. A clock gate is a cell whose input reaches the output through a combinational arc and also clocks a setup check on another pin, which is how both kits describe their integrated gates. The check fails on an inverter or any other cell in the path, on an arc that turns one edge into the other, and on a flop or gate whose clock-to-output arc or setup check starts at the falling edge. It also counts its targets: each row must hold 192 mask flops, and as many gates as the level's grouping in the specification gives it (1 for the row gate alone on ``gadwall_asap7``, 5 with 4 groups on ``gadwall_ihp``, 9 with 8 groups on the grade), so that a gate lost in synthesis or a renamed flop fails as well. A step of its own holds the design file to that grouping, since the three bank-gate implementations are equal at the ports and no bench run, proof or power goal would tell them apart on every level. With the grade's design file pointed at the 4-group implementation, the check of its final netlist failed that step ("the design file selects 4 group gates a row, the specification 8") and passed the other four. ``polarity.rpt`` beside the log lists each target with its source and the buffers and gates on its path.

CI runs the check on the synthesized netlist of each level (about 2 s on IHP and 8 s on ASAP7, mostly reading the Liberty), and ``make signoff`` runs it on the final netlists (``POLARITY_STAGE=final``), which it reads as they stand.

.. list-table:: Run polarity-1
   :header-rows: 1

   * - netlist
     - ``gadwall_asap7``
     - ``gadwall_ihp``
     - ``gadwall_asap7_fast``
   * - synthesized, 3bb53bd
     - 4 of 4: 3,072 flops through 1 gate, 16 gates straight from the port
     - 4 of 4: 3,072 flops through 2 gates, 80 gates through 0 or 1
     - 4 of 4: 3,072 flops through 2 gates, 144 gates through 0 or 1
   * - final, from a layout of the gated RTL
     - 4 of 4: flops through 1 gate and 4 to 5 buffers, gates through 2 to 3 buffers
     - 4 of 4: flops through 2 gates and 5 buffers, gates through 2 to 3 buffers
     - 4 of 4: flops through 2 gates and 3 buffers, gates through 2 to 3 buffers

The final netlists come from a layout of the gated RTL with the spare grid that was built beside this run, not by it, and were read as they stood. The layouts of the release run will be checked by ``make signoff``.

Mutant 8 as a failing case
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/clock_polarity/run.sh`` first runs the check on the level's own synthesized netlist, which must pass. It then copies the repository, plants the mutant and synthesizes the copy. The mutant goes in through a parameter that the accumulator sets for bank 9 alone, so that the row gate of that bank alone takes ``~clk``. The copy must fail, and every fault in ``polarity.rpt`` must lie in bank 9, with every flop and gate of bank 9 among them. All three levels behave as expected (6 of 6 cases, about 2 minutes at three threads):

.. code-block:: text

   PASS gadwall_asap7 mutant 8: 193 faults, all of bank 9, FAIL flop-clocks: 192 of 3072 mask flops not on the rising edge of clk, such as core.accumulator.bank[9].row_bank.masks[0]$_DFF_P_: inverter _26183_ (INVx1_ASAP7_75t_R); ...
   PASS gadwall_ihp mutant 8: 197 faults, all of bank 9, FAIL flop-clocks: 192 of 3072 ...: inverter _26004_ (sg13g2_inv_1); ...
   PASS gadwall_asap7_fast mutant 8: 201 faults, all of bank 9, FAIL flop-clocks: 192 of 3072 ...: inverter _27474_ (INVx1_ASAP7_75t_R); ...

with, on the grade, ``FAIL gate-clocks: 9 of 144 clock gates not on the rising edge of clk``, the row gate and its eight group gates. Synthesis put one inverter in front of the row gate on each kit. The falling-edge rule was tried only on single cells, where the ASAP7 flop ``DFFLQNx1`` comes out as a register on the falling edge and ``AND2x2`` as a cell that may not carry the clock. No netlist with such a flop was built, and the check has not run on a final netlist of a mutant.
