GADWALL-HTF design review
=========================

The plan was reviewed against the statement of work before design work started, and a second time later. Each finding below is a concrete case that breaks the plan. The table gives its severity, the fix that the specification now carries (or why there is none), and the testbench run or layout run that covers it. Cycle numbers count from the cycle that carries a region's last hits and ``hit_eor``. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - Under sustained traffic, with ``hit_eor`` in cycle 19 and the next region's only hits 21 cycles later, the last use of the threshold by one region and the first base lookup of the next fall on one edge as soon as a stage is added. No single load edge keeps both regions on one configuration, and waiting for an idle core never ends.
     - serious
     - The threshold travels with its region from the accepted ``hit_eor``. Base, step and shift load only while no region is open.
     - ``commit``: a commit at every cycle offset of a sustained workload, each region checked against the old or the new configuration wholly
   * - R2
     - A hit 1 to 16 cycles after ``hit_eor`` lands in rows not yet scanned and changes the region's candidates, and the clear then wipes it without a count. A second ``hit_eor`` within 16 cycles restarts the busy scanner.
     - serious
     - Cycles 1 to 20 after ``hit_eor`` form the framing window. Hits and ``hit_eor`` inside it are dropped at the input stage and counted as framing errors.
     - ``framing``: stray hits at 1, 3, 16, 17 and 20 cycles and an early ``hit_eor``, candidates unchanged and the framing counter exact
   * - R3
     - With toggle handshakes reset by their own domains, a core reset after two commits runs the reset values while software reads the second commit and nothing is pending. A configuration reset alone can fake a request, and a hold register that resets can change while the core samples it.
     - serious
     - Four-phase level handshakes. A core reset ends with the last commit reloaded before hits are accepted, with the commit pending until then. A configuration reset never causes a load. The snapshot handshake ends in data or SLVERR.
     - ``core_reset``, ``cfg_reset``, ``resets_min``: each reset alone, at its minimum length, in every cycle of a commit and of a counter read, with the configuration in force and the AXI response checked, and an access in the first cycle after each reset
   * - R4
     - At IHP's slow corner a one-stage compaction needs about 6.5 ns against 5.5 ns, and a one-stage row slice 5.3 to 6.0 ns. On ASAP7 the compaction needs about 0.90 ns against 0.915 ns.
     - serious
     - Row slice and compaction take two stages each, and the latency is 33 of 36 cycles at 16 rows.
     - placed timing at the slow corner on both kits, with the worst path of each pipeline stage in the placement record
   * - R5
     - The locked cell ceilings (92,000 and 64,000) are twice the estimates, so a netlist of 100,000 cells would pass the size check.
     - serious, declined
     - No change. The ceiling allows for synthesis settings, which alone move the count by half. The estimate is met by choosing ROWS from the first synthesis, and the outline fixed at RTL freeze at 58% utilization binds the area.
     - first synthesis on both kits and the ROWS decision in the synthesis record
   * - R6
     - Region N has eight peaks draining at edges 26 to 33 while region N + 1, whose ``hit_eor`` came 21 or 22 cycles later, writes the peaks of its first rows. A single queue of eight is then exactly full, so any slip drops a candidate or flags overflow wrongly.
     - minor
     - Two banks of eight slots, one for each region in flight.
     - ``peaks``: eight peaks in region N and the next ``hit_eor`` 21 and 22 cycles later with peaks in its first rows
   * - R7
     - A row is read in one cycle, so bin (r, b - 1) is not scanned before (r, b) in time. Read literally, two equal bins side by side are both peaks, and a flat row gives 32.
     - minor
     - The specification reads "scanned before" in raster order, so the left neighbour counts as scanned.
     - ``peaks``: a horizontal pair, a 2 x 2 block and a flat row at threshold
   * - R8
     - About 600 ``cfg_clk`` flops against about 800 for each ``clk`` chain, so eight chains can't be balanced within 10% without mixing clocks.
     - minor
     - The 10% balance applies to the seven ``clk`` chains. The ``cfg_clk`` chain is shorter.
     - the floorplan and scan check, and the scan shift simulation
   * - R9
     - On ASAP7 the only flop with an asynchronous clear has no scan input, so a scan flop as the reset synchronizer's second stage can't assert asynchronously, and outputs stay active for two edges of a reset.
     - minor
     - Both stages of each reset synchronizer are non-scan flops, bypassed in scan mode. Every flop behind them resets synchronously, and the specification gives each reset's minimum length in cycles of both clocks. See also S2.
     - ``resets_min``: each reset at its minimum length, alone and together, from a random start state, passing on both levels in the closing run signoff-5. The runs had failed in scan mode until the specification stated when the reload completes after a minimum-length core reset (run record, minimum-length reset runs).
   * - R10
     - The port table gave the clock gates' test enable to ``scan_mode`` and the test section gave it to ``scan_en``. With ``scan_mode`` the row-bank gates stay open in capture and their enables go untested.
     - minor
     - Test enable on ``scan_en`` only. ``scan_mode`` only bypasses the reset synchronizers.
     - scan shift simulation through chains that cross gated banks
   * - R11
     - A counter read while ``clk`` is stopped and ``rst_n`` is high waits forever for the snapshot acknowledgement.
     - minor
     - SLVERR after 16 ``cfg_clk`` cycles with no acknowledgement.
     - ``snapshot``: a counter read with the core clock stopped
   * - S1
     - Region A has ``hit_eor`` in its cycle 19. Region B has its only hits and its ``hit_eor`` in its first cycle, 21 cycles later, and a commit between them raises the threshold from 3 to 5. If the threshold is copied into the scanner when B's ``hit_eor`` is registered, A's row 15 is judged with 5 and a 4-layer track there is lost.
     - serious
     - The threshold is sampled with the accepted ``hit_eor`` and travels with its region to the peak finder.
     - ``commit``: this exact sequence, with A's track in row 15 still found
   * - S2
     - With the reset asserted asynchronously into the synchronizer, its output falls at any phase of ``clk`` and reaches thousands of synchronously reset flops at different times. Some ``cand_data`` bits clear while ``cand_valid`` stays high, and the sorter takes a false candidate. Timing analysis does not check this edge and zero-delay simulation resets every flop together.
     - serious
     - The reset synchronizers have no asynchronous clear, so assertion is synchronous too. The clock must run during reset, and the synchronizer's cycles are part of the minimum reset length.
     - ``resets_min``, and the sign-off crossing and timing checks of the reset path
   * - S3
     - A commit is outstanding when ``cfg_rst_n`` alone is asserted. The request falls, but the core's synchronizer still shows it for two cycles, and if the region closes then, the core loads a hold register that is being cleared. In a second case, a commit completes, a configuration reset follows, then a core reset, and the core reloads the reset values while a model keeps the commit.
     - serious
     - The hold register clears only after the request has been low for three ``cfg_clk`` cycles inside the reset. The specification states that after a configuration reset the last committed configuration is the reset values. The delay is part of the minimum reset length.
     - ``cfg_reset``: a configuration reset in every cycle of a commit, then a core reset
   * - S4
     - The lanes carry on through a core reset. If the core starts accepting hits in mid-region, it scans the tail of that region as a whole region and sends candidates with a normal tag and reduced masks. Setting the enable in mid-region has the same effect.
     - serious
     - After a core reset, and when a commit turns the enable on, the core discards every hit up to and including the next ``hit_eor`` and emits nothing for that region.
     - ``core_reset`` and ``commit``: a reset and an enable in mid-region, nothing sent for the cut region
   * - S5
     - Software commits while a commit is still pending. The hold register can't change, so the second commit is lost while the registers show it and pending clears, and software believes it is active.
     - minor
     - A commit write while a commit is pending answers SLVERR and has no effect.
     - ``commit``: a second commit while the first is pending
   * - S6
     - The plan promised one peak per plateau, but with count 4 at (2, 5), (2, 7) and (3, 6) and threshold 4 the comparison rule gives peaks at (2, 5) and (2, 7).
     - minor
     - The neighbour comparison is the only definition, and the claim of one peak per plateau is gone.
     - ``peaks``: this pattern gives exactly two candidates

Clock gating review
-------------------

The clock gating plan of release 1.1 was reviewed the same way, from the statement of work and the specification alone, before the layout. The cases worked through were the first hit after an idle stretch, ``hit_eor`` in each lane cycle, a region that ends while the scanner still reads, eight or more peaks, a core reset in mid-region from a random state, a commit between regions, configuration writes, scan shift and capture, and the status counters. The enables as written kept every valid bit exact in all of them. The findings are about the rules around the gates and about places where the specification left the implementation open. "Gating proofs" means ``make prove-gating``, which proves each gated unit equal to release 1.0 at its outputs in every cycle after the minimum reset.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - G1
     - The rule "the reset is ORed into every enable", applied to the hold, snapshot and shadow gates of the configuration crossing: a configuration reset would load the hold register while the core may still sample it, and a core reset would change the snapshot while its acknowledge is high.
     - serious
     - The reset term is in the new gates only. The three crossing gates keep their enables of release 1.0, and the hold register clears through its own delayed clear.
     - ``cfg_reset``, ``core_reset``, ``snapshot``, and the gating proofs of the core control and the configuration slave
   * - G2
     - With "a region opens when its first accepted hit is registered" read as the front end's edge, a commit can load the shadow at the edge at which the region's first hit takes base and step from the old configuration, so one region sees two.
     - serious
     - The region opens in the cycle in which the input stage accepts its first hit from the input register, which is what the RTL does. Only the wording changed.
     - ``commit``: a commit at every cycle offset of a sustained workload, each region checked against one configuration
   * - G3
     - The reset term passes the synchronizer's scan bypass multiplexer, so the enable is a flop, the multiplexer and the OR, one gate more than the rule allows.
     - minor
     - The rule names the multiplexer, which functional mode holds. The enable paths are timed at the gates' clock pins like every other path.
     - sign-off's slack check on both kits, all corners and modes
   * - G4
     - The write response's error bit behind the staging gate drives ``s_axi_bresp``, so a port register would sit behind a gate and away from the mean clock arrival.
     - minor
     - The error bit stays on the free-running clock.
     - ``registers``, and sign-off's clock check of the port registers
   * - G5
     - A ready flop set at the edge at which the configuration reset rises lets a transfer complete with the slave in reset, and it is never answered.
     - serious
     - Already fixed in release 1.0: the readies are masked by the synchronized reset. The specification's interface document gives the cycle.
     - ``cfg_reset``: AXI access at a configuration reset
   * - G6
     - If two of the spare pipeline stages were used, the bank tag of a region read at its last slot write would already be the next region's at the closest spacing.
     - minor
     - The bank's tag is written with the region's row 0, and the specification now says so.
     - ``peaks``: eight peaks in the last rows with the next ``hit_eor`` 21 and 22 cycles later, tags checked
   * - G7
     - Ambiguity: the region could close from a flag carried in the gated lane registers, which never moves for a region without hits, so a commit would wait forever.
     - serious
     - The region opens and closes on the free-running clock, from the input stage and the region token.
     - ``framing``: back-to-back ``hit_eor`` 21 cycles apart with no hits, and ``commit``
   * - G8
     - Ambiguity: with the row banks' clear registers inside the bank gates, the clear is never loaded and the next region's hits pile onto the last.
     - serious
     - The clear registers run on the free-running clock.
     - ``workload`` and ``random``, and the gating proof of the core
   * - G9
     - Ambiguity: a drain that reads the running count and overflow live, or a write bank that changes one edge early or late, loses or moves candidates when the next region's rows arrive during the drain.
     - serious
     - At the edge that writes the last row, the write bank changes, the running count restarts and the drain takes count and overflow.
     - ``peaks``: overflowed regions and two regions in flight in alternate banks, and the gating proof of the core
   * - G10
     - Ambiguity: tag and threshold could travel in the gated lane registers and be lost for a ``hit_eor`` without a hit on that lane.
     - minor
     - They ride with the region token on the free-running clock.
     - ``commit`` and ``framing``
   * - G11
     - Ambiguity: counter event registers without a reset would count a word judged in the last reset cycle.
     - minor
     - The event registers reset, as in release 1.0.
     - gating proof of the core control, from any start state
   * - G12
     - The slot gates open for 16 cycles of a region, not 17 as the plan said.
     - minor
     - Figure and estimate corrected.
     - power record

Speed grade review
------------------

The plan of the 1.2 GHz grade ``gadwall_asap7_fast`` (specification, section Speed grade) was reviewed the same way before any RTL or flow change, from the statement of work, the specification, the interface document and the kit's Liberty files. The cases worked through were hold at the fast corner with SLVT cells and with a skewed capture register, scan shift at 100 MHz, the clock gates' enables at 0.833 ns, the port paths at the new budgets, the configuration crossings and reset lengths at the faster core clock, and the utilization bounds. The reviewer's figures are hand lookups in the Liberty tables, not timer runs. Hold without skew, shift, the enables, every port budget, the crossings, the reset lengths (11 edges needed against 16, 5 against 8) and the table against the locked limits came out clean. The first four rows were found in the plan before the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - F1
     - An adder change shared by all levels would grow the released netlists, whose outlines have almost no room (58.6% of the L against 59% at the start, 65.5% against 66% routed).
     - serious
     - A change that adds area goes behind a wrapper with one implementation for each level, which each design file selects. No such change was needed.
     - floorplan and layout checks of all three levels
   * - F2
     - A row slice proved only at ``ROW`` 0 proves nothing about its adder, since the product is zero and every carry is fixed there.
     - serious
     - A slice is proved at every ``ROW`` from 0 to 15, and the proof is seen to fail on a wrong adder planted in row 9.
     - ``make prove-slice-rows``
   * - F3
     - At a faster core clock with the configuration clock left alone, the bench's clock ratios and the reset lengths of 16 ``clk`` and 8 ``cfg_clk`` cycles would no longer describe the same time.
     - serious
     - ``cfg_clk`` runs at half the core clock on the grade too (600 MHz), and the grade's design file keeps the bench's twelve runs and ratios.
     - sign-off's bench and gate-level runs on ``gadwall_asap7_fast``
   * - F4
     - The candidate queue's gating proof assumes that the scanner delivers rows 0 to 15 on consecutive cycles and starts no region before the last row, but the scanner restarts at row 0 on every start, so the property holds only with the input stage's spacing of starts.
     - serious
     - Proved where it holds, on the core with the input stage.
     - ``make prove-gating``, row order case
   * - S1
     - Useful skew was only checked, with no hold repair after it. Two LVT buffers (59 ps at SS, 35 ps at FF) on a capture register would leave shift hold at -17 ps at FF and -18 ps at SS on the scan path from its chain neighbour, and functional hold at -9 ps through one SLVT inverter.
     - moderate
     - Skew goes in after the tree and before its hold repair, on a named group without port registers or synchronizers, and is checked at both corners and in shift mode. The grade uses none.
     - sign-off's hold in both modes at SS and FF on the grade
   * - S2
     - The plan said that the grade changes no RTL, yet named an RTL fix for the difference stage, and said that the flow folder changes only three things while adding SLVT and skew stages.
     - moderate
     - The estimate decides. It found no failing class, so the grade uses the release 1.1 RTL with no SLVT stage and no skew, and the fixes stand as rules for a later change.
     - path classes at global route in the speed record; sign-off of all three levels from one commit
   * - S3
     - The routed bound of 70% leaves almost no headroom over a 63% start plus the released levels' growth, and the plan mixed two start figures (58.0% at RTL freeze, 58.6% in the check), which would give a growth of 7.5 points and 70.5%.
     - moderate
     - Both shares are measured as the floorplan check does. The grade starts at 58.7% and ends at 65.8%.
     - floorplan check and layout check of the grade
   * - S4
     - Synthesis may choose SLVT for any cell, while the policy also said that SLVT goes only on listed failing paths, so nothing bounded the share before sign-off.
     - minor
     - Synthesis's choice by timing is allowed, as on the released levels, and its summary gives the share. The scripted stage is only for a class that still misses after synthesis.
     - synthesis summary (2.7%); layout check's SLVT share
   * - S5
     - The chains are stitched by placement, so the grade's chains differ from release 1.1's in length and in the parity of their inversions.
     - minor
     - The chains are stitched for each level by the same rules, and the scan shift check reads the grade's own chain table.
     - scan shift check on the grade's final netlist
   * - S6
     - The grade copies its pins from the committed abstract of ``gadwall_asap7``, so a later change to that level's pins would break the shared footprint unseen.
     - minor
     - Sign-off holds the committed abstract equal to the one built from ``gadwall_asap7``'s layout, and the footprint check holds the grade's built abstract equal to it.
     - sign-off's ``rebuilt`` on ``gadwall_asap7``; ``make check-footprint``
   * - S7
     - The grid is unchanged while the power bar rises by 13%, and the plan gave no drop figure.
     - minor
     - The released 0.28% scales to about 0.32%.
     - sign-off's static drop on the grade
   * - S8
     - The specification said that every port is registered at the pin, which cannot hold for the AXI4-Lite ready inputs: a ``bready`` seen a cycle late would keep ``bvalid`` high for one more edge and give a second response.
     - minor
     - The Clocks section now states that the AXI4-Lite handshakes enter the slave's logic directly, within half the ``cfg_clk`` period.
     - sign-off's port budgets; the testbench fails on a response with no request taken

Identification register and ECO review
--------------------------------------

The plan of release 1.3 (specification, section Release 1.3, and the interface document's register and response tables) was reviewed before the first patch, from the statement of work, the specification, the interface document and sign-off's own documentation. The reviewer worked a read of ``ID`` at each edge of a core reset and of a configuration reset, a read and a write of 0x38 waiting in one cycle, writes with ``s_axi_wstrb`` of 0x0, 0x1, 0x3 and 0xF, the new read path at the slow corner and hold at the fast one, fill and resized cells under ``[frozen]``, spare cells under ``structure``, ``crossings``, ``equiv`` and our own checks, and the area budget. Every reset edge, the read and write in one cycle and all four strobe values came out as the interface says. Rows E1 to E10 are the review's, E11 to E14 were found while the plan was written, and E15 to E17 in the first trial rounds and sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - E1
     - The spare flops' clock pins are tied low, and the timer may count them as unclocked register pins, which sign-off's ``constrained`` check would fail on every ECO level.
     - serious
     - Not reproduced. Sign-off's ``constrained`` passes with the 7 (ASAP7) and 14 (IHP) tied spare flops, and ``equiv``, ``rtl``, ``crossings`` and ``structure`` pass as well. Its ``frozen`` check counts the flops as clock-tree changes, so ``spare_*`` is the one ``except`` entry, with its reason.
     - sign-off's ``constrained``, ``equiv``, ``rtl``, ``crossings`` and ``frozen`` on all three ECO levels
   * - E2
     - The word-14 select drove 14 inputs on ASAP7 and 15 on IHP, over IHP's fanout limit of 8.
     - serious
     - The select drives the OR terms, the error term and one buffer, and the buffer drives the eight release terms, so no net of the patch has more than 8 loads. On IHP the error term is one ``nor2b`` cell.
     - sign-off's ``electrical``; the round's check of new nets
   * - E3
     - Locking every start cell with the fillers still in place leaves no free site for the new cells, and the fill cannot be removed once it is locked.
     - moderate
     - The round removes the fillers first, locks the other start cells, legalizes the new cells and fills again with the frozen flow's cells last.
     - the round's log; sign-off's ``placement`` and ``frozen``
   * - E4
     - A spare cell placed under an existing Metal1 wire would short it, and that net is not rerouted.
     - moderate
     - The router checks the whole block after the round, and any net with a fault is routed again. None was found, and the rerouted nets are counted by ``frozen``.
     - the round's rule check; sign-off's ``routing`` and the ``nets_rerouted`` goal
   * - E5
     - Fillers that give way are known only after the round, and a resized start cell would break ``placement``.
     - moderate
     - ``frozen`` does not compare fill, so no entry is needed for it. Start cells are don't-touch during any repair, and the goal on resized cells is 0.
     - sign-off's ``frozen`` and ``goals``
   * - E6
     - The plan called the round a script of the router's own commands, while only ``tools/`` may hold a tool's own commands.
     - moderate
     - The round uses OpenROAD's commands only, run through ``$(PNR)``, as the flow's stages do. The wording is corrected.
     - review of ``eco/``
   * - E7
     - "More than half the period to spare" does not hold from ``s_axi_arvalid``, which arrives at half the period, and the hold argument did not cover the new, shorter path from the address register.
     - minor
     - The budget is given for each start point, and hold is timed on the new paths as paths of their own.
     - the round's report of the new paths; sign-off's ``slack``
   * - E8
     - Changing release 1.3 to 1.4 (0x13 to 0x14) by metal needs two tie-low cells and one tie-high, more than an ASAP7 island's one spare tie of each, and nothing kept the release ties to one load each.
     - minor
     - A change reuses the ties that it frees (bit 2 takes bit 1's tie-high, bit 1 takes bit 2's tie-low, bit 0 takes the spare tie-low). The release ties and their nets are don't-touch, and our layout check holds each to one load.
     - ``make check-targets`` on the ECO levels
   * - E9
     - The area budget was worked only for ``gadwall_asap7_eco``, not for the grade, whose routed bound is 70%.
     - minor
     - The grade's share after the ECO is given in the run record, within its bound.
     - our layout check on ``gadwall_asap7_fast_eco``
   * - E10
     - The ECO levels' design files name the patched copy in the build folder, so their function checks fail on a clean checkout unless the patches are applied first.
     - minor
     - CI runs ``make eco-sources`` before the function checks of the ECO levels.
     - CI on a clean clone
   * - E11
     - The ECO could be applied to a frozen level that did not rebuild bit for bit. The release 1.2 records give the SHA-256 of the final DEF of ``gadwall_asap7`` and ``gadwall_ihp`` but not of the grade, so the start could not be checked on every level.
     - serious
     - Each ECO level keeps the SHA-256 of its release 1.2 final DEF, and the build refuses to start the round from any other. The grade's is that of its rebuild from commit 06a0962, which the release run of 1.3 rebuilds again.
     - the start check, seen to fail on a changed hash; the release run
   * - E12
     - The requirements' paragraph on ECOs could be read as allowing the RTL and flow to change in place, which would have rebuilt the signed-off levels.
     - serious
     - ``rtl/``, ``tb/``, ``constraints/``, ``designs/``, ``flow/`` and the release 1.2 configurations keep their content. The patches are in ``eco/``, and each ECO level has its own configuration with the same limits and a ``[frozen]`` table.
     - ``signoff lock``; sign-off of all six levels in the release run
   * - E13
     - A spare flop is a plain flop off the chains and off the clock, so our scan rule and clock-slew check would fail on it, and a spare inverter or buffer tied low would fail the tie-cone rule.
     - moderate
     - The three rules exempt the ``spare_`` prefix, the clock rule only for a pin with no clock and the tie rule only for a spare cell whose output drives nothing. Each rule still fails on a functional flop off the chains, an unclocked functional register and a buffer behind a tie.
     - the exemption cases in the checks record
   * - E14
     - The ASAP7 budget: ``gadwall_asap7`` routed at 65.5% of a 7,468.9 um2 L against a bound of 66%, so the patch and the islands have about 37 um2.
     - moderate
     - Seven islands of 31 cells take 18.8 um2 and the patch about 1.6 um2.
     - our layout check's utilization on ``gadwall_asap7_eco``
   * - E15
     - A cell and its output net under one name stop netlist readers, which keep cells and nets in one name space.
     - serious
     - Each new net is named after its cell with ``_out``.
     - sign-off's ``equiv``, ``rtl`` and ``structure``
   * - E16
     - On IHP the read phase flop already drives 8 loads, so taking the read select from it broke the fanout limit and the round's repair buffered a start net.
     - moderate
     - The patch takes the read's address transfer from the slave's ``arready`` term, which holds the read phase masked by the reset and drives only the port buffer.
     - the round's check of new nets; sign-off's ``electrical``
   * - E17
     - The round's first timing repair reacted to a start path that read under the repair margin on the flow's extraction, resized 27 start cells and added 401 hold buffers.
     - serious
     - Repair runs only for misses on paths through the patch's cells and on the limits, and every start cell and start net is don't-touch during it.
     - the round's log ("0 start cells moved or resized"); sign-off's ``frozen`` and ``goals``

Release 2.0 plan review
-----------------------

The plan of release 2.0 (specification, section Release 2.0 plan) was reviewed with the statement of work before the testbench was final, against the gating trial's RTL and runs, the spare trial, the testbench and its planted faults, the pin reference and the roll-in proof. The reviewer worked the cases below cycle by cycle where it mattered. Rows P1 to P14 are the review's cases, and P15 to P20 are the findings that shaped this release's first step, with the review's reading of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - P1
     - Both lanes set two groups of one row in one cycle (row 7, lane 0 into bin 3, lane 1 into bin 29).
     - none
     - Each group's enable takes its own lane term, and each group loads only its own bits, so both bits land. A shared decode or a lost lane term drops the lane 1 bit.
     - ``+test=peaks`` lane-pair phase (every ordered pair of 4-bin groups), planted faults ``lane1_term`` and ``shared_decode``
   * - P2
     - A set in the cycle of the clear.
     - minor
     - It cannot come from the ports in functional mode: the next region's first set reaches the banks four edges after the clear, and a core reset clears ``set_valid`` at the edge at which it raises ``clear``. Clear keeps priority and opens every group gate, so an overlap gives release 1.3's result. The bench runs the nearest reachable spacing, and the overlap itself is left to the accumulator proof, whose set ports are free.
     - ``+test=framing`` clear-chain phase, ``+test=snapshot`` sets streaming into a core reset, accumulator proof of gating-1
   * - P3
     - A region's last set followed by the clear.
     - none
     - ``clear`` opens every group gate, and with a kept row gate the row's enable holds it too. A group without the clear term keeps its bits into the next region.
     - ``+test=framing`` clear-chain phase, planted fault ``clear_term``
   * - P4
     - Core reset from a random state, with the group gates' reset term.
     - minor
     - The group gates take the reset through the bank's ``clear`` register, one edge late, as the row gates do, so a 16-cycle reset keeps every group gate open for at least 15 edges. The specification states this in section Release 2.0 plan.
     - ``core_reset`` and ``resets_min`` runs from random starts, sign-off's gate-level runs, four-state simulation (on the gated RTL when it lands)
   * - P5
     - Scan shift and capture with two levels of gates: release-5 already has a chain path into a mask flop with +8.1 ps of hold at the fast corner, and a second gate level delays that flop's clock.
     - moderate
     - Every group gate has ``scan_en`` as its test enable, so shift passes both levels. Hold repair on chain paths into group leaves is counted in the next release's tree stage, and the stitch may avoid chaining across gate levels.
     - sign-off hold in shift mode, scan shift simulation (open until the gated layout)
   * - P6
     - Group enables at the slow corner on both ASAP7 grades, with the gate's clock pin up to 131 ps ahead of its flops; a group enable is a compare, an AND and an OR, more than the one gate that section Speed grade allows.
     - minor
     - The trial's tree stage gives +372 ps (row gate, 1.06 GHz) and +271 ps (8 groups below the row gate, 1.2 GHz). Placement slack is quoted less the early arrival. The rule is widened for group gates with these figures.
     - gating-1 tree stage, sign-off setup on both ASAP7 levels
   * - P7
     - Group enables for hold at the fast corner.
     - none
     - The gate's clock pin is earlier than the launching slice flops, which widens hold: +73 ps or more on ASAP7 and +0.42 ns on IHP at the tree stage.
     - gating-1, sign-off hold at the fast corner
   * - P8
     - The slice rule with the gates in or beside the slices; one group of each row straddles the fold at bin 23, and a kept row gate's place depends on the order in which gates are moved.
     - minor
     - All 3,072 flops stay in their slices in every trial. The straddling group's leaf is the long one. The tree stage should move the group gates first and then the row gate to their median.
     - floorplan check after placement and routing, clock-tree report (open until the gated layout)
   * - P9
     - Area on ``gadwall_asap7``: 4 groups below the row gate plus release 1.3's spares exceed the routed room by 3 um2 by the synthesis figures, and 8 groups break the start bound alone.
     - serious
     - ``gadwall_asap7`` keeps the row gate alone and spends its room on spares (40 um grid, 12.6 um2). The level meets its power goal without the gates.
     - layout check's utilization on the release 2.0 layout
   * - P10
     - Area on IHP: 8 groups below the row gate reach 58.93% at the start and overrun the routed bound with the spares.
     - moderate
     - IHP takes 4 groups below the row gate (5,443 um2 routed room left with release 1.3's spares, about 4,200 um2 with release 2.0's grid). Spares go in after detailed placement and count at the routed bound.
     - gating-1 and spares-1 figures, layout check on the release 2.0 layout
   * - P11
     - Pins against the reference: the trial's placement ran before the pins were taken from the reference.
     - minor
     - On main every level takes its pins from ``footprint/``, and pins-1 found all 194 equal on each level. The gated layout is checked the same way.
     - ``make check-pins`` (CI), ``make check-footprint`` (sign-off), ``tests/cases/moved_pin``
   * - P12
     - The release ties through layout: placement repair removed six of the eight IHP release ties as ties whose loads a neighbour serves, and CI had no release-ties check before routing.
     - serious
     - Placement marks each release tie and its net don't-touch, and the floorplan check, which CI runs after placement, has a release-ties step. It fails on the earlier IHP placement (two ties, one driving 7 pins) and passes on the new one. Synthesis keeps all eight ties with one load each.
     - ``make check-floorplan`` release-ties (CI), ``make check-targets`` release-ties after routing
   * - P13
     - The gating proved equal to release 1.3: the register-by-register roll-in proof cannot pair group gates that release 1.3 lacks, and the accumulator proof did not build with a gate below another gate.
     - moderate
     - The whole design is compared in the roll-in script's reset mode (registers free), and the accumulator proof folds a nested gate as the AND of both enables. Both passed on the trial and failed on planted faults.
     - gating-1 proofs (to land with the gating)
   * - P14
     - Mutants in the group enables: one that keeps a gate open changes no output, but the accumulator proof of such a mutant took 452 s, so sign-off may leave it undecided and count it a survivor, against a control bar that release 1.3 met with one to spare.
     - moderate
     - A mutant that closes a gate or drops a term is caught by the group tests. Open-gate survivors are listed with the proof that shows them harmless. On the grade's trial with 8 groups below the row gate, sign-off caught 27 of 30 and 17 of 20 with no mutant in a group enable, and one new survivor inverts a row gate's clock pin, which no port can see. Open until the gated RTL's own mutant run.
     - sign-off's mutants on the trial (release 2.0 trial record)
   * - P15
     - The area of gates and spares on ``gadwall_asap7``: about 33 um2 below the start bound and 36 um2 below the routed bound, before any gate or spare.
     - serious
     - Each level selects its own row bank by the wrapper rule, and ``gadwall_asap7`` gives the gates up for the spares (P9).
     - gating-1 area tables
   * - P16
     - A lock that held the files this release changes: release 1.3's ECO rule froze ``rtl/``, ``tb/``, ``designs/`` and ``flow/``, and the ECO levels' limits stood beside the base levels'.
     - serious
     - The ECO levels left ``main`` and build from 28c6aa6. The lock holds the three base levels, and ``signoff lock`` passes.
     - ``signoff lock``, CI
   * - P17
     - Pins that no check held to release 1.2: two levels ran the pin placer, and the grade copied a view that every view update rewrites.
     - serious
     - ``footprint/`` holds release 1.2's abstracts with their sums, every level copies its pins from them, and two checks compare with them.
     - ``make check-pins``, ``make check-footprint``, ``tests/cases/moved_pin``
   * - P18
     - A release check that read the same define as the RTL: release 1.3's bench took the release from the define, so a design file left at 1.3 would pass.
     - serious
     - The bench and the model have release 2.0 written in them. A design file set to 1.3 fails seven of the twelve runs ("gave release major 1, expected 2").
     - ``tests/cases/bench_faults/plant.sh`` fault ``release_13``
   * - P19
     - A bench locked before the gating that it must test exists.
     - serious
     - The gating trial RTL is kept in ``tests/cases/gating_trial``, and every port-level gating test was seen to fail on planted gating faults in it before the bench was fixed.
     - ``tests/cases/bench_faults/plant.sh -t tests/cases/gating_trial/rtl``
   * - P20
     - The committed gating proofs no longer built once the register was in the RTL: they read ``rtl/`` without its defines, and release 1.0's slave answers a read of ``ID`` with SLVERR.
     - moderate
     - The proofs read the design file's defines, and the slave's miter maps reads of word 14 to word 15 in both copies, since the roll-in proof compares ``ID`` with release 1.3. The slave proof passes in 12 s and still fails on its planted fault.
     - ``make prove-gating``

Release 2.0 closure review
--------------------------

The closure of release 2.0 (commit 80d6bb8) was reviewed the same way, from the statement of work, the specification, the integration notes, the tables above and the final layouts, flow logs and reports of the closing sign-off run. The enable, chain and spare cases were timed on the final databases with the router's timer, on the flow's own extraction at both corners and with each mode's constraints. That extraction reads 8 to 10 ps (0.06 ns on IHP) less setup slack than sign-off and agrees with its hold within 0.4 ps (0.003 ns), so the figures below are close to sign-off's but are not its own. The spare fix was timed on placement estimates, before and after the change. The proofs were run with the project's own scripts and jobs in a scratch folder. Rows C1 to C5 are the review's cases. C6 and C8 to C11 take up the findings that shaped this release, and C7, C12 and C13 were found on the way. The last four rows answer the open rows of the plan review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - C1
     - The row-gate enable on ``gadwall_asap7`` and a group enable on the grade, setup and hold against the gate's clock at both corners.
     - none
     - On ``gadwall_asap7`` the worst row-gate enable has +427 ps of setup at SS (row 14) and +103 ps of hold at FF (row 2, from lane 1's ``set_valid`` on a lane-gate leaf at 101 ps, with the gate's clock pin at 67 ps). On the grade the worst group enable has +166 ps of setup at SS (row 15, group 7, from the ``clear`` register through 9 cells, with the gate's clock pin 65 ps ahead of that register's) and +87 ps of hold at FF (row 14, group 3). Setup at FF and hold at SS have at least +499 ps and +184 ps. The widened rule of section Release 2.0 plan holds with the tree stage's margins (+372 and +271 ps).
     - sign-off's slack on both ASAP7 levels. No check of our own times the enables apart.
   * - C2
     - An IHP group enable at the far corner of its band: row 15, group 0, at (251, 970) um, 1,363 um of Manhattan distance from its row's ``clear`` register, which placement put in the east arm at (1,176, 531) um.
     - none
     - Setup +1.80 ns at the slow corner and hold +0.51 ns at the fast corner. The worst of the 64 group enables is close to its register (row 11, group 3, 12 cells after ``clear``) at +0.817 ns, and the worst hold is +0.436 ns (row 9, group 1, from ``set_bin[3]``). That is 0.39 ns less than the tree stage's +1.209 ns and needs no clear register per half row.
     - sign-off's slack on ``gadwall_ihp``
   * - C3
     - Shift-mode hold on a chain path into a flop behind the row gate and a group gate, launched on the free clock or on another gate's leaf.
     - none
     - On the grade the worst such path keeps +9.12 ps at FF, from the candidate queue's ``rank_masks`` (rank-gate leaf, clock at 100.5 ps) into row 5, bin 22 (clock at 116.2 ps behind both gates), and the path from row 3's ``clear`` register on the free clock keeps +9.18 ps. On IHP the worst keeps +0.086 ns at the fast corner, from ``input_stage.tag`` on the free clock into row 1's masks. Both lie above the repair margins (6 ps, 0.03 ns). ``gadwall_asap7`` keeps +8.46 ps with its row gates alone.
     - sign-off's hold in shift mode; scan shift simulation, 8 of 8 chains on each level
   * - C4
     - A one-gate fix at the register farthest from any spare group: the buffer of the nearest half group put into that register's data input.
     - moderate
     - On ``gadwall_asap7`` (bank 3, mask bit 71, 22.2 um from group x1y0) the buffer costs 118 ps of setup behind an AO332x1. On the grade (``core_control.regions[31]``, 22.3 um from x1y0) it costs 88 ps, from +92.8 to +5.1 ps, more than the grade's worst slack of +33 ps. On IHP (``core.slice[1].lane1_slice.difference[9]``, 181 um from x1y1, 264 um of Manhattan distance) it costs 0.86 ns, from +1.82 to +0.96 ns, and the xor2_1 that drives the detour reaches a 0.66 ns transition against the 0.64 ns limit. A far fix therefore serves only a path with about 0.12 ns (ASAP7) or 0.9 ns (IHP) of slack, and not a size-1 driver on IHP. A 200 um IHP grid (32 groups, about 10,200 um2) does not fit the 9,100 um2 of routed room that the gates leave. No layout change. The specification gives this cost beside the reach, and a metal-only fix is planned from it.
     - ``make eco-trial-far`` (far-fix trial record), the same fix routed as a metal-only round on each release 2.0 layout and timed on the flow's extraction: it costs 124.8 ps, 0.931 ns and 64.4 ps of setup, and IHP's xor2_1 reaches 0.731 ns against the 0.64 ns limit. ``make check-spares`` measures distance only.
   * - C5
     - A design file left at release 1.3: its defines at 1.3, its bank-gates file missing, or the wrong bank-gates file.
     - minor
     - Defines at 1.3 fail seven of the twelve bench runs (P18). A missing file stops elaboration of the row bank ("unknown module 'gadwall_bank_gates'") in synthesis, the bench and the proofs. The wrong file is not caught, because the three wrappers are equal at the ports, so the bench, equivalence, a reset-mode roll-in proof and our layout checks pass with any of them. Only power and area tell. ``gadwall_ihp`` with the row gate alone misses its power goal (about 34.5 mW in spares-1, against 31.6 mW), but the grade with 4 groups would draw about 7.2 mW by the plan's estimates, under its 7.68 mW goal, and ``gadwall_asap7`` with 4 groups would miss its routed bound by about 0.3 um2, inside the layout's scatter. Fix: the clock-polarity check holds the design file's bank gates to the level's grouping in the specification (none, 4 or 8) and counts the gates of each row bank against it.
     - ``tests/cases/bench_faults/plant.sh`` fault ``release_13`` for the defines. For the wrong file, the grouping step of ``make check-clock-polarity`` (CI on the synthesized netlists, ``make signoff`` on the final ones), which holds each design file to the specification's grouping and failed on the grade's design file pointed at the 4-group implementation (checks record).
   * - C6
     - The roll-in proof, which could not pair the group gates and held the reset for 4 cycles where the specification gives 16.
     - serious
     - Found on 80d6bb8: the roll-in script still paired registers from the first frame, so ``make prove-rollin`` stopped without a verdict on the unpaired gates on ``gadwall_ihp`` and ``gadwall_asap7_fast``, and CI would have failed there. Its one reset-mode job reset for 4 cycles under the checker's rule on clock and reset control, under which the unplanted RTL also ended without a verdict. Fixed: the levels with group gates take the reset-mode proof with both resets held for 16 cycles and that rule off, with a planted fault that removes the last group's clear term, and ``gadwall_asap7`` keeps the paired proof from the first frame. In rollin-2 every level proved equal to release 1.3 (8, 12 and 12 s) and every planted fault was caught (``cand_data[10]`` for the clear term). The reset mode compares the 82 output bits only and leaves glitches on clocks and resets to sign-off's crossing check, as the roll-in record says.
     - ``make prove-rollin`` in CI; rollin-2 (roll-in record)
   * - C7
     - The accumulator proof with a gate below another gate.
     - moderate
     - Found on 80d6bb8: the gating proofs copied only the top-level RTL files, so every miter that holds a row bank stopped at "unknown module 'gadwall_bank_gates'", and the gate fold refused a gate clocked by another gate. Fixed: each case reads its files and defines from a design file, the fold turns a group gate below the row gate into one enable, the AND of both, after splitting the gate nets into bits, and the accumulator is proved once for each implementation. In gating-proofs-2 all 28 cases passed, the three accumulator proofs in 436 to 503 s, and the planted faults of gating-1 (clear term, lane term, wrong bin bits) were caught on both gated implementations.
     - ``make prove-gating`` (outside CI); gating-proofs-2 (power record, section Proofs)
   * - C8
     - Power goals resting on tree-stage figures.
     - minor
     - The routed layouts bear the estimates out: 28.735 mW on ``gadwall_ihp`` against 29.0 expected and 6.834 mW on the grade against 6.9. The sign-off configurations hold 31.6 and 7.68 mW (10% below release 1.3), while the specification's table of power goals proposed 30.5 and 7.3 mW and section Speed grade gives 8.91 mW for releases 1.2 and 1.3. The looser goal also lets the grade pass with the wrong grouping (C5). Fix: the specification's section Power goals now states the configured goals with their basis and the routed figures below the plan's table, which stays as the plan's proposal.
     - sign-off's power goal on each level
   * - C9
     - A locked bench whose fault could never leave the pending list.
     - none
     - The bench ran 12 of 12 on the gated RTL of all three levels in the closing sign-off run, and nothing stands pending. Its gating tests were seen to fail on planted faults before it was locked (P19).
     - sign-off's bench on each level; bench-faults-1
   * - C10
     - Closing fixes that depended on a build folder's leftovers (ECO timing on sign-off's parasitics).
     - none
     - The ECO round now times on the flow's own extraction only, and its make rule no longer lists sign-off's parasitics among its inputs. No other stage of the flow reads a sign-off folder, and the layout check refuses sign-off's grid currents of another layout by the DEF's sum. The release run from a clean clone with an empty build folder (release-6) gave final DEFs equal to the working checkout's on all three levels.
     - release-6 (release record)
   * - C11
     - ``gadwall_asap7``'s routed room against its layout scatter of about 15 um2 at the tree stage.
     - none
     - The routed block takes 4,906.0 of 7,468.9 um2 (65.69%), 23.5 um2 below the 66% bound with the 12.6 um2 grid inside it and 13.5 um2 under the plan's 65.87%, so a layout that scatters the full 15 um2 upward still fits. The BUFx4 leaf trial moved the area by 0.4 um2.
     - our layout check's utilization (``make check-targets``)
   * - C12
     - The integration notes and the README say that main is not laid out and that its ``views/`` are release 1.2's, while 80d6bb8 replaced ``views/`` with the abstracts and timing models of the release 2.0 layouts, which no release run has signed off.
     - moderate
     - A chip team that takes ``views/`` from main as the notes describe gets views of another release. Fix: the integration notes' section Release 2.0 and the README say that ``views/`` holds release 2.0's views, signed off in signoff-12 and the release run.
     - sign-off's ``rebuilt`` in signoff-12 and release-6
   * - C13
     - The ASAP7 leaf trial and the closing sign-off run have no run record or row in the run table, and the specification still says that the leaf setting was not tried on ASAP7.
     - minor
     - The trial traded 0.077 mW of clock network power and 7.4 ps of setup for 0.6 ps of hold and 0.4 um2, and that choice needs its figures in the record. Fix: the release 2.0 record gives the trial (leaf-1), the layouts and the closing runs with rows in the run table, and the specification's IHP clock-tree section gives the trial's outcome.
     - leaf-1, signoff-12 (release 2.0 record)
   * - P5
     - Scan shift and capture with two levels of gates.
     - none
     - Closed by C3. Chain paths into flops behind two gate levels keep +9.1 ps (grade) and +0.086 ns (IHP) of hold at the fast corner in shift mode, with the stitch unchanged.
     - sign-off's hold in shift mode; scan shift simulation
   * - P8
     - The slice rule with the gates, the straddling group's leaf and the order in which gates move.
     - minor
     - All 3,072 flops stay in their slices after routing on every level, and each row gate stands at the median of its group gates. The straddling group still spans the fold (row 15 on IHP has bin 22 at y 965.8 um and bin 23 at y 546.2 um), but the tree balances it, and its sampled flops take their clock within 9 ps of each other at the slow corner. The clock-groups report gives the half-perimeter of each leaf net (84.5 um at most), which cannot show the straddle. Fix: the report gives each group's span over all its flops and the spread of their clock arrivals. On the release 2.0 layouts it gives the straddling group a span of 684.6 um and a spread of 0.011 ns on IHP and 47.1 um and 4.3 ps on the grade, and the worst spread under a row gate is 11.2 ps, 0.044 ns and 10.1 ps on the three levels, at the slow corner on the flow's extraction.
     - floorplan check after routing; ``make clock-groups`` (on the release 2.0 layouts, which release 2.1 keeps)
   * - P13
     - The gating proved equal to release 1.3.
     - serious
     - Closed by C6 and C7: rollin-2 proves every level equal to release 1.3 at its outputs (``gadwall_asap7`` register by register), and gating-proofs-2 proves each grouping's accumulator equal to release 1.0's with nested gates folded.
     - ``make prove-rollin``, ``make prove-gating``
   * - P14
     - Mutants in the group enables.
     - minor
     - The closing mutant runs left four survivors on each level, within the bars. Survivors 8 (``gadwall_asap7``) and 10 (the grade) hold the test enable of status counter 4's gate at 1, on the ``scan_en`` net that the row gates share, and only keep that gate open. They and the survivors that hold the lane, scanner and peak gates open change no port, which the bench record shows with a proof for each: cases of ``make prove-gating`` for the open lane, scanner and peak gates, and for the counter gate the case ``counter_gate_open``, the control miter with that test enable held high (proved in 30 s). No group-gate mutant was left undecided, so the case of P14 did not arise.
     - bench-gated-1 (bench record)

Release 2.1 plan review
-----------------------

The plan of release 2.1 (specification, section Release 2.1) was reviewed before the first netlist patch, from the statement of work, the specification, the interface document, the RTL patch and release 2.0's final netlists and layouts. The reviewer simulated the patched queue alone with 0, 1, 8, 9 and 40 peaks in a region and with two regions' rows fed back to back, and estimated the new paths with the router's timer on each release 2.0 final database, patched in memory, with sign-off's parasitics and estimated wires for the new nets. Those figures are estimates, not routed results. The cases that showed no fault were the sequence for 0, 1, 8 and more than 8 peaks (nothing, 0 with last, 0 to 7, 0 to 7 with overflow on all), back-to-back drains (they cannot overlap, since a drain lasts at most 8 cycles and region ends come at least 16 apart, and the next region starts at 0), a core reset in mid-drain (the word is zero from the first reset edge, and every gate used gives 0 while the enable is 0, even with an unknown index), scan capture and shift (only the data pins move, the chain links are unchanged), hold at the fast corner (+57 to +80 ps on ASAP7, +0.33 to +0.36 ns on IHP), the IHP nets' transition (0.23 to 0.26 ns against 0.64 ns) and the release 2.0 levels built in the same checkout. The bench compares whole words with the model, so a patched model already covers the field in regions cut by a reset.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - On ``gadwall_asap7`` the release bit's gate sits 3 to 4 um from the level's three worst hold endpoints (+6.8 to +7.3 ps, ``config_slave.threshold`` and ``base``). The router rewires neighbouring nets whatever their wire type or don't-touch flag, and the plan bounded the rerouted nets by its own list of what the router did, which cannot fail.
     - moderate
     - The round holds every net outside the patch's list and fails if a clock net or any other net changes. The rerouted-net goal is the length of that list, fixed before the run.
     - the round's rerouted-net list and the ``nets_rerouted`` goal (signoff-13: 15, 15 and 14 nets, every one on the lists), sign-off hold at every corner in both modes (signoff-13, ECO record of release 2.1); a wire moved on a net outside the lists is counted and named (round-faults-1)
   * - R2
     - On ``gadwall_asap7`` the enable taken from ``cand_data[24]``'s gate is the inverted one, so bit 28's AO21, which needs the true enable, can't be found by that rule.
     - low
     - The true enable is the data input of ``cand_valid`` on every level, and the inverted one on ``gadwall_asap7`` is the inverter that it drives. The patch checks that one is the other's inverse.
     - the patch's own net checks, then sign-off's ``equiv`` on all three ECO levels (signoff-13)
   * - R3
     - Figures of the plan were off: the IHP enable has 6 loads (9 with the gates, 7 with the buffer), the ASAP7 group lies north of the index flops and the word's flops, bit 24's path has the same single NOR2, the estimate gives 30 to 34 ps less setup than bit 24's path, the IHP transitions are about 40% of the limit, and IHP's old tie keeps bits 29 to 31. This near fix with stronger drivers can't stand in for C4's far-fix estimate.
     - low
     - Figures corrected in the specification. C4 stays the far-fix estimate, and the ECO record gives this fix's figures beside it.
     - the ECO record of release 2.1, section The new paths
   * - R4
     - The ECO design files name ``build/eco/source``, while the build patches into ``$(BUILD)/eco/source``. With another build folder, synthesis and sign-off read a stale or missing copy.
     - low
     - The patched copy is refused when the build folder is not ``build``.
     - ``make eco-sources BUILD=/tmp/otherbuild`` stopped with that message on the working checkout
   * - R5
     - While an ECO input was missing, make chose the frozen flow's stage rules for an ECO level's final DEF and failed late and obscurely.
     - low
     - The ECO stages are static pattern rules, so a missing input stops make with "No rule to make target".
     - ``make -n`` on ``gadwall_asap7_eco``'s final DEF with ``eco/rerouted.py`` moved away stopped with "No rule to make target 'eco/rerouted.py'"
   * - R6
     - The checks took the ECO level's name from the generic variable ``NAME``, which an inherited environment could set, so a release 2.0 level's floorplan check could read another level's limits.
     - low
     - The name is ``LEVEL_NAME``, set only by the make rules, and the Makefile never exports it from the environment.
     - the release 2.0 levels' own checks in signoff-13 and the release run, with the final DEFs of release-6
   * - R7
     - The start guard sums the frozen final DEF, but the round reads the database beside it, so a changed database next to an unchanged DEF would pass.
     - low
     - The round writes the DEF of the database that it loaded and compares its sum with the kept one before it patches.
     - round-faults-1: a start database that is another layout, beside the signed-off DEF, stopped the round (``tests/cases/eco_round``)
   * - R8
     - The RTL patch's comment stood above the drain index's read rather than above the output register that it describes.
     - low
     - Moved onto the output register.
     - none needed
