Far-fix trial
=============

Release 2.1 went in through the spare groups nearest its flops, so the cost of a fix through a far group was still the estimate of design review row C4, made on estimated wires. This trial makes such a fix on the routed release 2.0 layouts. On each level the buffer of the nearest group goes into the data input of the register farthest from every group, the registers that C4 names, as a metal-only round on the frozen final database (``make eco-trial-far``, run far-fix-1). The buffer changes no function, so the trial measures only the detour to the group and the cell's delay.

The round is the release 2.1 round with the trial's one-line patch (``eco/trials/far_fix/LEVEL/patch.tcl``). It checks the start's DEF against the signed-off SHA-256, reroutes only the patch's nets, and times the result on the flow's own extraction. The figures before the fix come from the same extraction on the start (``eco/trials/far_fix/before.tcl``). The trial builds no level and was not signed off. A second run from the same start gave final DEFs with the same SHA-256 on all three levels.

Results
-------

.. list-table:: Far fix through the nearest group's buffer, round timer, setup at the slow corner and hold at the fast corner
   :header-rows: 1

   * - level
     - register, distance to its group
     - setup before, after
     - cost (C4 estimate)
     - hold before, after
     - worst transition on the detour
   * - ``gadwall_asap7``
     - ``bank[3].row_bank.masks[71]``, 22.2 um from x1y0
     - +431.9, +307.1 ps
     - 124.8 ps (118 ps)
     - +58.7, +105.1 ps
     - 104.5 ps of 160 (65%), AO332x1 into the buffer over 31.4 um
   * - ``gadwall_ihp``
     - ``slice[1].lane1_slice.difference[9]``, 181.1 um from x1y1
     - +1.749, +0.818 ns
     - 0.931 ns (0.86 ns)
     - +0.395, +0.595 ns
     - 0.731 ns of 0.640 (114%), xor2_1 into the buffer over 270.3 um
   * - ``gadwall_asap7_fast``
     - ``core_control.regions[31]``, 22.3 um from x1y0
     - +91.6, +27.3 ps
     - 64.4 ps (88 ps)
     - +49.3, +76.9 ps
     - 34.7 ps of 160 (22%), the buffer's output over 30.6 um

Each round reports 0 cells added, removed, moved or resized, the scan chains as at the start, 0 nets outside the patch changed, and 0 antenna and router rule faults. The ASAP7 levels end with no timing or limit miss. On IHP the round ends with 2 transition misses, at both pins of the xor2_1's net to the buffer:

::

     1    0.055    0.731    0.623    5.247 ^ _45922_/X (sg13g2_xor2_1)
     1    0.056    0.195    0.470    5.717 ^ spare_x1y1_buf0/X (sg13g2_buf_2)
                   0.195    0.005    5.722 ^ core.slice[1].lane1_slice.difference[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)

On ``gadwall_asap7`` the AO332x1 into the buffer takes 116.9 ps at 6.2 fF, and the buffer 72.0 ps.

What it shows
-------------

The routed costs are close to C4's estimates on ``gadwall_asap7`` (125 ps against 118 ps) and on IHP (0.93 ns against 0.86 ns), and below it on the grade (64 ps against 88 ps). The round timer reads 1.2 ps and 0.07 ns less slack before the fix than C4's start figures (+92.8 ps and +1.82 ns), so the two timers agree to within a few percent. The IHP detour confirms C4's rule that a far fix can't hang on a size-1 driver: its xor2_1 breaks the 0.64 ns limit by 14% (C4 estimated 0.66 ns). A far fix on IHP must take its signal from a driver of size 2 or more, or rebuild the driving gate from the group's cells. On ASAP7 a far fix costs about 0.13 ns of setup, so it serves any path with that much slack. The grade's farthest register keeps +27.3 ps, under the grade's worst slack of +33 ps, which such a fix would then set.

Not tried: a fix that uses a spare flop, which also needs its reset pin moved off the tie, a clock leaf with room under the fanout limit, and a place in a scan chain. Sign-off's own timing of these layouts was not run.
