Testbench: queue fill counts and three interface rules
======================================================

This run adds a directed case for the candidate queue and settles three points of the interface document: a counter read's time-out, an AXI access in flight when ``cfg_rst_n`` falls, and the framing counter when a commit turns the enable off inside a framing window. Sign-off allows no more than twelve bench runs, so every new case sits in an existing test (``peaks``, ``snapshot``, ``cfg_reset`` and ``framing``) and ``designs/gadwall_*.json`` are unchanged. The RTL is unchanged.

Candidate queue fill counts
---------------------------

The mutant check of the earlier sign-off runs left three control mutants in the candidate queue alive, and one more of the draw over all modules:

.. code-block:: text

   23,all,survived,,"rtl/gadwall_candidate_queue.sv:131: 'rank_index[3*bin +: 3] == 3'(entry)' stuck at 1, in the logic of core.candidate_queue.entry_bin"
   94,control,survived,,"rtl/gadwall_candidate_queue.sv:131: 'rank_enable[bin] && rank_index[3*bin +: 3] == 3'(entry)' stuck at 1 in ..., in the logic of core.candidate_queue.entry_hit"
   101,control,survived,,"rtl/gadwall_candidate_queue.sv:155: the value after 'if (fill_select[fill]) begin' inverted in 'slot_hit[slot] | entry_hit[slot-fill]', ..."
   105,control,survived,,"rtl/gadwall_candidate_queue.sv:155: the value after 'if (fill_select[fill]) begin' stuck at 0 in 'slot_hit[slot] | entry_hit[slot-fill]', ..."

The ``peaks`` test now walks every fill count before a wide row. For k = 0 to 7 a region has k isolated peaks in its earlier rows and then one row with 8, 9 or 10 peaks, so the wide row's peaks go into every slot from k to 7, and the region overflows for k above 0. The wide row moves between rows 3 and 13, and masks and bins change from region to region, so a slot that keeps an old entry never matches the model by chance. The sixteen regions run as two passes with an empty region between them. Every scanned region switches the write bank, so each k is written once into each bank. The reference model predicts every candidate word, as for all other regions.

The new case catches mutant 23, which ORs a bin number into the wrong entry. With it switched on, ``peaks`` fails in the second pass at k = 2:

.. code-block:: text

   BENCH FAIL at clk cycle 5227, cfg_clk cycle 2613: candidate 7: saw valid 1 data 0349b590; expected region with hit_eor in cycle 5194:
        [configuration 16: 0149b810 0149b840 01494470 01492490 0149d4c0 01492910 014a7540 03489180]

The three control mutants still survive every run, and on tracing the mutated netlist we found that none of them can lose a write. The line 155 mutants act on the running ``slot_hit[slot]`` operand of one fill step, not on the entry hit. Mutant 101 inverts it for slot 4 at fill count 2, where that operand is always 0, so slot 4 is written whenever the fill count is 2, also when the row has no third peak. Mutant 105 holds it at 0 for slot 5 at fill count 5, where it is already 0, because ``fill_before`` is a thermometer code and so ``fill_select`` has at most one bit set. Mutant 94 forces the hit of entry 2. In each case the only extra write puts a blank entry into a slot at or beyond the fill count that the row leaves. The fill count only grows within a region and the drain stops at it, so such a slot is either written again by a later row before the drain reads it, or never read. The earlier record's reading, that two of them lose a write, was wrong.

We proved this with Yosys and ABC (``pdr``) on a copy of the queue kept outside the repository. The copy computes the write enables of the original and of the mutant from the same state and flags any slot whose enable differs while that slot lies below the fill count after the row, or while its bank is being drained. The queue is fed as the scanner feeds it: rows 0 to 15 on consecutive cycles with any peak flags, masks and tags, and a new region only after the last row of the previous one. The design leaves at least 21 cycles between scanned regions because of the framing window, so this is a weaker assumption than the design guarantees. The state starts at zero and the reset input is free.

.. list-table:: Candidate queue mutants
   :header-rows: 1

   * - mutant
     - line
     - change
     - before
     - after
   * - 23 (all)
     - 131
     - a peak's bin ORed into every entry
     - survived
     - caught by ``peaks``
   * - 94 (control)
     - 131
     - hit of entry 2 stuck at 1
     - survived
     - survives, proved equivalent (49 s)
   * - 101 (control)
     - 155
     - slot 4 written whenever the fill count is 2
     - survived
     - survives, proved equivalent (53 s)
   * - 105 (control)
     - 155
     - slot 5 operand at fill count 5 stuck at 0
     - survived
     - survives, proved equivalent (0.8 s)

To see that the property can fail, we changed the copy so that slot 4 loses its write at fill count 2, and ``pdr`` found a counterexample in frame 3. A proof of the whole output from two full copies of the queue, without the property, was still open after 1,100 s, and sign-off's own proofs stop after about a minute, so sign-off keeps listing the three as survivors.

Counter read time-out
---------------------

The interface document said that a counter read with no answer from the core gives SLVERR "within 16 ``cfg_clk`` cycles", and the bench measured 17 and accepted 15 to 19. We measured the time-out from the RTL in a short simulation of the top with the core clock stopped. Each line shows the values just before that ``cfg_clk`` edge:

.. code-block:: text

   edge  57 cfg_rst_n 1 | ... | ar valid 1 ready 1 | r valid 0 ready 1 resp 0 data 00000000
   edge  73 cfg_rst_n 1 | ... | ar valid 0 ready 0 | r valid 0 ready 1 resp 0 data 00000000
   edge  74 cfg_rst_n 1 | ... | ar valid 0 ready 0 | r valid 1 ready 1 resp 2 data 00000000

The address is taken at edge 57, ``s_axi_rvalid`` is raised with SLVERR at edge 73 (16 edges later) and the data transfer completes at edge 74. The 17 that the bench saw counted to the data transfer. A register read raises ``s_axi_rvalid`` at the address edge itself, so the time-out adds exactly 16 edges. The interface document now counts edges from the address transfer (edge 0) and gives ``s_axi_rvalid`` with SLVERR at exactly edge 16. The specification's 16 cycles agree, so it is unchanged. The ``snapshot`` run checks the count for every timed-out read:

.. code-block:: text

   counter read with the core clock stopped: s_axi_rvalid rose at edge 16, data taken at edge 17

With the expected count set to 15 for a trial the run fails:

.. code-block:: text

   BENCH FAIL at clk cycle 2657, cfg_clk cycle 1350: time-out SLVERR raised s_axi_rvalid at edge 16 after the address, expected 15

Configuration reset with an access in flight
--------------------------------------------

Edges count from the first ``cfg_clk`` edge that samples ``cfg_rst_n`` low (edge 1) and from the first that samples it high again (rise edge 1). The slave's reset passes its two-flop synchronizer and acts at edge 3. The rule we wrote is that at edges 1 and 2 the slave works as without the reset, that no channel takes a transfer at edge 3, at rise edge 3 or between them, and that ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from edge 4. An access therefore ends in one of three ways: answered if its response is taken by edge 3, lost if not, or, with its valid held from edge 2 or later, taken at rise edge 4 and answered as after any reset. The ``cfg_reset`` test now offers a write and a read for each of edges 0 to 3, and once more with the response taken only from edge 4. The AXI monitor of every run checks the ready and valid outputs against the same edges.

The RTL disagrees at edge 3. The slave raises ``s_axi_awready`` and ``s_axi_wready`` (or ``s_axi_arready``) at edge 2 from its state before the reset, and they are still high at edge 3, when its synchronized reset is already high. A transfer completes at the ports at edge 3, and the reset then drops it: the write has no effect and no response follows. The statement of work asks that no port take a transfer while the logic behind it is in reset, so we kept the rule and left the test failing. The trace, with the master offering a write at edge 2 and holding ``s_axi_bready`` high:

.. code-block:: text

   edge  60 (fall+2) cfg_rst_n 0 | aw/w valid 11 ready 00 | b valid 0 ready 1 resp 0 | ...
   edge  61 (fall+3) cfg_rst_n 0 | aw/w valid 11 ready 11 | b valid 0 ready 1 resp 0 | ...
   edge  62 (fall+4) cfg_rst_n 0 | aw/w valid 00 ready 00 | b valid 0 ready 1 resp 0 | ...
   ...
   edge  71 (fall+13, rise+3) cfg_rst_n 1 | aw/w valid 00 ready 00 | b valid 0 ready 1 resp 0 | ...

``s_axi_bvalid`` stays low to the end of the trace, 12 edges later.

and the ``cfg_reset`` run on both kits:

.. code-block:: text

   configuration reset: write offered for edge 1, taken at edge 2, answered at edge 3
   BENCH FAIL at clk cycle 2381, cfg_clk cycle 1178: AXI ready high at edge 3 of the configuration reset
   configuration reset: write offered for edge 2, taken at edge 3, response lost
   BENCH FAIL at clk cycle 2457, cfg_clk cycle 1216: access offered for edge 2 of a configuration reset taken at edge 3, expected at rise edge 4
   BENCH FAIL at clk cycle 2457, cfg_clk cycle 1216: access offered for edge 2 of a configuration reset lost, expected an answer
   configuration reset: write offered for edge 3, taken at rise edge 4, answered at rise edge 5
   configuration reset: write offered for edge 1, taken at edge 2, response lost

The read behaves the same way. The other cases agree with the rule: an offer for edge 0 or 1 is taken at edge 1 or 2 and answered by edge 3, a response held until edge 4 is lost, and an offer from edge 3 on is taken at rise edge 4. A master that drops its valid outputs while ``cfg_rst_n`` is low, as an AXI master reset with the slave does, never meets the case. The fix belongs in the RTL, with the ready outputs held low from the edge at which the slave's reset acts.

Enable turned off inside a framing window
-----------------------------------------

The core loads a commit only while no region is open, and a region closes two cycles after its ``hit_eor`` is judged. A commit that turns the enable off while a region is open therefore loads at a fixed point of the framing window that the region's ``hit_eor`` opens: words at the ports in cycles 1 and 2 of the window are judged with the enable still on and count as framing errors, and words from cycle 3 on are discarded without a count. This follows the existing rule that discarded words are never counted, so we wrote it to match the RTL, in the interface document's section Hits and regions and its table of requests that meet.

The ``framing`` test opens a region, commits enable 0, then sends the region's ``hit_eor`` with a valid hit on both lanes in each of the 20 window cycles and a stray ``hit_eor`` in cycles 2 and 9. The model takes the load just before judging the word of cycle 3. FRAMING then grows by 5 (two hits in cycle 1, two hits and the ``hit_eor`` in cycle 2), and the run passes. With the model's load moved one cycle later, or one cycle earlier, for a trial, the counter check fails:

.. code-block:: text

   BENCH FAIL at clk cycle 1294, cfg_clk cycle 645: FRAMING reads 37, expected 39   (load at cycle 4)
   BENCH FAIL at clk cycle 1294, cfg_clk cycle 645: FRAMING reads 37, expected 34   (load at cycle 2)

When no region is open, the load falls within a few cycles of the request and the window is cut there. We state that case but do not test it cycle-exactly, because its cycle depends on the phase of the two clocks.

Results
-------

.. list-table:: Bench runs (RTL)
   :header-rows: 1

   * - run
     - before, both kits
     - after, ASAP7
     - after, IHP
   * - 11 runs other than ``cfg_reset``
     - pass
     - pass
     - pass
   * - ``cfg_reset``
     - pass
     - fail, 6 errors (edge 3)
     - fail, 6 errors (edge 3)

The sign-off checks were run on both kits with the bench as it stands:

.. code-block:: sh

   signoff run signoff/gadwall_asap7.toml --only design,bench,coverage,mutants -j 4
   signoff run signoff/gadwall_ihp.toml --only design,bench,coverage,mutants -j 4

Both end SIGNOFF FAIL. The design check passes, ``bench`` fails on the ``cfg_reset`` run, and coverage and mutants cannot be measured because they need every run to pass:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 324 s
           fail run/test=cfg_reset,seed=7,cfg_ratio=2.02,verilator+rand+reset+2: BENCH FAIL at clk cycle 2381, cfg_clk cycle 1178: AXI ready high at edge 3 of the configuration reset, ...
   ERROR coverage     1 of 2 items passed, 324 s
   ERROR mutants      0 of 1 items passed, 325 s
           error run: with no mutant on, run test=cfg_reset,... does not pass on the RTL as Yosys reads it: ...

To measure mutants and coverage anyway, we ran the same ASAP7 checks once on a copy of the repository outside the working tree whose bench leaves out only the offer for edge 2. All four checks passed there (bench 16 of 16, lines and branches 100%). That copy is not the bench of record.

.. list-table:: Mutants on ASAP7
   :header-rows: 1

   * - draw
     - before
     - after (measurement copy)
   * - all modules, 30
     - 29 caught, 1 survivor (23), 1 proved equivalent
     - 30 caught, 1 proved equivalent
   * - control logic, 20
     - 17 caught, 3 survivors (94, 101, 105)
     - 17 caught, 3 survivors (94, 101, 105), each proved equivalent above

RTL fix
-------

The configuration slave now masks its three ready outputs with the synchronized reset, so that the
phase flops, which are set at the edge at which that reset rises, can no longer offer a transfer at
the next edge. With that change (commit 6ef7110) all twelve runs passed on the RTL with the ASAP7
wrappers in a bench build of our own, ``cfg_reset`` among them. The whole sign-off runs of the
closing run measure the bench, coverage, mutants and the gate-level runs of both levels on it.

Proof harness
-------------

The property proofs of the three survivors are kept in ``tests/cases/queue_mutants``:
``prove.sh`` builds the harness with Yosys and proves each mutant with ABC's ``pdr``, and checks
that the case which drops a write gives a counterexample. It is not part of sign-off or CI. The
queue in the harness is a copy of the RTL with the mutations behind parameters, so it must follow
any change of the queue by hand.

Not run: a directed access across a configuration reset in scan mode, where only the monitor checks
the edges. The short simulations that gave the traces above were run outside the repository.

Release 2.0 testbench
---------------------

The testbench of release 2.0 carries release 1.3's identification checks, which that release applied as a patch to a copy: reads of ``ID`` in six of the existing runs (before, during and right after a core reset, with the core clock stopped, after a counter read or its time-out, while a commit settles, after writes with every strobe value, around a configuration reset), SLVERR for a write with any strobes, and the 0x38 check of the unmapped range moved to 0x3C. Kit and grade come from the design file's defines, and the grade is still held to the run's core period. The release is written in the bench and in the reference model as 2.0, so a design file left at another release fails. Sign-off still allows twelve runs, so every new case sits in an existing test, and the snapshot run's core reset stays at release 1.3's 120 cycles.

Two gaps were closed. Release 1.3's record named one: no fault showed that a write of ``ID`` in flight across a configuration reset was checked. The ``cfg_reset`` run now offers a write of 0x38 at each edge around the reset and checks its response and the value read after it. The second is the bin-group gating of release 2.0, which lands after this bench is fixed. Four port-level phases test it, each of which makes a lost or extra set change a candidate:

.. list-table::
   :header-rows: 1

   * - phase
     - run
     - what it drives
   * - each group
     - ``peaks``
     - one lane sets one bin in each quarter of one row, one set a cycle and never one group in two cycles running, for every row from each lane
   * - lane pairs
     - ``peaks``
     - both lanes set two groups of one row in one cycle, each ordered pair of 4-bin groups once
   * - clear chain
     - ``framing``
     - one-word regions 21 cycles apart, so that a region's last set is followed by the clear and the next region's sets come as early as the framing window allows, into the same bins with other layers
   * - reset clear
     - ``snapshot``
     - sets streaming into a core reset

A set in the very cycle of the clear cannot be driven from the ports in functional mode (section Release 2.0 plan of the specification). The nearest reachable spacing is the clear chain, and the overlap itself is left to the accumulator proof.

Planted faults (``tests/cases/bench_faults/plant.sh``, each in a copy of the repository, run bench-faults-1). The gating faults were planted in the trial RTL kept in ``tests/cases/gating_trial/rtl`` with 4 groups below the row gate, 8 groups replacing it and 8 groups below it:

.. list-table::
   :header-rows: 1

   * - fault
     - result on the RTL of ``main`` or on each grouping
   * - none (baseline)
     - 16 of 16 items pass on ``main`` and on each grouping
   * - release defines at 1.3 in the design file
     - caught, 7 runs fail ("gave release major 1, expected 2")
   * - write response masked by the slave's synchronized reset, so that a write of ``ID`` taken at edge 2 answers OKAY at edge 3
     - caught in ``cfg_reset`` only, once ("write of 38 offered for edge 1 of a configuration reset answered 0, expected 2")
   * - lane 1's term missing from a group enable
     - caught on all three groupings
   * - group decode off by one group
     - caught on all three groupings
   * - clear term missing from a group enable
     - caught on all three groupings
   * - group enable from a set delayed by one cycle
     - caught on all three groupings
   * - one group's gate stuck closed
     - caught on all three groupings
   * - one decode shared by both lanes
     - caught on all three groupings

On the grouping of 4 below the row gate, the each-group phase failed under five of the six gating faults, the lane-pair phase under the shared decode, the clear chain under all six and the reset-clear phase under three. Every fault also failed runs outside the gating phases.

The function checks on all three levels, as run by CI on a clean clone of commit c34fbb1 (run ci-6, ``signoff run ... --only lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - level
     - bench runs
     - lines, branches
     - mutants, all and control
   * - ``gadwall_asap7``
     - 12 of 12
     - 100%, 100%
     - 93.3%, 75%
   * - ``gadwall_ihp``
     - 12 of 12
     - 100%, 100%
     - 93.3%, 75%
   * - ``gadwall_asap7_fast``
     - 12 of 12
     - 100%, 100%
     - 93.3%, 75%

These equal release 1.3's figures. The surviving mutants are the draw's as before (queue mutants 93, 102 and 107 among them, section Proof harness). The bench was not run on the gated RTL through sign-off's mutants in this step, so the group enables' mutants are judged when the gating lands.

Release 2.0 function checks
---------------------------

Commit 3bb53bd put the bin-group gates behind ``gadwall_bank_gates``, and each level's design file selects its grouping: the row gate alone on ``gadwall_asap7``, 4 groups of 8 bins below the row gate on ``gadwall_ihp`` and 8 groups of 4 below it on ``gadwall_asap7_fast``. On that commit the function checks stopped at the design check on every level, because the generate blocks of the row bank and of the group gates were named ``bins``, which is a keyword of SystemVerilog:

.. code-block:: text

   ERROR design       11 of 12 items passed, 1 s
           error ports: the RTL does not elaborate: %Error: rtl/bank_gates/row_4_groups/gadwall_bank_gates.sv:53:49: syntax error, unexpected bins; ...
   ERROR mutants ...  error run: Yosys cannot read the RTL: ERROR: Design elaboration failed; ...

The simulator of our four-state run refused the same name, and only synthesis accepted it. Commit 645b022 renamed the blocks ``bin_masks`` and ``bin_clocks``. The runs below (bench-gated-1) used a copy of the repository whose ``rtl/``, ``tb/`` and ``designs/`` are byte for byte those of 645b022, one level after the other:

.. code-block:: sh

   signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 2 --out ...

The lock check was not applicable, since the copy had no lock folder beside it, so the lock went unchecked in this run.

.. list-table::
   :header-rows: 1

   * - level, grouping
     - bench runs
     - lines, branches
     - mutants, all (bar 26)
     - mutants, control (bar 14)
   * - ``gadwall_asap7``, row gate
     - 12 of 12
     - 100%, 100%
     - 27 of 30, 90.0%
     - 15 of 20, 75%
   * - ``gadwall_ihp``, 4 groups below the row gate
     - 12 of 12
     - 100%, 100%
     - 28 of 30, 93.3%
     - 15 of 20, 75%
   * - ``gadwall_asap7_fast``, 8 groups below the row gate
     - 12 of 12
     - 100%, 100%
     - 27 of 30, 90.0%
     - 15 of 20, 75%

Every level passes both bars. Against ci-6, on the RTL before the gates (93.3% and 75% on each level), the IHP figures are unchanged, and each ASAP7 level has one survivor more in the draw over all modules, the counter gate below.

Mutants in the gates
~~~~~~~~~~~~~~~~~~~~

Each draw holds some mutants of the bank gates. Those that close a gate, invert a clock or break a decode were caught, and those that only keep a gate open were proved by sign-off itself to change no output, so it drew others in their place:

.. list-table::
   :header-rows: 1

   * - level
     - caught
     - proved and replaced
   * - ``gadwall_asap7``
     -
     - 9 and 99, the row enable held open
   * - ``gadwall_ihp``
     - 6, the clock pin of bank 4's group gate 3 inverted (``framing``), and 90, the lane 0 term of a group enable inverted (``framing``)
     - 10 and 100, the row enable held open, 26, a group gate's test enable held at 1, and 109, the lane 0 decode of bank 1's group 1 held true
   * - ``gadwall_asap7_fast``
     - 8, one bit of the lane 1 group decode inverted (``snapshot``), and 91, the lane 0 term of a group enable inverted (``framing``)
     - 100, the row enable held open

No open-gate mutant of the accumulator was left undecided, so the case of row P14 of the design review did not arise in these draws. Such a mutant changes only which edges reach a group's flops, and the ``accumulator`` step of ``make prove-gating`` compares every mask output with release 1.0's accumulator, so a survivor of that kind is answered by that step with the mutation applied. The trial's mutant 8, a row gate's clock pin inverted, was not drawn on any level this time. The new clock-polarity check covers it (checks record, section Clock polarity of the accumulator).

Survivors
~~~~~~~~~

The numbers are given for ``gadwall_asap7``, ``gadwall_ihp`` and ``gadwall_asap7_fast`` in that order.

.. list-table::
   :header-rows: 1
   :widths: 12 24 36 28

   * - mutant
     - change
     - why no port sees it
     - covered by
   * - 8, none, 10
     - test enable of status counter 4's clock gate held at 1, so the FRAMING counter is clocked in every cycle
     - The counter adds its registered event count on each clocked edge, and that count is zero in every cycle in which the gate would be closed, so the counter holds the same value. Sign-off's own proof, which starts from zeros without a reset, reported a difference in its first frame and kept the mutant.
     - The control miter of the gating proofs with this gate's test enable held high proved core control equal to release 1.0 at its outputs after a 16-cycle reset (31 s). It is now the case ``counter_gate_open`` of ``make prove-gating``, which proved in 30 s on the working checkout after release 2.0.
   * - 12, 12, 12
     - ``front_valid0`` held at 1 in lane 0's ``awake`` term, so lane 0's gate stays open
     - It only opens the gate on more edges, and the front end's valid bits keep every register exact.
     - case ``mutant_11`` of ``make prove-gating``
   * - 25, 25, 25
     - the scanner's ``awake`` held at 1
     - as above, for the scanner gate
     - case ``mutant_22``
   * - 100, 101, 101
     - ``middle_valid`` held at 1 in the peak gate's enable
     - as above, for the peak gate
     - case ``mutant_99``
   * - 106, 107, 107
     - ``rank_valid`` held at 1 in the tag write of slot bank 1
     - The tag sits behind the bank's slot gate, which opens only for a valid rank into that bank or in reset, so the mutant loads the tag only during a reset. The bank's next row 0 loads it again before the drain reads it.
     - case ``mutant_105``
   * - 93, 94, 94
     - hit of entry 2 held at 1
     - section Candidate queue fill counts
     - ``tests/cases/queue_mutants``, mutant 94
   * - 103, 104, 104
     - the running slot operand of one fill step inverted
     - section Candidate queue fill counts
     - ``tests/cases/queue_mutants``, mutant 101
   * - 108, 110, 109
     - the running slot operand of one fill step held at 0
     - section Candidate queue fill counts
     - ``tests/cases/queue_mutants``, mutant 105

The cases ``mutant_11``, ``mutant_22``, ``mutant_99`` and ``mutant_105`` are named after the draw in which they were first found. We ran them again on 645b022's RTL, with the grade's bank gates added to the proof's copy of the RTL because the core front end's miter holds the whole core, and all four proved (172, 545, 444 and 15 s). The queue harness, whose queue is unchanged since it was written, proved its three mutants again and found its planted lost write. Sign-off's report names no loop index, so that these draws hit the same slot and fill count as the harness is not shown.

Four-state start-up
~~~~~~~~~~~~~~~~~~~

``make four-state-rtl-LEVEL`` on the same RTL (645b022) gave 9 of 9 control outputs known in every sample after both resets on each level (442 ``clk`` and 220 ``cfg_clk`` samples), with the traffic phase ending at ``REGIONS 5`` and 4 candidates seen. On 3bb53bd it stops before simulating, as said above. The netlist half of ``make four-state`` needs a final layout of the gated RTL and was not run.
