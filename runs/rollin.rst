Roll-in proof against release 1.3
=================================

Release 2.0 has the identification register in its RTL, where release 1.3 had it as a patch on a copy, and it has the bin-group clock gates. ``make prove-rollin`` shows that nothing else moved with them. For each level it rebuilds release 1.3's patched RTL from git history (the RTL of commit 06a0962 with the RTL patch of commit 28c6aa6, read with the kit and grade of that level's release 1.3 design file) and proves the working tree's RTL equal to it, with the release defines set to 1.3. Both sides are read by synthesis's reference reader, and the working tree's side takes its files, the bank gates among them, from the level's design file.

How a level is compared depends on its bank gates. With the row gate alone every register of release 2.0 has a partner in release 1.3, so the equivalence job pairs the registers one to one and compares every output and every register input from the first frame, with both clocks and every input free, scan inputs included. A group gate has no partner in release 1.3, so a level with group gates is compared from a reset instead. Both resets are held for 16 ``clk`` cycles, the minimum of the specification's section Resets, from any start state of either design, and then every output is compared in every later cycle with every input free, the resets included. The registers are free, so this proof covers the 82 output bits and says nothing about a register's own value. The checker ticks both clocks together while the resets are held, so ``cfg_clk`` gets 16 edges, twice its minimum of 8. The 8-cycle configuration reset is covered by the slave case of the gating proofs. In this mode the checker's rule against glitches on clocks and resets is off, because with free registers beside two clocks it gives no answer under that rule, so glitches and crossings are left to sign-off's clock-domain crossing check.

.. list-table::
   :header-rows: 1

   * - level
     - bank gates
     - compared
     - planted faults, each in a copy
   * - ``gadwall_asap7``
     - row gate alone
     - registers paired, from the first frame
     - block code 0x4855, from the first frame and from reset
   * - ``gadwall_ihp``
     - 4 groups of 8 below the row gate
     - registers free, from a 16-cycle reset
     - last group's clear term removed, and block code 0x4855, both from reset
   * - ``gadwall_asap7_fast``
     - 8 groups of 4 below the row gate
     - registers free, from a 16-cycle reset
     - last group's clear term removed, and block code 0x4855, both from reset

The block code fault changes the lowest bit of the block code in the configuration slave, and its first difference is the data input of ``s_axi_rdata_reg[16]`` during a read of word 14. The clear fault removes the clear term from the enable of group 3 (``gadwall_ihp``) or group 7 (the grade) of every row, so that group keeps its masks across a clear. Each fault must give a difference, and a proof that passes on it fails the step. ``make ci`` runs the proof of every level in its step ``rollin``.

Run rollin-2
------------

The committed script held the registers paired on every level and reset for 4 cycles. On the landed RTL (commit 645b022) it still proved ``gadwall_asap7``, but on the two levels with group gates the register-by-register job gave no answer after 10 s, because the clock gates of the banks could not be paired one to one with release 1.3's row gates. We changed the script as above, with the reset at 16 cycles and the clear fault for the gated levels, and ran ``make -s prove-rollin LEVEL="gadwall_asap7 gadwall_ihp gadwall_asap7_fast" THREADS=2`` on commit 645b022's RTL. It took 3 min 29 s.

.. list-table::
   :header-rows: 1

   * - level
     - committed script
     - rollin-2, the proof
     - rollin-2, clear fault
     - rollin-2, block code fault
   * - ``gadwall_asap7``
     - equal, 8 s
     - equal, 8 s, 6,498 registers paired, none left, 206 points (82 outputs)
     - not planted
     - differs at ``s_axi_rdata[16]`` from the first frame (21 s) and from reset (5 s)
   * - ``gadwall_ihp``
     - no answer, registers without partner
     - equal, 12 s, 220 points (82 outputs)
     - differs at ``cand_data[10]``, 35 s, first at ``masks[144]`` of row 0 (bin 24)
     - differs at ``s_axi_rdata[16]``, 4 s
   * - ``gadwall_asap7_fast``
     - no answer, registers without partner
     - equal, 12 s, 206 points (82 outputs)
     - differs at ``cand_data[10]``, 34 s, first at ``masks[168]`` of row 0 (bin 28)
     - differs at ``s_axi_rdata[16]``, 5 s

The first difference of each clear fault lies in the group that lost its clear term (group 3 of 4, group 7 of 8), as planted. The frames of the traces count steps of both clocks, the first 32 of them in reset, and are not minimal: the block code fault shows in frame 40, and the clear fault in frame 197, because it reaches ``cand_data`` only after a region has been scanned.

With one thread the job from the first frame gave no answer on the block code fault (exit 2 after 23 s, a difference at a register that it had paired by behaviour and not by name), both with the committed script and with ours, while with two threads in rollin-2 and four in rollin-1 it found the trace. ``make ci`` runs the step with four threads.

Not run or not covered: the reset-mode proof on ``gadwall_asap7``, which the paired proof already covers; a roll-in fault in the group enables other than the clear term, since the accumulator cases of ``make prove-gating`` plant the lane and bin faults against release 1.0; and a configuration reset of 8 ``cfg_clk`` cycles in this proof.

Run rollin-1
------------

Run rollin-1, ``make -s prove-rollin LEVEL="gadwall_asap7 gadwall_ihp gadwall_asap7_fast" THREADS=4`` at commit 336d2db's RTL, before the group gates, took 2 min 37 s:

.. list-table::
   :header-rows: 1

   * - level
     - result
     - registers paired
     - points compared (outputs)
     - block code 0x4855 in a copy, from any start
     - the same, from reset
   * - ``gadwall_asap7``
     - equal, 6.1 s
     - 6,498, none left
     - 206 (82)
     - differs at ``s_axi_rdata[16]``, 16 s
     - differs at ``s_axi_rdata[16]``, 22 s
   * - ``gadwall_ihp``
     - equal, 6.0 s
     - 6,498, none left
     - 220 (82)
     - differs at ``s_axi_rdata[16]``, 15 s
     - differs at ``s_axi_rdata[16]``, 16 s
   * - ``gadwall_asap7_fast``
     - equal, 6.2 s
     - 6,498, none left
     - 206 (82)
     - differs at ``s_axi_rdata[16]``, 16 s
     - differs at ``s_axi_rdata[16]``, 22 s

The 6,498 registers are the 6,452 flop bits of the RTL, 14 synchronizer flops and 32 clock gates. The 82 outputs are every output bit of ``gadwall_htf``. The reset of that run's second fault was 4 cycles long.

Two further inputs were seen to fail by hand: the release defines left at 2.0 (difference at ``s_axi_rdata[0]``, so the release ties are compared), and a shallow clone without commit 06a0962 (the script stops and names the missing commit). A missing reference, a failed patch, a missing release 1.3 design file or an undecided proof also fail.

The equivalence tool takes word-level cells only on the golden side, so the working tree's reference is taken down to gate cells first. Two don't-care values that both RTLs share then had to be set to 0 on that side: the read multiplexer's index past the six layers for words 6 and 7, which the layer decode never selects, and the default arm of a case in the core control that the following select never passes. The golden side keeps its don't-cares free, so the pass also shows that none of release 1.3's reaches a register or an output. The step is listed in ``tools/README.rst`` and runs in ``make ci``.
