Release 2.2: response valids cleared by the reset port
======================================================

Release 2.2 clears ``s_axi_bvalid`` and ``s_axi_rvalid`` with ``cfg_rst_n`` itself, as the AXI standard asks of a slave in reset, and raises ``ID`` to release 2.2, on all three levels, through metal and vias alone on the base layers of release 2.0 (specification, section Release 2.2). Up to release 2.1 both valids stayed high for the first three ``cfg_clk`` edges that sampled the pin low, since they came straight from response flops that clear only through the reset synchronizer. This record holds the patch, the round, the nets that it rerouted, the masks, the new paths, and the checks with their planted faults. The sign-off figures come from the release run release-8 (release record) unless a row names another run.

Runs
----

* eco-round-2: the three rounds with each AND driving its valid's pin, in the build of the working checkout. Sign-off's electrical check (run pre-1, all but the function checks) then failed ``port_buffers`` on both valids of ``gadwall_ihp_eco`` and ``gadwall_asap7_fast_eco``: a port met logic with no buffer between.
* eco-round-3: the three rounds with each AND in front of the valid's existing port buffer, which the ECO levels now use. Run pre-2, all but the function checks on these layouts, failed only the goals that need the bench's figures (not run) and the two ``tool:`` rows of ``signoff/pending``.
* function-1: sign-off's function checks (lock, design, bench, coverage, mutants) on the three ECO levels with the release 2.2 bench, each at four threads side by side.
* axi-reset-faults-1: ``tests/cases/axi_reset_faults/plant.sh`` on ``gadwall_asap7_eco``, the new test on six planted faults and one clean copy.
* round-faults-2: ``tests/cases/eco_round/plant.sh`` on ``gadwall_asap7``, the round's guards on eight planted faults and one clean copy.
* eco-checks-2: ``tests/cases/eco_checks/plant.sh`` on both ASAP7 ECO levels, with release bit 1 moved as release 2.2 moves it.
* eco-rtl-2: ``make prove-eco-rtl`` on the three release 2.0 levels, with release 2.2's patch and its two new faults.
* interface-figures-1: ``tests/cases/interface_figures/run.sh``, the configuration port's timing on releases 2.2 and 2.0 (72 runs of 40 trials), for the figures that the interface and specification now give.
* masks-2: ``make gds-layers`` of each ECO level against its release 2.0 level, and against release 2.1's final GDS rebuilt from commit 8d61666 in a build folder of its own, whose final DEFs came out equal to release-7's (c77dd812..., 24ade1d9..., e98effbc...).

The start
---------

The round starts from the same release 2.0 final databases as release 2.1's, checked against the same sums in ``eco/LEVEL_eco/start.sha256`` (f6003f86..., 06a1b367..., b7623361...). It carries release 2.1's gates for the sequence field unchanged and replaces release 2.1's move of release bit 0 with the move of bit 1, so that ``ID`` reads 2.2. Release 2.1's patch files, as they ran, are in ``eco/release_2_1/`` and run at commit 8d61666.

The patch
---------

.. list-table:: Spare cells that release 2.2 adds to release 2.1's, from the round's log
   :header-rows: 1
   :widths: 22 26 52

   * - level
     - cell
     - use
   * - ``gadwall_asap7_eco``
     - ``spare_x0y0_ao210``
     - ``s_axi_bvalid``: AO21 as the AND of the valid and the buffered ``cfg_rst_n``, B on the group's tie-low, into the port buffer; 13.9 um from the group's centre to the buffer
   * -
     - ``spare_x0y0_ao220``
     - ``s_axi_rvalid``: AO22 as the same AND, B1 and B2 on the tie; 14.2 um
   * -
     - ``spare_x0y0_tiehi0``
     - release bit 1: the read multiplexer's input leaves ``config_slave.release_tie[1]``, which is left open; 11.5 um
   * - ``gadwall_ihp_eco``
     - ``spare_x1y0_buf0``
     - a buf_2 beside ``cfg_rst_n``'s port buffer (123.6 um), which repeats the reset over 279 um of wire to group x0y0
   * -
     - ``spare_x0y0_ao210``, ``ao211``
     - ``s_axi_bvalid`` and ``s_axi_rvalid``: a21o as the AND, B1 on the tie; 122.6 and 125.6 um
   * -
     - ``spare_x0y0_tiehi0``
     - release bit 1; 58.9 um. The one Metal2 track over its output pin carries net ``_18094_``, which gives way as in release 2.1.
   * - ``gadwall_asap7_fast_eco``
     - ``spare_x0y0_ao220``
     - ``s_axi_bvalid``: AO22 as the AND; 14.1 um
   * -
     - ``spare_x0y0_oa210``
     - ``s_axi_rvalid``: OA21 as the AND, A2 on the tie; 13.7 um
   * -
     - ``spare_x0y0_tiehi0``
     - release bit 1; 12.1 um

On the grade the group's AO21 was tried first for ``s_axi_bvalid``. The router left three end-of-line spacing faults on M2 between the new reset net and the group's input-tie net at the AO21's pins, with either input order, and the clean-up pass did not clear them, so the patch takes the AO22. Release bit 0 goes back to its own tie-low, which it never left in the base layers, and release 2.1's spare tie-high of bit 0 becomes release 2.2's tie-high of bit 1.

The round
---------

``eco/round.tcl`` gained one edit, a gate in front of an output port's buffer: the gate takes the buffer's input net and the buffer's input moves to the gate's output, so every port keeps its buffer. The round also times every path into a port that the patch drives. Each round took 9 to 11 s at four threads.

.. list-table:: Rounds of eco-round-3 (the build of the release run gave the same final DEFs)
   :header-rows: 1

   * - figure
     - ``gadwall_asap7_eco``
     - ``gadwall_ihp_eco``
     - ``gadwall_asap7_fast_eco``
   * - spare cells used (release 2.1's and release 2.2's)
     - 6
     - 8
     - 6
   * - nets in the patch's list
     - 22
     - 23
     - 21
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
     - 45bcdd766e1884b8...
     - b552ece053975d66...
     - d7be3bb742990238...

``eco/rerouted.py`` found 22 nets rerouted on ``gadwall_asap7_eco`` (12 rewired, 6 new, 4 removed), 24 on ``gadwall_ihp_eco`` (14, 8 and 1 of the patch, and the net that gives way) and 21 on the grade (11, 6 and 4), and no other start net. The ``nets_rerouted`` goals hold sign-off's own count to these lists.

Masks
-----

.. list-table:: Layers that differ, by the kit's names (masks-2)
   :header-rows: 1

   * - level
     - against release 2.0
     - against release 2.1
   * - ``gadwall_asap7_eco``
     - M2 to M6 and V1 to V5 (10)
     - M2 to M7 and V1 to V6 (12)
   * - ``gadwall_asap7_fast_eco``
     - M2 to M7 and V1 to V6 (12)
     - M2 to M7 and V1 to V6 (12)
   * - ``gadwall_ihp_eco``
     - Metal2 to Metal5 and Via1 to Via4 (8)
     - Metal2 to Metal5 and Via1 to Via4 (8)

Every front-end layer, V0 and M1 on ASAP7 and Metal1 on IHP, and every pin and label layer are equal. Against release 2.1 the differences reach from the AXI ports to the candidate queue (x from 18 to 108 um on ASAP7), since the round routes release 2.1's nets again with the new ones and the router drew some of them otherwise. A round on release 2.1's final layout would change fewer shapes, but its start would be a layout that no release 2.0 check covers, and the mask count would be the same.

The new paths
-------------

Each valid now has a path from its response flop, which keeps the AXI output budget of half the ``cfg_clk`` period, and a path from ``cfg_rst_n``. The patched constraints bound the second to one ``cfg_clk`` period from the pin, of which the output budget takes half (``eco/constraints_2_2.patch``). The round's timer, on the flow's extraction:

.. list-table:: Paths into the valid ports from the round's timer, slow / fast corner (eco-round-3)
   :header-rows: 1

   * - level
     - from ``cfg_rst_n``, setup
     - from the response flops, setup
     - from the response flops, hold
     - worst transition of a new net
   * - ``gadwall_asap7_eco``
     - +820.3 / +878.7 ps
     - +649.9 / +789.6 ps
     - +163.7 / +71.1 ps
     - 55.2 ps of 160 (34%), the AO22's output
   * - ``gadwall_ihp_eco``
     - +4.545 / +5.298 ns
     - +4.350 / +5.103 ns
     - +0.850 / +0.282 ns
     - 0.301 ns of 0.64 (47%), the write-response flop's net, now 189 um
   * - ``gadwall_asap7_fast_eco``
     - +647.8 / +746.5 ps
     - +531.5 / +681.5 ps
     - +188.8 / +81.7 ps
     - 78.1 ps of 160 (49%), the reset's net to the OA21

The reset-to-valid path of ``gadwall_asap7_eco`` at SS, from the round's report (``build/gadwall_asap7_eco/round/new_paths.rpt`` of release-8's build): the pin, its port buffer, the AO21 and the valid's port buffer, 108 ps of the 943 ps left after the output budget.

.. code-block:: text

   Startpoint: cfg_rst_n (input port)
   Endpoint: s_axi_bvalid (output port clocked by cfg_clk)
   Path Group: path delay
        1    0.742   12.990    1.178    1.178 v cfg_rst_n (in)
        4    7.529   25.118   26.116   27.293 v input4739/Y (BUFx3_ASAP7_75t_SL)
        1    2.552   34.387   50.082   77.375 v spare_x0y0_ao210/Y (AO21x1_ASAP7_75t_R)
        1    5.242   19.918   29.667  107.043 v output4865/Y (BUFx3_ASAP7_75t_SL)
                     19.972    0.609  107.652 v s_axi_bvalid (out)
                            1886.000 1886.000   max_delay
                            -943.000  943.000   output external delay
                                      835.349   slack (MET)

The hold of ``cfg_rst_n`` is not timed, as before (a false path on the pin). Release 2.1's paths into ``cand_data[28:26]`` keep the figures of the ECO record of release 2.1 within a few picoseconds.

Sign-off times the new paths with the rest, at every corner, on its own extraction. ``scripts/new_paths.py --port`` reads its endpoint tables at the two valid ports. From ``cfg_rst_n`` the worst setup slack at the slow corner is +821.7 ps on ``gadwall_asap7_eco``, +4.540 ns on ``gadwall_ihp_eco`` and +652.2 ps on ``gadwall_asap7_fast_eco``, within a few picoseconds of the round's figures. The paths from the response flops keep at least +0.313 ns of hold on IHP and +76.8 ps on ASAP7 at the fast corner. In shift mode the ports are not timed, as before. Release 2.1's paths into ``cand_data[28:26]`` keep +277.3 ps, +2.502 ns and +203.1 ps of setup at the slow corner and +50.5 ps, +0.318 ns and +58.5 ps of hold at the fast corner (release 2.1's record: +282.9 ps, +2.512 ns, +197.1 ps and +50.0 ps, +0.312 ns, +57.6 ps), since the router drew their wires again.

.. Generated by scripts/new_paths.py from sign-off run release-8. Do not edit.

.. list-table:: Sign-off's slack at the output ports of ``gadwall_asap7_eco`` in functional mode, by start, in ps, corners SS / TT / FF (release-8)
   :header-rows: 1

   * - port
     - from
     - setup
     - hold
   * - ``s_axi_bvalid``
     - ``cfg_rst_n``
     - +837.0 / +868.4 / +886.4
     - not timed
   * - ``s_axi_bvalid``
     - ``config_slave.write_response$_DFF_P_/QN``
     - +700.4 / +773.5 / +813.8
     - +173.5 / +112.3 / +76.8
   * - ``s_axi_rvalid``
     - ``cfg_rst_n``
     - +821.7 / +858.5 / +879.3
     - not timed
   * - ``s_axi_rvalid``
     - ``config_slave.read_response$_DFF_P_/QN``
     - +667.7 / +751.8 / +799.1
     - +197.1 / +128.8 / +89.5

.. Generated by scripts/new_paths.py from sign-off run release-8. Do not edit.

.. list-table:: Sign-off's slack at the output ports of ``gadwall_ihp_eco`` in functional mode, by start, in ns, corners slow_1p08V_125C / typ_1p20V_25C / fast_1p32V_m40C (release-8)
   :header-rows: 1

   * - port
     - from
     - setup
     - hold
   * - ``s_axi_bvalid``
     - ``cfg_rst_n``
     - +4.540 / +5.018 / +5.294
     - not timed
   * - ``s_axi_bvalid``
     - ``config_slave.write_response$_DFF_P_/Q``
     - +4.402 / +4.865 / +5.123
     - +0.936 / +0.535 / +0.319
   * - ``s_axi_rvalid``
     - ``cfg_rst_n``
     - +4.554 / +5.025 / +5.298
     - not timed
   * - ``s_axi_rvalid``
     - ``config_slave.read_response$_DFF_P_/Q``
     - +4.421 / +4.874 / +5.131
     - +0.924 / +0.528 / +0.313

.. Generated by scripts/new_paths.py from sign-off run release-8. Do not edit.

.. list-table:: Sign-off's slack at the output ports of ``gadwall_asap7_fast_eco`` in functional mode, by start, in ps, corners SS / TT / FF (release-8)
   :header-rows: 1

   * - port
     - from
     - setup
     - hold
   * - ``s_axi_bvalid``
     - ``cfg_rst_n``
     - +652.2 / +714.2 / +748.2
     - not timed
   * - ``s_axi_bvalid``
     - ``config_slave.write_response$_DFF_P_/QN``
     - +557.0 / +645.9 / +693.8
     - +195.6 / +125.9 / +86.0
   * - ``s_axi_rvalid``
     - ``cfg_rst_n``
     - +671.3 / +726.2 / +756.9
     - not timed
   * - ``s_axi_rvalid``
     - ``config_slave.read_response$_DFF_P_/QN``
     - +552.2 / +641.7 / +692.2
     - +203.9 / +131.0 / +88.8

Checks and planted faults
-------------------------

The bench patch (``eco/tb_2_2.patch``) adds the test ``axi_reset``. It holds a write response of LAYER0 on B, and a read response on R for LAYER0, STATUS, ID and each counter, with the master's ready low as ``cfg_rst_n`` falls for 8 ``cfg_clk`` and 16 ``clk`` cycles, once at the response's first edge and once 1 to 3 edges later. It checks both valids at every edge that samples the pin low, that no response comes back in the 16 edges after the reset with the readies high, and that the same access is answered normally afterwards. A check in every run of the bench also judges both valids at every edge that samples the pin low, from the power-up reset on, where the slave's flops start from random values. ``access_across_reset`` now expects an access taken at edge 1 or 2 to be lost whatever the master's ready, as the interface's new outcome table says. Sign-off allows at most 12 bench runs and the design files had 12, so the test runs in the line of ``cfg_reset`` (``+test=cfg_reset+axi_reset``), adding about 0.08 s of simulation.

.. list-table:: Checks of the ECO and their planted faults
   :header-rows: 1
   :widths: 28 72

   * - run
     - result
   * - axi-reset-faults-1
     - 7 of 7 as expected on ``gadwall_asap7_eco`` (21.5 minutes at four threads): the clean copy passes; release 2.1's RTL fails at power-up and in every held case; ``s_axi_bvalid`` left ungated fails the held write only, and ``s_axi_rvalid`` left ungated the held reads only; the valids gated by ``rst_n`` or by the synchronized reset fail every held case (the latter high at 2 of 8 edges); a write-response flop with no reset shows its response again at rise edge 1 or at power-up
   * - function-1
     - lock, design, bench, coverage and mutants pass on all three ECO levels: lines and branches 100% and 100%, mutants 90.0% and 75% (control) on both ASAP7 levels and 93.3% and 75% on IHP, as in release 2.1; the one mutant drawn on the new AND was caught
   * - eco-rtl-2
     - 21 of 21 as expected: on each level the patched RTL is proved equal to release 2.0's with the field cut and the valids gated (6,498, 6,562 and 6,626 registers paired, every output compared), the planted STATUS, bit 29 and bit 25 faults and a valid left ungated or gated by ``rst_n`` differ, and the changed field still proves
   * - round-faults-2
     - 9 of 9 as expected on ``gadwall_asap7``: release 2.1's seven and two new ones, a reset taken from a port that drives no gate (``drives 0 pins, not one``) and a valid gate given an input port (``has no driving cell``)
   * - eco-checks-2
     - 15 of 15 on ``gadwall_asap7_eco`` and 15 of 15 on ``gadwall_asap7_fast_eco``, the hand patch now moving release bit 1; every fault of the release ties and the spare list fails on its item
   * - interface-figures-1
     - 72 runs pass; release 2.2 and release 2.0 give the same figures in every cell (commit latency, ``commit_pending``, counter reads, every other access at edge 0, ``cfg_clk`` stopped and restarted). Figures in ``tests/cases/interface_figures/figures.txt``

Not checked, and weak spots:

* Sign-off gives every bench run the same simulator seed, so the power-up case sees one random start state per build, in which both valid flops started high.
* The outcome table's first row (a response taken at edge 0 or earlier) has no case of its own; release 2.2 does not change it.
* The bench stops after 20 errors, so on a faulty RTL the later cases are not reached. No verdict depends on them.
* The reset-to-valid path is timed from a reset that reaches the pin at a ``cfg_clk`` edge. A chip whose reset arrives later in the cycle must time its reset source through the models' arcs, as the integration notes say; no chip has done so.
* The round's drawing of release 2.1's nets changed with the new nets, so the masks against release 2.1 differ over a wider area than the change needs. A round on release 2.1's final layout was not tried.
