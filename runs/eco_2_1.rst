Release 2.1: the sequence field by a metal-only ECO
===================================================

Release 2.1 puts each candidate's place in its region on bits 28:26 of the candidate word and raises ``ID`` to release 2.1, on all three levels, through metal and vias alone on the base layers of release 2.0 (specification, section Release 2.1). This record holds the patch, the round, the nets that it rerouted, the spares that it used, the masks that change, the new paths against the design review's row C4, and the checks of the ECO with their planted faults. The sign-off figures come from signoff-13, the whole sign-off of all six levels on the layouts that ``make`` rebuilt here from an empty build folder; the release run is in the release record.

Runs
----

* eco-round-1: the three rounds, each run twice from the same start, in the build of the working checkout before the bench patch landed. Both runs gave the same final DEF on each level.
* signoff-13: the three release 2.0 levels rebuilt from synthesis in an empty build folder, the three rounds on their final databases, ``make views``, and the whole sign-off of all six levels followed by our own checks (``make signoff``, three runs side by side at four threads).
* sequence-faults-1: ``tests/cases/sequence_faults/plant.sh -l gadwall_asap7_eco -j 3``, the bench on eight planted faults and one clean copy.
* round-faults-1: ``tests/cases/eco_round/plant.sh``, the round's guards on six planted faults and one clean copy, on ``gadwall_asap7``'s final layout.
* eco-checks-1: ``tests/cases/eco_checks/plant.sh``, our layout and spare checks on a clean hand patch and 11 planted faults of each ASAP7 level.

The start
---------

Each round starts from its frozen level's final database as ``make`` rebuilds it from release 2.0's files, which this checkout keeps unchanged. The build checks the final DEF against ``eco/LEVEL_eco/start.sha256``, and the round checks the DEF that it writes from the database that it loads, so neither a changed DEF nor a changed database beside it can start a round.

.. list-table::
   :header-rows: 1

   * - frozen level
     - final DEF SHA-256, equal to release-6's
   * - ``gadwall_asap7``
     - f6003f8625a302ca207cfbe85524e091f5204bf0fff6ca8410002880861e9325
   * - ``gadwall_ihp``
     - 06a1b367977ced88 (full sum in ``eco/gadwall_ihp_eco/start.sha256``)
   * - ``gadwall_asap7_fast``
     - b762336163dea893 (full sum in ``eco/gadwall_asap7_fast_eco/start.sha256``)

The patch
---------

``eco/LEVEL_eco/patch.tcl`` holds one level's patch, one comment per change, and picks every net by the function that it carries: the true enable is the data input of ``cand_valid``, the inverted one on ``gadwall_asap7`` is the output of the one inverter that it drives towards the word's NOR2 gates, and the index is the ``drain_index`` flop's output. Each gate is checked to be of its group nearest the flop that it serves, each spare to be unused before the patch, and the release tie to drive one pin.

.. list-table:: Spare cells used, from the round's log
   :header-rows: 1
   :widths: 22 20 58

   * - level
     - cell
     - use
   * - ``gadwall_asap7_eco``
     - ``spare_x2y0_nor20``, ``nor21``
     - bits 26 and 27: NOR2 of the inverted enable and ``drain_index[0]`` or ``[1]`` on the flop's QN, as bit 24's gate; 20.5 and 20.4 um from the group's centre to the flop
   * -
     - ``spare_x2y0_ao210``
     - bit 28: AO21 as the AND of the true enable and ``drain_index[2]`` through its existing inverter, B on the group's tie-low; 19.9 um
   * -
     - ``spare_x0y0_tiehi0``
     - release bit 0: the read multiplexer's input leaves ``config_slave.release_tie[0]``, which is left open; 10.2 um
   * - ``gadwall_ihp_eco``
     - ``spare_x4y0_buf0``
     - a copy of the enable for the three gates, so that the enable net keeps within the kit's fanout of 8 (it drives 7 with the buffer)
   * -
     - ``spare_x4y0_ao210``, ``ao211``
     - bits 26 and 27: a21o as the AND of the enable copy and ``drain_index[0]`` or ``[1]``, B1 on the tie; 150.0 and 143.4 um
   * -
     - ``spare_x4y0_mux20``
     - bit 28: mux2 selecting ``drain_index[2]`` with the enable copy, A0 on the tie; 143.9 um
   * -
     - ``spare_x0y0_tiehi0``
     - release bit 0, as on ASAP7; 66.2 um. The one Metal2 track over its output pin carries net ``_18094_``, which the patch names so that the round moves it.
   * - ``gadwall_asap7_fast_eco``
     - ``spare_x2y0_ao210``, ``oa210``, ``ao220``
     - bits 26 to 28: AO21, OA21 and AO22 as the AND of the true enable and the index bit, as bit 24's AND2; 20.3, 20.3 and 19.0 um
   * -
     - ``spare_x0y0_tiehi0``
     - release bit 0; 10.6 um

No cell was added, moved, resized or removed, fill included, and no flop, clock pin, scan pin or port driver changed. On ASAP7 each old tie of bits 26 to 28 had only its flop and is left open with the release tie; on IHP one tie-low drove bits 26 to 31 and keeps bits 29 to 31. ``eco/LEVEL_eco/used_spares.txt`` lists the cells above, and the round fails unless the patch used exactly those.

The round
---------

``eco/round.tcl`` loads the frozen final database, checks its DEF's sum, applies the patch, takes the wires off the nets whose pins changed, routes them with the router's incremental global and detailed routing while every other net is made special so that the router leaves it as it is, repairs antennas by layer jumps alone and lets the router clean up. It then fails if a cell changed, a scan chain changed, or any net outside the patch's lists changed, and times the new paths on the flow's own extraction. Each round took 15 to 18 s at four threads.

.. list-table:: Rounds of signoff-13's build (the same DEFs as eco-round-1)
   :header-rows: 1

   * - figure
     - ``gadwall_asap7_eco``
     - ``gadwall_ihp_eco``
     - ``gadwall_asap7_fast_eco``
   * - spare cells used
     - 4
     - 5
     - 4
   * - nets in the patch's list
     - 15
     - 14
     - 14
   * - nets that give way
     - 0
     - 1
     - 0
   * - antenna and router rule faults after routing
     - 0, 0
     - 0, 0
     - 0, 0
   * - misses after the round (setup, hold, slew, capacitance, fanout)
     - 0
     - 0
     - 0
   * - final DEF SHA-256
     - c77dd812b727a0aa...
     - 24ade1d9391f9691...
     - e98effbc3b1e7965...

Nets rerouted
-------------

The bound on rerouted nets is the length of the patch's lists, fixed before the run: the new gate outputs (three, and the enable copy on IHP), the flops' old tie nets (three on ASAP7, the shared one on IHP), the index nets (three), the enable nets (two on ``gadwall_asap7``, where bit 28's AO21 takes the true enable and the NOR2 gates the inverted one, one on the others), the group's input-tie nets that lost pins, and the release bit's old tie net and new tie-high net. On IHP one net gives way over the tie-high's pin. ``eco/rerouted.py`` compares the wiring of every net of the two DEFs (``final/rerouted.txt``):

.. list-table:: Nets rerouted, from each level's ``final/rerouted.txt``
   :header-rows: 1

   * - level
     - bound
     - rerouted
     - patch nets rewired, new, removed
     - nets that give way
     - other start nets
   * - ``gadwall_asap7_eco``
     - 15
     - 15
     - 7, 4, 4
     - 0
     - 0
   * - ``gadwall_ihp_eco``
     - 15 (14 and 1)
     - 15
     - 8, 5, 1
     - 1 (``_18094_``, Metal2, over the tie-high's output pin)
     - 0
   * - ``gadwall_asap7_fast_eco``
     - 14
     - 14
     - 6, 4, 4
     - 0
     - 0

So the router rewired no start net of its own accord: holding every other net special left only the patch's nets and the one named net that gives way. Release 1.3's round, which added cells and held nothing, rewired 10, 190 and 19 other start nets (ECO record of release 1.3, section ``frozen``'s figures). The ``nets_rerouted`` goal of each ECO level holds sign-off's own count to these bounds.

Masks
-----

``make gds-layers`` compares each level's final GDS with its frozen level's layer by layer. Every base layer is equal; the metal and via layers that the new wires cross differ:

.. list-table:: Layers that differ from release 2.0, by the kit's names (signoff-13's GDS)
   :header-rows: 1

   * - level
     - layers that differ
     - layers equal
   * - ``gadwall_asap7_eco``, ``gadwall_asap7_fast_eco``
     - M2 to M7 and V1 to V6 (12)
     - 30, among them every front-end layer, V0 and M1, M8, V7, V8, M9 and the pin and label layers
   * - ``gadwall_ihp_eco``
     - Metal2 to Metal5 and Via1 to Via4 (8)
     - 17, among them every front-end layer, Cont, Metal1, TopVia1, TopMetal1 and the pin and text layers

On ASAP7 the wires climb to M7 because every other net is held where it was, so the new nets go round the lower layers' wiring near the queue. A later fix that must keep the mask count down can bound the round's top routing layer, at the cost of a harder route; this one was not tried.

The new paths
-------------

Each new path starts at a ``drain_index`` flop, at ``drain_active`` (the enable) or at the core reset synchronizer (the reset term of the enable) and ends at one of the three flops. The round times them on the flow's own extraction, setup and hold at the slow and fast corners:

.. list-table:: New paths from the round's timer, worst over the three bits (slow / fast corner)
   :header-rows: 1

   * - level
     - setup, worst new path
     - hold, worst new path
     - bit 24's paths, setup and hold
     - worst transition of a new gate output
   * - ``gadwall_asap7_eco``
     - +272.6 / +597.0 ps (from the reset synchronizer into bit 27)
     - +119.6 / +51.0 ps (from ``drain_index[1]``)
     - +284.3 / +603.0 ps, +93.2 / +40.0 ps
     - 66.1 ps of 160 (41%)
   * - ``gadwall_ihp_eco``
     - +2.502 / +4.374 ns (from the reset synchronizer into bit 27)
     - +0.845 / +0.306 ns (from ``drain_index[0]``)
     - +2.926 / +4.530 ns, +0.687 / +0.247 ns
     - 0.216 ns of 0.64 (34%), over 240.8 um
   * - ``gadwall_asap7_fast_eco``
     - +194.4 / +506.8 ps (from the reset synchronizer into bit 28)
     - +119.6 / +57.5 ps (from ``drain_index[1]`` and ``[2]``)
     - +223.2 / +521.9 ps, +98.3 / +42.6 ps
     - 64.6 ps of 160 (40%)

Against review row C4, which estimated a far fix through one gate at about 0.12 ns of setup on ASAP7 and 0.9 ns on IHP, with a size-1 IHP driver over the transition limit at 264 um: this fix used the nearest group, so the gates are 20 um from their flops on ASAP7 and 185 to 241 um of wire on IHP. Its new paths keep 272.6 ps, 2.502 ns and 194.4 ps of setup at the slow corner, less than bit 24's paths by 11.7 ps, 0.424 ns and 28.8 ps, and the a21o_1 and mux2_1 drivers on IHP reach 34% of the transition limit at 241 um, where C4's xor2_1 estimate was 0.66 ns at 264 um. The buffer on IHP copies the enable to keep its fanout within 8; no second buffer was needed on a gate output, since none came near 80% of the limit. C4 remains the estimate for a far register with a weaker gate; this fix gives the near case.

Sign-off times the new paths with the rest, in both modes at every corner, on its own extraction. ``scripts/new_paths.py`` reads its endpoint tables (``timing/MODE/CORNER/sta.tsv``) at the three flops' data pins and at bit 24's for comparison. The worst new setup path keeps +282.9 ps at SS on ``gadwall_asap7_eco``, +2.512 ns at the slow corner on ``gadwall_ihp_eco`` and +197.1 ps on ``gadwall_asap7_fast_eco``, and the worst new hold path +50.0 ps, +0.312 ns and +57.6 ps at the fast corner, within a few picoseconds of the round's own figures. In shift mode sign-off times the data pins as well, with the same hold slack and setup against the 10 ns and 40 ns shift periods. On the frozen levels the same script stops on ``cand_data[26]``, whose data pin is on a tie and is not timed, which is how it was seen to fail.

.. Generated by scripts/new_paths.py from sign-off run signoff-13. Do not edit.

.. list-table:: Sign-off's slack at the data pins of ``gadwall_asap7_eco``, in ps, corners SS / TT / FF (signoff-13)
   :header-rows: 1

   * - mode
     - data pin
     - setup
     - worst setup from
     - hold
     - worst hold from
   * - func
     - ``core.candidate_queue.cand_data[26]$_DFF_P_/D``
     - +283.9 / +490.0 / +603.6
     - ``core_reset_sync.sync.stage2/QN``
     - +127.2 / +82.3 / +55.0
     - ``core.candidate_queue.drain_index[0]$_DFF_P_/QN``
   * - func
     - ``core.candidate_queue.cand_data[27]$_DFF_P_/D``
     - +282.9 / +489.2 / +603.2
     - ``core_reset_sync.sync.stage2/QN``
     - +116.8 / +75.8 / +50.0
     - ``core.candidate_queue.drain_index[1]$_DFF_P_/QN``
   * - func
     - ``core.candidate_queue.cand_data[28]$_DFF_P_/D``
     - +347.1 / +530.5 / +632.6
     - ``core_reset_sync.sync.stage2/QN``
     - +156.0 / +105.7 / +74.8
     - ``core.candidate_queue.drain_index[2]$_DFF_P_/QN``
   * - func
     - ``core.candidate_queue.cand_data[24]$_DFF_P_/D``
     - +295.5 / +498.1 / +609.7
     - ``core_reset_sync.sync.stage2/QN``
     - +91.3 / +58.1 / +39.1
     - ``core.candidate_queue.drain_overflow$_DFFE_PP_/QN``
   * - shift
     - ``core.candidate_queue.cand_data[26]$_DFF_P_/D``
     - +9444.0 / +9624.0 / +9722.4
     - ``rst_n``
     - +127.2 / +82.3 / +55.0
     - ``core.candidate_queue.drain_index[0]$_DFF_P_/QN``
   * - shift
     - ``core.candidate_queue.cand_data[27]$_DFF_P_/D``
     - +9443.0 / +9623.2 / +9722.1
     - ``rst_n``
     - +116.8 / +75.8 / +50.0
     - ``core.candidate_queue.drain_index[1]$_DFF_P_/QN``
   * - shift
     - ``core.candidate_queue.cand_data[28]$_DFF_P_/D``
     - +9507.3 / +9664.6 / +9751.5
     - ``rst_n``
     - +156.0 / +105.7 / +74.8
     - ``core.candidate_queue.drain_index[2]$_DFF_P_/QN``
   * - shift
     - ``core.candidate_queue.cand_data[24]$_DFF_P_/D``
     - +9456.4 / +9632.7 / +9729.1
     - ``rst_n``
     - +91.3 / +58.1 / +39.1
     - ``core.candidate_queue.drain_overflow$_DFFE_PP_/QN``

.. Generated by scripts/new_paths.py from sign-off run signoff-13. Do not edit.

.. list-table:: Sign-off's slack at the data pins of ``gadwall_ihp_eco``, in ns, corners slow_1p08V_125C / typ_1p20V_25C / fast_1p32V_m40C (signoff-13)
   :header-rows: 1

   * - mode
     - data pin
     - setup
     - worst setup from
     - hold
     - worst hold from
   * - func
     - ``core.candidate_queue.cand_data[26]$_DFF_P_/D``
     - +2.573 / +3.736 / +4.382
     - ``core_reset_sync.sync.stage2/Q``
     - +0.843 / +0.510 / +0.312
     - ``core.candidate_queue.drain_index[0]$_DFF_P_/Q``
   * - func
     - ``core.candidate_queue.cand_data[27]$_DFF_P_/D``
     - +2.512 / +3.703 / +4.364
     - ``core_reset_sync.sync.stage2/Q``
     - +0.893 / +0.536 / +0.327
     - ``core.candidate_queue.drain_index[1]$_DFF_P_/Q``
   * - func
     - ``core.candidate_queue.cand_data[28]$_DFF_P_/D``
     - +2.566 / +3.731 / +4.380
     - ``core_reset_sync.sync.stage2/Q``
     - +0.913 / +0.546 / +0.338
     - ``core.candidate_queue.drain_index[2]$_DFF_P_/Q``
   * - func
     - ``core.candidate_queue.cand_data[24]$_DFF_P_/D``
     - +2.939 / +3.964 / +4.533
     - ``core_reset_sync.sync.stage2/Q``
     - +0.682 / +0.407 / +0.245
     - ``core.candidate_queue.drain_overflow$_DFFE_PP_/Q``
   * - shift
     - ``core.candidate_queue.cand_data[26]$_DFF_P_/D``
     - +37.340 / +38.392 / +38.972
     - ``rst_n``
     - +0.843 / +0.510 / +0.312
     - ``core.candidate_queue.drain_index[0]$_DFF_P_/Q``
   * - shift
     - ``core.candidate_queue.cand_data[27]$_DFF_P_/D``
     - +37.280 / +38.359 / +38.953
     - ``rst_n``
     - +0.893 / +0.536 / +0.327
     - ``core.candidate_queue.drain_index[1]$_DFF_P_/Q``
   * - shift
     - ``core.candidate_queue.cand_data[28]$_DFF_P_/D``
     - +37.333 / +38.387 / +38.970
     - ``rst_n``
     - +0.913 / +0.546 / +0.338
     - ``core.candidate_queue.drain_index[2]$_DFF_P_/Q``
   * - shift
     - ``core.candidate_queue.cand_data[24]$_DFF_P_/D``
     - +37.633 / +38.565 / +39.080
     - ``rst_n``
     - +0.682 / +0.407 / +0.245
     - ``core.candidate_queue.drain_overflow$_DFFE_PP_/Q``

.. Generated by scripts/new_paths.py from sign-off run signoff-13. Do not edit.

.. list-table:: Sign-off's slack at the data pins of ``gadwall_asap7_fast_eco``, in ps, corners SS / TT / FF (signoff-13)
   :header-rows: 1

   * - mode
     - data pin
     - setup
     - worst setup from
     - hold
     - worst hold from
   * - func
     - ``core.candidate_queue.cand_data[26]$_DFF_P_/D``
     - +208.6 / +402.7 / +513.0
     - ``core_reset_sync.sync.stage2/QN``
     - +144.3 / +101.1 / +73.7
     - ``core.candidate_queue.drain_index[0]$_DFF_P_/QN``
   * - func
     - ``core.candidate_queue.cand_data[27]$_DFF_P_/D``
     - +212.6 / +406.7 / +516.0
     - ``core_reset_sync.sync.stage2/QN``
     - +118.4 / +82.0 / +60.4
     - ``core.candidate_queue.drain_index[1]$_DFF_P_/QN``
   * - func
     - ``core.candidate_queue.cand_data[28]$_DFF_P_/D``
     - +197.1 / +395.1 / +507.8
     - ``core_reset_sync.sync.stage2/QN``
     - +120.4 / +82.1 / +57.6
     - ``core.candidate_queue.drain_index[2]$_DFF_P_/QN``
   * - func
     - ``core.candidate_queue.cand_data[24]$_DFF_P_/D``
     - +227.5 / +417.6 / +523.8
     - ``core_reset_sync.sync.stage2/QN``
     - +97.6 / +60.8 / +42.3
     - ``core.candidate_queue.drain_overflow$_DFFE_PP_/QN``
   * - shift
     - ``core.candidate_queue.cand_data[26]$_DFF_P_/D``
     - +9461.9 / +9636.8 / +9736.2
     - ``rst_n``
     - +144.3 / +101.1 / +73.7
     - ``core.candidate_queue.drain_index[0]$_DFF_P_/QN``
   * - shift
     - ``core.candidate_queue.cand_data[27]$_DFF_P_/D``
     - +9465.9 / +9640.7 / +9739.5
     - ``rst_n``
     - +118.4 / +82.0 / +60.4
     - ``core.candidate_queue.drain_index[1]$_DFF_P_/QN``
   * - shift
     - ``core.candidate_queue.cand_data[28]$_DFF_P_/D``
     - +9450.5 / +9629.3 / +9731.1
     - ``rst_n``
     - +120.4 / +82.1 / +57.6
     - ``core.candidate_queue.drain_index[2]$_DFF_P_/QN``
   * - shift
     - ``core.candidate_queue.cand_data[24]$_DFF_P_/D``
     - +9480.4 / +9651.5 / +9746.8
     - ``rst_n``
     - +97.6 / +60.8 / +42.3
     - ``core.candidate_queue.drain_overflow$_DFFE_PP_/QN``


``frozen``'s figures
--------------------

Sign-off compares each ECO level's final layout with its frozen level's final DEF (``keep = base_layers, placement, ports, pins, pin_order, outline, clock_tree``, no ``except``). Every kept item passed with 0 changes on all three levels in signoff-13, so every start cell, fill included, is in its place with its master, and the clock tree's cells, places and sinks are release 2.0's.

.. list-table:: ``frozen``'s figures (signoff-13)
   :header-rows: 1

   * - figure
     - goal
     - ``gadwall_asap7_eco``
     - ``gadwall_ihp_eco``
     - ``gadwall_asap7_fast_eco``
   * - cells moved, resized
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells added
     - 0
     - 1
     - 1
     - 1
   * - cells removed
     - 0
     - 4
     - 1
     - 4
   * - nets rerouted
     - 15, 15, 14
     - 15
     - 15
     - 14

The nets rerouted equal the round's own count on every level. The cells added and removed are not cells that came or went. Sign-off's frozen netlists (``frozen/start.v`` and ``final.v`` in the run folder) hold every instance on both sides; the ones that differ are those written with no connection at all, ``CELL NAME ();``, on one side only. On ``gadwall_ihp_eco`` that is the spare tie-high of x0y0, open in the start and driving release bit 0 at the end, and ``config_slave.release_tie[0]``, the other way round. On the ASAP7 levels the three old ties of bits 26 to 28 are left open too. So sign-off counts a cell with no connected pin as absent, which a metal-only ECO that connects a spare or leaves a tie open cannot avoid; the same run's ``base_layers`` and ``placement`` items found no start cell moved, removed or changed. An ``except`` list does not help, since it names changes of the kept items and these are none (a trial with the two IHP cells listed failed its ``listed`` item: "2 frozen.except names that match no change").

The goals stay as the statement of work set them, and the two figures stand in ``signoff/pending`` as tool rows on the three ECO levels, so their sign-off is OPEN rather than PASS until the count is settled. The round's own comparison of every instance's name, master, place and orientation (0 cells added, removed, moved or resized on each level, ``round/round.log``) and sign-off's ``base_layers`` and ``placement`` items stand in.

The rows were tried again after the release on ``gadwall_ihp_eco`` (run goals-retry-1, ``signoff run signoff/gadwall_ihp_eco.toml --only frozen,goals``) with the same sign-off version, 1.6d. ``frozen`` passed its 7 items with 0 changes, and the goals counted 1 cell added and 1 removed, as before, so the rows stay open.

Spares used and left
--------------------

.. list-table:: Spares used and left, from ``make check-spares`` on the final layouts (signoff-13)
   :header-rows: 1
   :widths: 20 14 33 33

   * - level
     - spares left
     - used
     - left in the groups used
   * - ``gadwall_asap7_eco``
     - 108 of 112 in 8 groups
     - x2y0: both NOR2 and the AO21; x0y0: the tie-high
     - x2y0: two NAND2, two inverters, buffer, OA21, AO22, XOR2, flop, tie-high, tie-low; x0y0: all but the tie-high
   * - ``gadwall_ihp_eco``
     - 445 of 450 in 18 groups
     - x4y0: one buf, both a21o and one mux2; x0y0: the tiehi
     - x4y0: four each of nand2, nor2 and inv, one buf, two o21ai, one mux2, two xor2, flop, tiehi, tielo; x0y0: all but the tiehi
   * - ``gadwall_asap7_fast_eco``
     - 108 of 112 in 8 groups
     - x2y0: the AO21, OA21 and AO22; x0y0: the tie-high
     - x2y0: two each of NAND2, NOR2 and inverter, buffer, XOR2, flop, tie-high, tie-low; x0y0: all but the tie-high

Every other group is whole. The check holds the used cells to ``eco/LEVEL_eco/used_spares.txt`` and every other spare to release 2.0's rule (inputs on ties, output open), and the reach from every register to its nearest group is release 2.0's: 22.2 um (95% within 18.7 um), 181.1 um (148.8 um) and 22.3 um (18.8 um), since a used group still counts as a group.

Checks of the ECO and their planted faults
------------------------------------------

* The RTL patch: ``make prove-eco-rtl`` proves the patched RTL, with release 2.0's defines, equal to release 2.0's register by register from the first frame with only ``cand_data[28:26]`` cut, on all three levels, and fails on a planted STATUS bit, bit 25 and bit 29 change (tools README, section Equivalence). CI runs it.
* The bench patch: sequence-faults-1 ran the bench of ``gadwall_asap7_eco`` on copies of the patched sources. The clean copy passed (16 of 16 items). Each of eight faults failed the bench: a counter that runs on across regions, the index plus one, bit 29 set, the index left on the bits between candidates, a design file at release 2.0 (7 of 12 runs fail on the ``ID`` value, the runs that read ``ID``), the index plus one and bit 29 in the model as well as in the queue, so that only the sequence check can see them (240 failures of the sequence check each, and none of the others), and release 2.0's queue under the patched bench.
* The round: round-faults-1 on copies with ``gadwall_asap7``'s final layout. The clean copy gave the same 15 nets. A start database next to the signed-off DEF that is another layout (the ECO's own), a start DEF with one added line, a list of used spares without its last cell and a patch that takes one spare twice each stopped the round with its message. A final DEF with one wire of a net outside the patch moved by one unit was counted and named as one other start net (16 rerouted, which the goal of 15 fails), and one with a pin taken off a net outside the patch failed the rerouted-net check.
* Our layout checks: eco-checks-1 ran ``tests/cases/eco_checks/plant.sh`` on hand patches of each ASAP7 level's frozen layout, again on signoff-13's layouts. On each level the clean patch passed ``check-targets`` and ``check-spares``, and each of 11 planted faults failed its item of the release-ties step or the spare check (15 verdicts, all as expected): a used gate or tie missing from the list, a listed spare left unused, release bit 0 on a spare buffer, on the spare tie-low or left on its own tie, a release tie with a load too many in three ways, and a list that is missing or holds a line of anything else. IHP is left out of that driver, since our layout check's grid currents need a sign-off run of the very layout, which a hand patch has not had; the IHP rules are the same code.

Sign-off and our own checks on the ECO levels
---------------------------------------------

In signoff-13 every check of sign-off passed on all three ECO levels except two items of ``goals`` (cells added and removed, above) and ``record``, which had no rows for the ECO levels until the record run. Among them: ``equiv`` proved each final netlist equal to the synthesis of the patched RTL and ``rtl`` to the patched RTL (5 of 5 items each); ``gatesim`` ran the patched bench on each final netlist (24 of 24); ``bench`` passed 16 of 16 with the sequence check on every candidate; ``structure`` passed 7 of 7 with the old ties left open; ``slack`` passed 30 of 30 in both modes at every corner; ``electrical``, ``drc`` and ``lvs`` passed, and ``antenna`` on IHP. Coverage stayed at 100% of lines and branches, and mutants at 90.0%, 93.3% and 90.0% with 75% of the control mutants, as on release 2.0. Power at the workload is 7.569, 28.738 and 6.835 mW against goals of 7.87, 31.6 and 7.68 mW.

Our own checks passed on all six levels: scan shift through all 8 chains of each final netlist, four-state start-up 9 of 9 on RTL and netlist, layout targets 12, 13 and 12, the routed floorplan check 10 of 10 with the 3,072 accumulator flops in their slices, views 59 of 59, footprint 218, 213 and 218 (the grade's ECO level also 218 against ``gadwall_asap7``), clock slew after routing (worst 53.2 ps, 0.095 ns and 56.5 ps on the ECO levels, as on their frozen levels), clock polarity 5 of 5 on each final netlist, and the spare check above. On the release 2.0 levels every figure of these checks equals release-6's.

Open
----

* ``cells_added`` and ``cells_removed`` on the three ECO levels: sign-off counts a cell with no connected pin as absent (section ``frozen``'s figures). The rows in ``signoff/pending`` start with "tool:", so the ECO levels' sign-off is OPEN and not PASS while they stand; the round's own cell comparison and sign-off's ``base_layers`` and ``placement`` items stand in.
* IHP's global route of release 2.0 ends with 2 gcell edges one track over their adjusted capacity (release 2.0 record, section IHP global route), where free tracks remain and detailed routing is clean. The base layers are frozen in release 2.1, so they stay. The fix for the next base release is in the placement, where the cause is: routability-driven global placement with the router's layer adjustments, so that the placer sees the same capacity as the router, and a partial placement blockage over the fold at bins 23 and 24 of rows 4 and 5 (x 871 to 878 um, y 245 to 288 um), where repair strings 34 rebuffer cells on the broadcast set nets. Both were tried after the release on a copy of the flow (IHP fold overflow trials record): the best trial left 1 edge, and a cap only moves the crowded edge along rows 4 and 5 of the east arm, so the fix is not enough.
* The ASAP7 rounds' wires reach M7, so release 2.1 needs 12 new masks on ASAP7 and 8 on IHP. Bounding the round's top routing layer would cut that at the cost of a harder route; not tried.
