Roll-in proof of the identification register
============================================

Release 2.0 has the identification register in its RTL, where release 1.3 had it as a patch on a copy. ``make prove-rollin`` shows that nothing else moved with it. For each level it rebuilds release 1.3's patched RTL from git history (the RTL of commit 06a0962 with the RTL patch of commit 28c6aa6, read with the kit and grade of that level's release 1.3 design file) and proves the working tree's RTL equal to it, with the release defines set to 1.3. Both sides are read by synthesis's reference reader. The equivalence job pairs the registers one to one and compares every output and every register input from the first frame, with both clocks listed and the scan inputs left free, since neither RTL has chains.

Run rollin-1, ``make -s prove-rollin LEVEL="gadwall_asap7 gadwall_ihp gadwall_asap7_fast" THREADS=4`` at commit 336d2db's RTL, took 2 min 37 s:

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

The 6,498 registers are the 6,452 flop bits of the RTL, 14 synchronizer flops and 32 clock gates. The 82 outputs are every output bit of ``gadwall_htf``. The planted fault changes the lowest bit of the block code in a copy of the configuration slave, and the first difference is the data input of ``s_axi_rdata_reg[16]`` during a read of word 14. The frames of the two traces count steps of both clocks and are not minimal.

Two further inputs were seen to fail by hand: the release defines left at 2.0 (difference at ``s_axi_rdata[0]``, so the release ties are compared), and a shallow clone without commit 06a0962 (the script stops and names the missing commit). A missing reference, a failed patch, a missing release 1.3 design file or an undecided proof also fail.

The equivalence tool takes word-level cells only on the golden side, so the working tree's reference is taken down to gate cells first. Two don't-care values that both RTLs share then had to be set to 0 on that side: the read multiplexer's index past the six layers for words 6 and 7, which the layer decode never selects, and the default arm of a case in the core control that the following select never passes. The golden side keeps its don't-cares free, so the pass also shows that none of release 1.3's reaches a register or an output. The step is listed in ``tools/README.rst`` and runs in ``make ci``.
