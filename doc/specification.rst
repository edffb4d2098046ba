GADWALL-HTF specification
=========================

GADWALL-HTF finds straight muon tracks in one detector sector with a Hough transform. Hits arrive on two lanes. Each hit votes into one intercept bin of every slope row, and once a region has ended we scan the rows for local maxima, which leave the block as 32-bit candidates. The same RTL is hardened twice, as ``gadwall_asap7`` on ASAP7 with a 1.06 GHz core clock and as ``gadwall_ihp`` on IHP SG13G2 with a 175 MHz core clock. Both are flat blocks with no SRAM and no partition, so each kit has one sign-off level. The ASAP7 macro is placed twelve times in a Level-1 trigger processor, one per sector. The IHP macro is the only engine of an on-chamber trigger chip.

Everything seen at the ports and registers, and the outcome wherever two requests meet, is given in the interface document. This document explains how the block works and derives its sizes and budgets.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - name
     - value
     - note
   * - ``ROWS``
     - 16
     - slope rows, the one sizing parameter of ``gadwall_htf`` (12 to 16)
   * - bins
     - 32
     - intercept bins per row
   * - layers
     - 6
     - layer codes 6 and 7 are invalid
   * - accumulator
     - ROWS x 32 x 6
     - flops, 3,072 at 16 rows
   * - candidates
     - 8
     - per region, 32 bits each
   * - region period
     - 40 cycles
     - hits in the first 20

``ROWS`` is set from the first synthesis so that the cell counts come nearest 46,000 on ASAP7 and 32,000 on IHP. The record of that synthesis is in the run records, section Synthesis.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock
     - ASAP7
     - IHP
     - scan shift (ASAP7 / IHP)
   * - ``clk``
     - 0.943 ns
     - 5.714 ns
     - 10 ns / 40 ns
   * - ``cfg_clk``
     - 1.886 ns
     - 11.428 ns
     - 10 ns / 40 ns

The two clocks are asynchronous in every mode. Only the 2:1 ratio is supported. The slow corners are SS 0.63 V 100 C on ASAP7 and 1.08 V 125 C on IHP, and hold is also met at the fast corners. Setup uncertainty is 28 ps and 170 ps, hold uncertainty 8 ps and 50 ps, with 5% on-chip variation on cells and wires, early and late.

The port budgets are shares of the period of the port's clock, counted from the mean clock arrival at the registers. Hits arrive 45% of the period after the clock edge (424 ps, 2.57 ns), candidates must leave 40% of the period before it (377 ps, 2.29 ns), and the AXI4-Lite port has 50% of the ``cfg_clk`` period on both sides (943 ps, 5.7 ns). This leaves about half a period for logic on each port path. The hit and candidate ports are therefore registered right at the port, with no logic between pin and flop. On the AXI4-Lite port the handshake inputs (valid and ready), the address and the data enter the slave's logic directly, and each ready output is a gate of two flops, because a handshake seen a cycle late would keep a response valid for one more edge, which the protocol forbids. Half of the ``cfg_clk`` period leaves room for that logic.

Data transitions are held to 160 ps on ASAP7 and 0.64 ns on IHP at the slow corner, and clock transitions to 80 ps and 0.25 ns. The ASAP7 cells are characterized up to 320 ps of input slew, with table points at 80 and 160 ps, and the IHP cells up to 2.5 ns, with points at 0.64 and 1.26 ns and flop setup tables only at 0.52 and 1.26 ns. Staying at or below the second-widest table step keeps delays interpolated between close points. The clock limits are the typical-corner clock slews that the tree is built to (60 ps and 0.15 ns), scaled by the slow corner's ratio in the buffer tables.

Clock gating
~~~~~~~~~~~~

Most of the core works for only part of each region, so each unit that idles for a large share of the region period sits behind a clock gate of its own. A gate stands at the root of its group's clock tree, so that the tree below it stops with the registers. The rules are the same for every gate:

* The enable is the OR of the valid bits of every stage in the group and of the stage that feeds it. It stays high for one more edge after the last valid, so that the edge which clears that valid is taken.
* The synchronized reset of the gate's domain is ORed into the enable of every gate in the table below. The resets are synchronous and reach a register only through an open gate, so without this term a group that wakes from reset with a random state would keep it. The term is taken after the synchronizer's scan bypass, so that it is the same reset that the registers see.
* The enable is made of flops and one gate at most, besides the bypass multiplexer on the reset term, which functional mode holds. Where a wider OR is needed, part of it comes from a flop one cycle earlier, which is why the lane and scanner groups have an ``awake`` flop. The enable is timed at the gate's own clock pin, which the tree reaches before the registers below it.
* Data registers without a valid bit of their own may hold a stale value while their gate is closed. This is allowed only where every reader qualifies them with a valid bit that the gate does keep exact, and only inside a group whose outputs are exact in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - gate
     - registers
     - enable
     - opens
   * - ``lane_gate`` (one per lane)
     - the lane's row-value front end, its valid and layer delay registers, and the lane's 16 row slices
     - the lane's hit valid bit in the input register, ``awake``, reset. ``awake`` is registered from the input register's valid bit, the front end's valid and the difference stage's valid.
     - in the cycle in which a hit is in the input register, for the front end's load at the edge that ends it (edge 2 in the pipeline table)
   * - ``scanner_gate``
     - the row select, the read counter, the region's tag and threshold, and the three-row window
     - the region token ``eor_set``, ``awake``, reset. ``awake`` is registered from the token, ``reading`` and the window's two valid bits.
     - in the cycle in which ``eor_set`` is high, for the load of the select at edge 5
   * - ``peak_gate``
     - the peak finder's output registers
     - ``middle_valid``, ``peak_valid``, reset
     - in the cycle in which row 0 is in the middle of the window, for its flags at edge 8
   * - ``rank_gate``
     - the candidate queue's rank stage, its running peak count and the write bank select
     - ``peak_valid``, ``rank_valid``, reset
     - in the cycle in which row 0's flags are registered, for its rank at edge 9
   * - ``slot_gate`` (one per bank)
     - the bank's eight slots and its tag
     - ``rank_valid`` while the bank is the write bank, reset
     - in the cycle in which row 0's rank is registered, for the slot writes at edge 10
   * - ``counter_gate`` (one per counter)
     - one status counter
     - the counter's registered event, reset
     - in the cycle in which the event is registered, for the count at the next edge
   * - ``staging_gate``
     - the configuration staging registers, on ``cfg_clk``
     - ``write_phase``, the configuration reset
     - in the cycle in which the slave offers ``awready``, for the write at the edge that ends it

The edges of the scanner, peak and queue rows count as in the pipeline table, from the region's last hits at the ports. In the workload, with hits in the first 20 cycles of each 40, the lane gates are open for 23 cycles of a region, the scanner gate for 20, the peak and rank gates for 17, and each slot gate for 16 of every 80.

The input register, the input stage's state, the region token with its tag and threshold, the row banks' clear registers, the output register of the candidates and the write response, the drain control and the handshake and synchronizer flops stay on the free-running clock. A region opens and closes on that clock too, from the input stage's judgement and the region token. The input and output registers sit on port paths, whose budgets count from the clock's mean arrival at the registers, and a gate would move their clock away from it. The drain holds 42 flops and works for a quarter of the region, so a gate there would save little. The accumulator's row gates, enabled by the row's set ports and its clear, and the shadow, snapshot and hold gates of the configuration crossing work as before. The three crossing gates have no reset term, because their registers must not change while the other domain may sample them. The hold register clears through its own delayed clear, and the shadow and snapshot registers are not reset.

Every gate's test enable is ``scan_en``, so the gates are open during shift. In capture they follow their enables, so a scan pattern must load the valid bits that it needs.

Units and pipeline
------------------

The core is a straight pipeline with no stall. Its units, in the order of the data flow, are the input stage, two row-value generators (one per lane), the accumulator, the row scanner, the peak finder and the candidate queue. The configuration side, with the AXI4-Lite slave, the register file and the status readout, runs on ``cfg_clk``.

Pipeline
~~~~~~~~

The edges below count from the cycle in which a region's last hits and ``hit_eor`` are at the ports (cycle 0), at 16 rows.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - edge
     - unit
     - work
   * - 1
     - input register
     - hits, ``hit_eor`` and ``hit_tag`` registered straight from the ports, with no logic in front
   * - 2
     - input stage and row-value front ends
     - each hit accepted or dropped (invalid layer, framing window, discard), base and step of its layer looked up, v0 = strip - base. The threshold and tag are taken with an accepted ``hit_eor``.
   * - 3
     - row slices
     - v_i = v0 - i x step for each row i, in 19 bits
   * - 4
     - row slices
     - arithmetic shift right by 0 to 4, range check 0 to 31, registered set port {valid, bin} per row and layer per lane
   * - 5
     - accumulator
     - each row bank ORs its two set ports into its 32 x 6 mask flops. The scanner's one-hot row select points at row 0.
   * - 6 to 21
     - row scanner
     - one row per cycle through a 16-way AND-OR select, popcount of each bin, three-row window
   * - 22
     - row scanner
     - a zero row shifts in so that the last row is judged. The accumulator clear, registered in each bank at edge 21, takes effect.
   * - 23
     - peak finder
     - peak flags and masks of the middle row's 32 bins
   * - 24
     - candidate queue
     - rank of each peak among the row's peaks, and the region's running count
   * - 25
     - candidate queue
     - up to 16 peaks of a row written into free slots in bin order
   * - 26 to 33
     - candidate queue
     - drained one per cycle through the output register, with the count field formed from the mask there

In general the last row is read at edge 5 + ROWS and the last of eight candidates leaves at edge 17 + ROWS, which is 33 cycles at 16 rows against the limit of 36. The row slice and the compaction take two stages each, because one stage would not close at IHP's slow corner (the compaction alone needs about 6.5 ns there). That leaves three cycles for stages that the layout may still ask for, such as a repeater stage on the set ports or a split row select. Every stage added later goes into this table and into the testbench's latency figure.

Throughput
~~~~~~~~~~

The accumulator is busy from the landing of a region's first hit until its clear. That is 20 cycles of hits, ROWS reads and the clear, so ROWS + 21 cycles, within the ROWS + 24 that the statement of work allows. The next region's first hit may reach the ports 21 cycles after ``hit_eor`` (40 minus the latest ``hit_eor`` cycle, 19) and reaches the banks at edge 26, four edges after the clear. A region every 40 cycles is therefore sustained with no gap, and the testbench's workload run measures it.

Row values
~~~~~~~~~~

Each lane has its own row-value generator. The front end looks up the 14-bit base and step of the hit's layer and forms v0 = strip - base. Each of the ROWS row slices then forms v_i = v0 - i x step, shifts it right arithmetically by the programmed 0 to 4 bits, and sets bit ``layer`` of bin v_i of row i when 0 <= v_i <= 31. Otherwise the hit leaves no mark in that row.

We compute in 19-bit two's complement. The extremes are strip 4095 with base -8192 and step -8192, which gives 4095 + 8192 + 15 x 8192 = 135,167, and strip 0 with base 8191 and step 8191, which gives -131,056. Both fit in 19 bits (-262,144 to 262,143), so no case wraps.

The row slices sit next to their row bank, so each lane only broadcasts v0, step, layer and valid (about 36 bits) up the west edge instead of ROWS row values.

Accumulator
~~~~~~~~~~~

The accumulator holds ROWS x 32 bins, each a 6-bit layer mask in flops. Each row bank has two set ports, one per lane. A set port sets one bit of one bin, so hits on the same bin merge by OR, whatever lane or cycle they come in, and no read-modify-write is needed. The whole accumulator is cleared in one cycle, at the edge after the scanner has read the last row. A core reset drives the same clear, so the accumulator has no reset of its own.

Each row bank has its own clock gate, enabled by either of its set ports or by the clear. An idle bank therefore draws no clock power.

Row scan and peaks
~~~~~~~~~~~~~~~~~~

The scanner reads one row per cycle, from row 0 upwards, through a ROWS-way select of 192 bits. It counts the layers of each bin and keeps a window of three rows, so that when row r + 1 enters, row r is in the middle with both its neighbours present. After the last row a zero row enters, because the grid ends there.

A bin at row r and bin b is a peak when all three of these hold:

* its count is at least max(threshold, 1),
* its count is at least the count of each of its eight neighbours,
* its count is strictly greater than the counts of the four neighbours scanned before it: (r - 1, b - 1), (r - 1, b), (r - 1, b + 1) and (r, b - 1).

Neighbours outside the grid count as zero. We read "scanned before" in raster order, with bins in increasing order inside a row, even though a whole row is read in one cycle. With this reading two equal bins side by side give one peak, the left one, a 2 x 2 block of equal bins gives one peak at its top-left bin, and a flat row at threshold gives one peak at bin 0. Two peaks can't be adjacent in a row, so a row gives at most 16.

This comparison is the only definition of a peak. A connected plateau can still give more than one peak. For example, with count 4 at (2, 5), (2, 7) and (3, 6), zero elsewhere and threshold 4, both (2, 5) and (2, 7) are peaks, because (2, 6) is empty, and (3, 6) is not, because (2, 5) was scanned before it with an equal count. A downstream sorter must not assume one candidate per plateau.

Candidate queue
~~~~~~~~~~~~~~~

The queue has two banks of eight slots, one for each region in flight. The next region's first peaks can be written while the previous region still drains, because its ``hit_eor`` may come only 21 cycles after the previous one.

For each row, the peak finder's flags are ranked among the row's peaks, and the region's fill count tells which slots are free. Up to 16 peaks of one row are then written in bin order into the free slots. Peaks beyond the eighth of a region are not stored, and the region is marked as overflowed. The bank's tag is written with the region's row 0. At the edge that writes the last row, the write bank changes, the running count restarts, and the drain takes the region's count and overflow. Its bank then drains one candidate per cycle through the output register. Overflow and last must be known before the first candidate leaves, which is why the queue waits for the end of the scan.

Configuration and status
------------------------

The register file on ``cfg_clk`` holds staging registers for the six layers' base and step, the shift, the threshold and the enable. A commit copies them into a hold register and raises a request to the core. The core keeps its own copy, the shadow, which the row-value generators and the input stage read. The register map is in the interface document.

Commit handshake
~~~~~~~~~~~~~~~~

The request and its acknowledgement are levels, each passed through a two-flop synchronizer, in a four-phase handshake. The hold register changes only on a commit, while the handshake is idle, and on the configuration reset's clear, three cycles after the request has fallen, when the core no longer samples it. This qualifies the wide crossing.

The core loads base, step and shift only while no region is open. A region opens in the cycle in which the input stage accepts its first hit from the input register, and closes when its ``hit_eor`` has left the row-value generator. When no region is open the core loads at the third ``clk`` edge after the write's address transfer, or the fourth where its synchronizer takes the request an edge late, and at the 2:1 ratio STATUS.commit_pending reads 0 by edge 10 after it. The threshold is not read from the shadow during the scan. It is sampled when a region's ``hit_eor`` is accepted and travels with the region down to the peak finder. So a commit between two regions changes the second region only, even when it comes 21 cycles after the first and the first is still in its last rows.

A commit write while a commit is pending, or while the core reloads after its reset, answers SLVERR and changes nothing. Software must poll STATUS.commit_pending, or accept the error and try again.

The enable is part of the committed configuration. When a commit turns it from 0 to 1, the core discards every hit up to and including the next ``hit_eor`` and starts at the region after it, because the region in progress has lost its first hits. While the core discards, hits and ``hit_eor`` are dropped without a count, even inside a framing window, and the boundary ``hit_eor`` starts a new window. While the enable is 0 no window starts.

A region that never receives its ``hit_eor`` stays open, so a commit waits for it. Software that stops the lanes must end the last region with an ``hit_eor``.

Status counters
~~~~~~~~~~~~~~~

The counters (regions, candidates, overflowed regions, dropped hits, framing errors) live in the core and count there. A read of a counter sends a snapshot request with the counter's index, the core copies that counter into a snapshot register that it holds stable, and acknowledges. The configuration side then returns the value. The same four-phase handshake and two-flop synchronizers serve, and the index and the snapshot register are held stable while their request or acknowledgement is high.

A read while the core is not ready answers SLVERR at once. A read that gets no acknowledgement within 16 ``cfg_clk`` cycles of its address transfer answers SLVERR, so a stopped core clock can't hang the AXI port. The 16 cycles include any wait for the previous snapshot to return to idle. At the 2:1 ratio, with the previous snapshot idle, a counter read raises rvalid at edge 3 or 4, or an edge later where a synchronizer takes a level an edge late, and the counters register their inputs once, so a value may lag an event by a few ``clk`` cycles.

A core reset should follow every restart of a stopped core clock. Otherwise a counter read that races the restart can return a stale value.

Identification register
~~~~~~~~~~~~~~~~~~~~~~~

``ID`` is word 14 (offset 0x38) of the register map, a read-only constant of the level, so that software can tell which kit, grade and release sits in a sector position. Both ASAP7 grades have the same footprint and pins, and without the register only the integration notes would tell them apart.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - value
   * - 31:16
     - block code
     - 0x4854 on every level
   * - 15:12
     - kit
     - 0 for ASAP7, 1 for IHP SG13G2 (``GADWALL_ID_KIT``)
   * - 11:8
     - grade
     - 0 for the kit's base clock (1.06 GHz on ASAP7, 175 MHz on IHP), 1 for the 1.2 GHz grade of ASAP7 (``GADWALL_ID_GRADE``)
   * - 7:4
     - release, major
     - 2 in release 2.0 (``GADWALL_ID_MAJOR``)
   * - 3:0
     - release, minor
     - 0 in release 2.0, 1 in release 2.1, 2 in release 2.2 (``GADWALL_ID_MINOR``)

Release 2.0 therefore reads 0x48540020 on ``gadwall_asap7``, 0x48541020 on ``gadwall_ihp`` and 0x48540120 on ``gadwall_asap7_fast``, release 2.1 reads 0x48540021, 0x48541021 and 0x48540121, and release 2.2 reads 0x48540022, 0x48541022 and 0x48540122. Kit, grade and release come from the four defines named in the table, which each level's design file gives to the RTL. The block code is fixed in the RTL. The testbench takes kit and grade from the same design file, holds the grade to the run's core period, and has the release written in itself, so a design file left at another release fails the bench.

A read of ``ID`` is a register read like one of STATUS. The slave's own decode answers it, with ``s_axi_rvalid`` raised at the edge that completes the address transfer, and it needs nothing from the core. It therefore answers OKAY with the value while the core is in reset, while its clock is stopped and while a commit or a counter read of an earlier access is still settling. Address bits 1:0 are ignored as for every register, so 0x39 to 0x3B are ``ID`` too. The design file may give kit 0 with grade 0 or 1, and kit 1 with grade 0 only. A write to ``ID`` answers SLVERR and changes nothing, whatever its strobes, as writes to STATUS and the counters do. In a configuration reset ``ID`` behaves as every other register, since the slave itself is in reset. Offsets 0x3C to 0xFC answer SLVERR with zero data.

Each bit of the release field comes from a tie cell of its own, instantiated in the RTL through a kit wrapper, ``gadwall_tie_cell``, as the clock gates and synchronizers are. Synthesis keeps the eight cells as written. Each net runs straight to the gate that puts its bit into the read data, with one load and no buffer or inverter, and no repair may touch it. A later release can then change the number with metal alone, by moving a bit's gate input from its tie to a spare tie of the other value. Block code, kit and grade are ordinary constants that synthesis folds into the read logic.

Resets
------

Each reset port passes through a synchronizer of two plain flops in its own clock domain, so both its assertion and its release are synchronous to that clock. Every flop behind it resets synchronously. We synchronize the assertion too because an asynchronous assertion would reach the synchronously reset flops at any phase of the clock. Some of them would then take the reset one cycle before the others, and a candidate could leave with its valid bit high and part of its data cleared. The clock must therefore run during reset. In scan mode the synchronizer is bypassed and the reset comes straight from the port.

The accumulator has no reset of its own. A core reset drives its one-cycle clear.

A synchronous reset acts on a gated register only through its open gate, so every clock gate's enable holds the synchronized reset of its domain. During a reset of the minimum length every gate is therefore open for at least 16 ``clk`` or 8 ``cfg_clk`` edges, and every register with a reset takes it. The three-row window of the scanner loads zero rows during reset, so it is empty after three edges, as it is between regions.

Core reset
~~~~~~~~~~

A core reset clears the pipeline's valid bits, the candidate queue, the counters and ``core_ready``. The shadow itself is not reset, because nothing reads it before the reload. A low ``core_ready``, synchronized into the configuration side, is the reload request, so no extra crossing is needed. The configuration side answers with a request from the unchanged hold register, that is, from the last commit. Only after this load does the core accept hits, and then only from the region after the next ``hit_eor``. The tail of a region that was cut by the reset is therefore never scanned as a complete region. STATUS.commit_pending reads 1 while the reload is in progress, and STATUS.core_ready reads 0 until it is done.

The input stage judges each word in the cycle after the port register takes it, with the state that the core has in that cycle. A reset of the minimum length with the configuration side idle (out of reset, no commit pending) always ends with the reload request already through the core's synchronizer, so the core loads at the first edge at which it is out of reset. In functional mode that is two ``clk`` cycles after ``rst_n`` rises, because of the reset synchronizer. Words at the port in the cycle in which ``rst_n`` rises and in the cycle after it are judged in reset and discarded, and a ``hit_eor`` at the port from the third cycle on is the boundary. In scan mode the reset comes straight from the port, so a ``hit_eor`` at the port in the very cycle in which ``rst_n`` rises is already the boundary. After a shorter reset, or one that meets a configuration reset or a pending commit, the load comes later, and the boundary is the first ``hit_eor`` after it.

Configuration reset
~~~~~~~~~~~~~~~~~~~

A configuration reset clears the staging registers and withdraws a pending request at once. The hold register must also reset, because a later core reset would otherwise reload whatever it held at power-up. It must not change while the core may still be sampling it, so it clears only after the request has been low for three ``cfg_clk`` cycles inside the reset. By then the core's synchronizer has seen the request fall. The core keeps running on its shadow, and a configuration reset never makes it load. From then on the last committed configuration is the reset values, and a later core reset reloads those.

The core loads only when it sees the request and has not yet acknowledged it, and a core reset neither raises nor drops the acknowledgement. A request withdrawn by a configuration reset can therefore still draw a late acknowledgement, so the configuration side counts the handshake as idle only after the request has been low for four cycles with no acknowledgement.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last long enough for its synchronizer, for the synchronous reset behind it, and for every handshake that it must clear. Both clocks must run during either reset.

The configuration side needs four internal reset edges. The first withdraws the request and the fourth clears the hold register, after the request has been low for three cycles. Its synchronizer can lose one edge at each end, so five ``cfg_clk`` cycles are the least that works. We specify eight.

The core side alone needs only two ``clk`` cycles, but the two resets can be asserted together. Until the configuration reset has passed its own synchronizer, the configuration side's logic still runs from whatever state it was in and may raise a request with a random hold register. If the core were already out of reset, it would load that and report ready. The core must therefore stay in reset for four ``cfg_clk`` periods plus three ``clk`` cycles, which is eleven ``clk`` edges at the 2:1 clock ratio. We specify sixteen.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - reset
     - ``clk`` cycles
     - ``cfg_clk`` cycles
   * - ``rst_n``
     - 16
     - 8
   * - ``cfg_rst_n``
     - 16
     - 8

Because ``cfg_clk`` runs at half the core clock in both kits, each row's two figures describe the same time.

RTL freeze
----------

The RTL is frozen at 16 rows with the pipeline above. The first full layouts on both kits met setup and hold at every corner in both modes with the RTL as it stands, so no run called for a change. From here on an RTL change needs a reason from a report, a review finding or a failing test, and the outline above stays fixed.

Test and clock gating
---------------------

The block has full scan. Every flop is a scan flop except the first stage of each data synchronizer and both stages of the reset synchronizers. The chains are stitched by placement after the first global placement and never mix clocks: seven chains on ``clk``, balanced within 10%, and one shorter chain on ``cfg_clk``. The scan ports are in the RTL, with ``scan_out`` tied low there, and the chains are added by the layout flow.

The clock gates are the kit's integrated clock gates behind one wrapper. Their test enable is ``scan_en``, so every gate is open during shift and works normally in capture. ``scan_mode`` only bypasses the reset synchronizers.

The synchronizers, clock gates and the release field's tie cells are the only kit cells in the RTL. Each has a wrapper for each kit, with the same name and ports, and each kit's design file lists its own wrappers.

Floorplan
---------

The outline is an L in a 4:3 bounding box, with the northeast corner, 40% of the width by 35% of the height, cut away for the neighbouring block (the link receiver on ASAP7, the readout serializer on IHP). The L keeps 1 - 0.4 x 0.35 = 86% of the box. With a box of width W = 4k and height H = 3k, the L's area is 0.86 x 12 k^2 = 10.32 k^2. The core is sized so that the scan netlist fills 58% of the L, so k = sqrt(cell area / (0.58 x 10.32)).

From the cell estimates this gives about 123 x 92 um on ASAP7 and 1,340 x 1,000 um on IHP. The outline was fixed at RTL freeze from the measured area of the scan netlist (the netlist after the scan-flop swap, before the clock tree and repair) and the core margin of each kit. The die is rounded to the site width and row height.

.. list-table:: Outline fixed at RTL freeze
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ASAP7
     - IHP
   * - die width x height
     - 110.484 x 82.890 um
     - 1,337.280 x 1,001.700 um
   * - notch width x height
     - 44.172 x 28.890 um
     - 534.720 x 351.540 um
   * - die area of the L
     - 7,881.9 um2
     - 1,151,578 um2
   * - core area of the L
     - 7,468.9 um2
     - 1,116,204 um2
   * - scan netlist cell area
     - 4,329.7 um2
     - 648,465 um2
   * - starting utilization
     - 58.0%
     - 58.1%

The ASAP7 outline is smaller than the plan's because the netlist is: 16 rows give about 25,000 cells there, not 46,000, since the kit's wide AND-OR cells hold the accumulator's set logic in few cells.

Data flows from west to east. Hits enter on the west edge, at its middle. The two lane front ends sit next to the hit pins, and the row slices form a column along the west edge, one slice per row band. The accumulator is a grid of ROWS horizontal row bands by 32 bin columns, and each row's set ports run east along its band. Each bin column's row select runs south to a peak-finder band that crosses the whole width just above the south edge, so bin b always sits next to bins b - 1 and b + 1. The candidate queue sits at the east end of that band, next to the candidate pins on the east edge below the notch. The AXI slave and register file sit in the southwest corner, near their pins on the south edge and near the front ends that read the shadow.

The grid folds into the L by bin columns. About 23 bins stand as tall, narrow columns in the west arm and the rest as short, wide columns under the notch, sized so that every (row, bin) slice has the same area. Row bands therefore step down where they cross into the east arm, while the neighbour compares stay in the straight peak-finder band. The flow places every accumulator flop in its slice before global placement, and a check of our own confirms after routing that every one is still inside it.

The pins of every level are those of release 1.2, so that every later release drops into the same hole with the same wiring. Release 1.2 placed them on the edges given above with the pin placer (the grade copied those of ``gadwall_asap7``) and committed them in each level's abstract. Those three abstracts are kept as copies from commit 06a0962 in ``footprint/``, with their SHA-256 sums, where no view update writes. The floorplan takes every signal pin, its layer and its rectangle, from the level's own copy and stops when the die differs from its SIZE, when a port has no pin there or when a pin there has no port. The pin placer no longer runs on any level. The outline comes from the fixed die size and notch shares as before.

Three checks follow the pins:

* The floorplan check holds every port to its planned edge, stretch and layer.
* ``make check-pins``, in every CI run, compares the placed DEF with the reference: the die polygon, and every pin's name, direction, layer, rectangle and edge, the supply straps included.
* ``make check-footprint``, in every sign-off run, compares the abstract built from the final layout with the reference: size, every pin and the obstructions outside the L. Antenna figures follow each layout's own wiring to the pin and are not compared.

Both comparisons first check the reference against its SHA-256 sum, so that an edited copy fails as well.

Power
-----

ASAP7 routes signals on M2 to M7 and carries the grid on M8 and M9, with the block's supply pins on M9 straps. IHP routes signals on Metal1 to Metal5 and carries the grid on Metal5 and TopMetal1, with the supply pins on TopMetal1. TopMetal2 is left to the chip. The static drop is at most 2% per rail on ASAP7 and 3% on IHP, and the IHP grid stays within the kit's DC current limits.

Speed grade
-----------

The ASAP7 macro has a second grade, ``gadwall_asap7_fast``, closed at 1.2 GHz from the same RTL and the same top. It has the outline, die area, blockages and pins of ``gadwall_asap7``, so that a sector processor can place either grade in the same hole. Like every level, it copies its pins from its release 1.2 abstract (section Floorplan), which differs from that of ``gadwall_asap7`` only in its header line. The grade has its own design file, sign-off configuration, flow folder and build folder. Its flow folder takes every setting of ``gadwall_asap7`` and changes only the clock grade of the constraints and the utilization bounds below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``gadwall_asap7``
     - ``gadwall_asap7_fast``
   * - ``clk`` period at SS 0.63 V 100 C
     - 0.943 ns
     - 0.833 ns
   * - ``cfg_clk`` period
     - 1.886 ns
     - 1.666 ns
   * - hit input delay, 45% of ``clk``
     - 424 ps
     - 375 ps
   * - candidate output delay, 40% of ``clk``
     - 377 ps
     - 333 ps
   * - AXI4-Lite input and output delay, 50% of ``cfg_clk``
     - 943 ps
     - 833 ps
   * - scan ports in functional mode, half the port's period
     - 471.5 ps (chain 7: 943 ps)
     - 416.5 ps (chain 7: 833 ps)
   * - scan netlist's share of the L at the start
     - 57% to 59%
     - at most 63%
   * - share of the L after routing
     - at most 66%
     - at most 70%
   * - power at the workload
     - at most 7.87 mW
     - at most 8.91 mW

Everything else is the same on both grades: scan shift at 100 MHz, 28 ps of setup and 8 ps of hold uncertainty, 5% on-chip variation, hold at the fast corner in both modes, the latency and region period, the scan chains and clock gates of release 1.1, at most 35% SLVT cells, 2% static drop per rail, signals up to M7 with the grid on M8 and M9, every accumulator flop in its slice after routing, and the transition limits of 160 ps on data and 80 ps on clocks. The configuration clock stays at half the core clock, so the reset lengths of 16 ``clk`` and 8 ``cfg_clk`` cycles describe the same time on both grades, and the derivation in section Minimum lengths holds unchanged. The power bar is the same energy per region as ``gadwall_asap7``'s, 7.87 mW scaled by 1.2/1.06.

The outline was sized for the released levels' netlists at 58%, and the grade keeps it. A netlist built for a 12% shorter period can take more area in stronger and faster cells, so the grade may start at up to 63% of the L. The released levels grew by about seven points from the start to the routed block (58.6% to 65.5% on ASAP7) in trees, repairs and ties, so the grade's bound after routing is 70%, and its placement density is set to that figure. The floorplan check and the layout check read each level's own bounds.

Timing at 1.2 GHz
~~~~~~~~~~~~~~~~~

No pipeline stage can be added, since the testbench is cycle-exact (a region's first candidate leaves ``ROWS + 10`` cycles after its ``hit_eor``), and no register may move across a port or a stage boundary of the pipeline table. Before any change, the release 1.1 RTL was synthesized and laid out against the shorter period and timed at global route, and its endpoints were grouped into classes by stage, unit and register. No class failed. The nearest ones, and what would widen each, are:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - class
     - logic
     - what would widen it
   * - row slice, difference stage
     - ``offset - ROW * step``, a 19-bit ripple of full-adder carries, about 20 cells from the front end's registers
     - a parallel-prefix or carry-select sum behind a per-level wrapper
   * - candidate queue, fill and rank
     - the running count of peak flags and the rank's compare, 15 to 17 cells
     - SLVT on the cells of the path
   * - core control, status counters
     - 32-bit increments, 17 to 20 cells
     - SLVT on the cells of the path

The grade as built therefore uses the release 1.1 RTL unchanged, with no SLVT stage and no useful skew, and its flow folder changes only the clock grade and the utilization bounds. The rules below apply to any later change.

A change that adds area goes behind a wrapper module with one implementation for each level, which each level's design file selects, as the kit wrappers are selected now, so that the released levels' design files still name their release 1.1 implementation. Since all levels are signed off from one commit, both released levels are rebuilt and signed off with it. The change is proved equal to release 1.1's RTL, and a row slice is proved at every ``ROW`` from 0 to 15, because at ``ROW`` 0 the product is zero and the adder is not exercised (``make prove-slice-rows``).

Synthesis picks each cell's threshold flavour from LVT, RVT and SLVT by timing, as on the released levels, and the flops and tree buffers take the first flavour named. There is no blanket swap to SLVT. The synthesis summary gives the SLVT share, and the layout check holds it to 35% after routing. Where a class still misses at the slow corner after synthesis and repair, a scripted stage of the flow moves only the cells of its failing paths to SLVT and lists them. Hold repair at the fast corner runs after that stage, since SLVT cells are faster there too, with the 6 ps margin of ``gadwall_asap7``.

Useful skew, where used, is inserted by a scripted stage after the tree and before the tree stage's hold repair, so that hold is repaired over it in both modes. It delays only a named group of registers that holds no port register and no synchronizer stage, and it is checked at both corners and in shift mode. Without it the tree is balanced as on ``gadwall_asap7``: 30 ps of skew, within the 41.7 ps (5% of the period) that the port registers may lie from the mean arrival.

The clock gates' enables are timed at the gates' clock pins at 0.833 ns. An enable is an OR of flops with one gate at most and the reset term's bypass multiplexer (section Clock gating). The reset term comes from the synchronizer through the reset tree, so it is the longest enable path.

The scan chains are stitched for each level by the same rules (seven chains on ``clk`` balanced within 10% and one on ``cfg_clk``), so the grade's chains have their own lengths and inversions, which the scan shift check reads from the grade's own chain table. Scan shift is timed at 100 MHz over the grade's own tree, and shift-mode hold at the fast corner is repaired as on ``gadwall_asap7``.

The pins stay equal to those of ``gadwall_asap7`` because both grades are held to release 1.2's abstracts, which are equal in every pin. The footprint check compares the grade's built abstract with its own release 1.2 abstract and also with that of ``gadwall_asap7``, so the check fails wherever the grade's pins leave those of ``gadwall_asap7``.

The start and routed shares are both measured as the floorplan check measures them, the scan netlist's or the final cells' area over the core L. The released ASAP7 level went from 58.6% to 65.5%, 6.9 points. A grade that starts at the 63% bound therefore needs to grow by no more than 7 points to stay within 70%, which leaves no room for extra repair. The grade's own figures are in the run record.

The grid is that of ``gadwall_asap7``. The static drop scales with the current, and the released level's 0.28% at 7.46 mW would become about 0.32% at the grade's 8.5 mW, far below 2%.

The two-flop synchronizers of the commit and snapshot handshakes, the core's ready flag and both resets resolve in one period of the receiving clock, 0.833 ns on ``clk`` and 1.666 ns on ``cfg_clk``, less the first stage's clock-to-output and the second stage's setup (about 0.71 ns and 1.54 ns at SS). The ASAP7 Liberty gives no metastability figures for its flops (no resolution time constant or metastability window), so no MTBF is stated for either grade.

Release 2.2: response valids cleared by the reset port
------------------------------------------------------

The AMBA AXI protocol specification, section Reset, lets ARESETn be asserted asynchronously and asks that a slave drive RVALID and BVALID low during reset. Up to release 2.1 the slave's two valids came straight from their response flops, which clear only through the reset synchronizer, so they could stay high for the first three edges that sample ``cfg_rst_n`` low. Release 2.2 clears both with the port itself and raises the release number to 2.2. Like release 2.1, it goes in through metal and vias alone, on the base layers of release 2.0, which stay exactly as signed off.

The change
~~~~~~~~~~

At the top, ``s_axi_bvalid`` and ``s_axi_rvalid`` are the slave's valids ANDed with ``cfg_rst_n``. Both are therefore low at every edge that samples the port low, and a response that is still held when the port falls is lost, as the interface describes in section Configuration reset during an access. The slave's synchronized reset then clears the response flops at the third edge, as before, so a ready that the master raises in between completes nothing. The AND acts in scan mode too, where the port is the reset. The readies, the data and every other output have no rule of the standard in reset and stay as they were, and so does the synchronous reset of everything else, for the reasons of section Resets.

``ID`` reads release 2.2: 0x48540022 on ``gadwall_asap7``, 0x48541022 on ``gadwall_ihp`` and 0x48540122 on ``gadwall_asap7_fast``. Against release 2.0, bit 1 of the release field changes from 0 to 1, and bit 0 stays on its own tie-low. The release 2.0 levels keep their valids and ``ID`` values.

The form of the ECO
~~~~~~~~~~~~~~~~~~~

Release 2.2 is one round on release 2.0's final databases, with the same start sums, which carries release 2.1's sequence field and this change together. Its RTL, bench and constraint changes are patches in ``eco/`` (``rtl_2_2.patch``, ``tb_2_2.patch`` and ``constraints_2_2.patch``), which the build applies to the copy after release 2.1's. The ECO levels' layout steps, checks and sign-off read the patched copy of the constraints. Release 2.1's netlist patches and lists of used spares, as they ran, are kept in ``eco/release_2_1/`` and run at commit 8d61666. Each level's patch file keeps release 2.1's gates for the sequence field unchanged, drops release 2.1's move of release bit 0, and adds the two AND gates and the move of release bit 1.

.. list-table:: Patch plan of release 2.2, beside release 2.1's gates
   :header-rows: 1
   :widths: 22 26 52

   * - level
     - group
     - cells
   * - ``gadwall_asap7``
     - x0y0 (19, 15 um)
     - ``s_axi_bvalid``: the AO21, B on its tie. ``s_axi_rvalid``: the AO22, B1 and B2 on their tie. Release bit 1: the tie-high, 12 um from its gate.
   * - ``gadwall_ihp``
     - x0y0 (140, 132 um), x1y0 (405, 129 um)
     - ``s_axi_bvalid`` and ``s_axi_rvalid``: the two a21o_1 of x0y0, B1 on the tie. ``cfg_rst_n``: the buf_2 of x1y0, beside the port's buffer, which repeats the reset over the 280 um to x0y0. Release bit 1: the tie-high of x0y0, 59 um from its gate.
   * - ``gadwall_asap7_fast``
     - x0y0 (19, 15 um)
     - ``s_axi_bvalid``: the AO22. ``s_axi_rvalid``: the OA21, A2 on its tie. The group's AO21 is left, since the router found no clean way past its input tie's wire there. Release bit 1: the tie-high, 12 um from its gate.

Each AND takes the net that fed the valid's port buffer and the output of ``cfg_rst_n``'s port buffer, and drives the port buffer's input, so every port keeps its buffer. The valids' flops, the slave's logic and its clock and scan connections are release 2.0's. The patch picks each net through the port that it serves and checks the cells on the way, so a rebuilt start with other names stops the patch.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

Each valid now has two paths to its port. The one from its flop keeps the AXI output budget of 50% of the ``cfg_clk`` period. The one from ``cfg_rst_n`` is a combinational path from port to port. A reset that reaches the pin at a ``cfg_clk`` edge must clear both valids before the master's next edge, so the constraints bound it to one ``cfg_clk`` period from the pin, of which the output's budget takes half. The block therefore has 0.943 ns for it on ``gadwall_asap7``, 0.833 ns on the grade and 5.714 ns on IHP, and the path through the reset's port buffer, the repeater on IHP, the gate and the valid's port buffer takes about a tenth of that. The hold of a reset pin is not timed, as before. The chip times the reset arcs of the timing models against its own reset tree (integration notes, section Resets).

Verification of the ECO
~~~~~~~~~~~~~~~~~~~~~~~

* The bench patch adds a test of a response held on B, and separately on R for reads of each kind, when ``cfg_rst_n`` falls, with both valids checked at every edge that samples the port low, and it checks ``ID``'s release 2.2 value wherever the bench reads ``ID``. The test fails on release 2.1's RTL and on planted faults.
* A proof compares the RTL patched for both releases, with release 2.0's defines, with release 2.0's RTL register by register, with only ``cand_data[28:26]`` left out and the two valids of release 2.0 taken through an AND with ``cfg_rst_n``, so the patches change nothing else. It is seen to fail on a valid without its gate and on a valid gated by the core reset.
* Sign-off proves each ECO level's final netlist equal to the synthesis of the patched RTL, runs the bench on the final netlist, and times the new paths in both modes at every corner.

Release 2.1: the sequence field by a metal-only ECO
---------------------------------------------------

Release 2.1 adds a sequence field to the candidate word and raises the release number to 2.1. Both go in through metal and vias alone, on the base layers of release 2.0 (commit 202cfd3), which stay exactly as signed off. It is the first change made through the spare groups of section Spare cells in the base layers, so its figures replace the estimates of the design review's row C4 for the cost of such a fix.

The change
~~~~~~~~~~

Bits 28:26 of ``cand_data`` carry the candidate's place among its region's candidates. The first candidate of a region carries 0 and each next one carries one more, so the last candidate of a region with n candidates carries n - 1 (7 for an overflowed region, which sends eight). A sector sorter that counts along can then see a lost or a doubled word on the link. Bits 31:29 stay zero, and the whole word still reads zero while ``cand_valid`` is low. The field is the drain index of the candidate queue, registered in the same output register and the same cycle as the rest of the word, so the timing of the port, the order, the latency of 33 cycles and the region period of 40 cycles do not change.

``ID`` reads release 2.1: 0x48540021 on ``gadwall_asap7``, 0x48541021 on ``gadwall_ihp`` and 0x48540121 on ``gadwall_asap7_fast``. Only bit 0 of the release field changes, from 0 to 1, as planned in section Identification register. The release 2.0 levels keep bits 28:26 at zero and their ``ID`` values.

In the RTL the change is one line of the queue's output register, which takes ``drain_index`` in place of three zeros, and the minor release define of the ECO levels' design files.

The form of the ECO
~~~~~~~~~~~~~~~~~~~

The statement of work asks that the frozen design's RTL and scripts stay as they are when a change comes as an ECO. ``rtl/``, ``tb/``, ``constraints/``, ``designs/``, ``flow/`` and the three release 2.0 sign-off configurations therefore keep release 2.0's content, and ``make`` still builds and signs off ``gadwall_asap7``, ``gadwall_ihp`` and ``gadwall_asap7_fast`` bit for bit (the final DEFs of the release 2.0 run). Those final databases are the ECO's start, in the same checkout. Everything of release 2.1 is in ``eco/``:

* ``rtl.patch`` and ``tb.patch``, which the build applies to a copy of ``rtl/`` and ``tb/`` in the build folder. The ECO levels ``gadwall_asap7_eco``, ``gadwall_ihp_eco`` and ``gadwall_asap7_fast_eco`` have their own design files, which name the copy and the release 2.1 defines. Synthesis of the copy gives each ECO level's reference netlist.
* one netlist patch per level (``eco/LEVEL/patch.tcl``), written by hand with one comment per change.
* the ECO round, a script of OpenROAD commands on the frozen level's final database.
* for each level, the SHA-256 of the release 2.0 final DEF. The build refuses to start the round from any other layout.

Each ECO level has its own sign-off configuration with the locked limits of its frozen level, the power goal of its frozen level (7.87, 31.6 and 7.68 mW) and a ``[frozen]`` table against the frozen final DEF that keeps the base layers, placement, ports, pins, pin order, outline and clock tree. No exception is needed, since the patch adds no cell, flop, clock sink or chain. Its goals hold the cells added, removed, moved and resized at zero and bound the nets rerouted.

Release 1.3 added cells in its ECO round (its register patch and the spare islands). Release 2.1 adds none, fill included: the round changes only connections, and the router redraws only the nets whose pins change.

The metal-only patch
~~~~~~~~~~~~~~~~~~~~

Synthesis keeps constant registers under their names, so release 2.0 already holds ``cand_data[26]`` to ``cand_data[28]`` as scan flops on the output register's clock, in their chains and behind their port buffers, with their data pins on tie-low cells. The patch moves each data pin from its tie to a spare gate that forms the AND of the word's enable (reset low and the drain active) and ``drain_index[k]``, so bit 26 + k takes index bit k. The enable is the term that clears the rest of the word, and the gate takes it in the polarity that the neighbouring bits use. No flop, clock pin, scan pin or port driver changes, so the scan chains, their order and the clock tree are release 2.0's. The old tie cells stay in place. On ASAP7 each had only its own flop and is left open. On IHP one tie-low drives ``cand_data[26]`` to ``cand_data[31]``, and it keeps bits 29 to 31.

The release bit moves the same way. The gate input of the read multiplexer that takes release bit 0 leaves its own tie-low (``config_slave.release_tie[0]``), which is left open, and goes to the tie-high of the nearest spare group.

A spare gate of a group takes its unused inputs from the group's input ties, so an AND-OR gate with its OR input left on its tie-low, or an OR-AND gate with one OR input left there, serves as a two-input AND. A multiplexer with its 0 input on the tie-low and the enable on its select serves too.

.. list-table:: Patch plan
   :header-rows: 1
   :widths: 22 26 52

   * - level
     - groups
     - cells
   * - ``gadwall_asap7``
     - x2y0 (91, 15 um), x0y0 (19, 15 um)
     - bits 26 and 27: the two NOR2 of x2y0, on the inverted enable and the index flops' QN, as bit 24 of the word. Bit 28: the AO21 of x2y0, on the true enable and index bit. Release bit 0: the tie-high of x0y0, 12 um from its gate.
   * - ``gadwall_ihp``
     - x4y0 (1,196, 131 um), x0y0 (140, 132 um)
     - bits 26 to 28: the two a21o_1 and one mux2_1 of x4y0, as AND gates on the true enable and index bit, as bit 24 of the word. The enable net drives six loads, and with the three gates it would drive nine, so a buf_2 of the group gives the gates their own copy and keeps every net within the kit's fanout of 8. The gates are 177 to 195 um of Manhattan distance from their flops, next to the east edge below the notch. Estimated on the release 2.0 parasitics, their outputs reach 0.23 to 0.26 ns of transition at the slow corner, about 40% of the limit of 0.64 ns, so no second buffer is planned. A buf_2 of the group would follow a gate whose routed net came out over 80% of the limit. Release bit 0: the tie-high of x0y0, about 70 um from its gate.
   * - ``gadwall_asap7_fast``
     - x2y0 (91, 15 um), x0y0 (19, 15 um)
     - bits 26 to 28: the AO21, the OA21 and the AO22 of x2y0, as AND gates on the true enable and index bit, as the AND2 of bit 24. Release bit 0: the tie-high of x0y0, 13 um from its gate.

The patch files pick each net by the function that it carries and check it, so a rebuilt start with other net names stops the patch rather than connecting the wrong net. The true enable is the data input of ``cand_valid``, which the RTL loads with exactly the enable, and on ``gadwall_asap7`` the inverted enable is the output of the one inverter that it drives towards the word's NOR2 gates. The index is the output of the ``drain_index`` flop (its QN on ASAP7). Equivalence of the final netlist with the synthesis of the patched RTL then proves each connection.

The round reads the frozen final database and first checks that it is the signed-off one, by the sum of the DEF that it writes from it. It then applies the patch, removes the wires of every net whose pins changed (the new gate outputs, the flops' old tie nets, the group input ties that lost a pin and the source nets that gained one), routes them incrementally, repairs antennas by layer changes alone, and lets the router clean up. Every other net must keep its wires. The router also rewires neighbouring nets, whatever their wire type or don't-touch flag, so the round makes every other net special while the router works, and fails if any net outside the patch's list changes. Where another net's wire covers a spare's pin so that the router can't reach it, the patch file names that pin, and the round moves the covering net too and lists it apart. The goal on rerouted nets is the length of these lists, which the patch files fix before the run: the three gate outputs, the old tie nets, the three index nets, the enable nets, the group's input-tie nets that lost pins and the release bit's two nets, 15 on ``gadwall_asap7``, 14 on the grade, and 14 and one covering net on IHP. The round works on the flow's own extraction, as the release 2.0 ECO stage does, and gives the same database from an empty build folder.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

Each new path starts at a ``drain_index`` flop or at the enable's driver and ends at a ``cand_data`` flop on the same clock. On ASAP7 the index flops sit about 9 um from group x2y0, which lies north of both them and the flops, 26 to 28 um from the three ``cand_data`` flops. The path is a flop, one gate and about 35 um of wire in all. Release 2.0's path into ``cand_data[24]`` has the same single NOR2 from ``drain_overflow`` with less wire. An estimate on the release 2.0 parasitics gives 255 and 252 ps of setup slack into bits 26 and 27 at SS, against 286 ps for bit 24, and well above the level's +62.3 ps (+33.0 ps on the grade).

On IHP the path is a flop, about 40 um to the group, the enable's buffer where it applies, the gate, and about 190 um to the flop. The estimate gives about +2.3 ns of setup and 0.23 to 0.26 ns of transition. Review row C4 estimated a far fix at 0.9 ns of setup and an xor2_1 driver at 0.66 ns of transition over 264 um, and a later trial of that fix on the routed layout (run far-fix-1) measured 0.93 ns and 0.73 ns. This fix uses the nearest group with stronger AND-OR and multiplexer drivers over a shorter distance, so it does not replace that estimate for a far register, and the ECO record gives both. Hold at the fast corner is estimated at +57 to +80 ps on the ASAP7 levels and +0.33 to +0.36 ns on IHP, far above release 2.0's worst (+6.8 ps, +0.076 ns, +6.4 ps), although on ASAP7 the capturing leaf is 18 ps later than the launching one. Sign-off times every new path in both modes at every corner, and the ECO record gives each path's setup, hold and transition against these estimates.

In shift mode the three flops take their scan input, and their data pins are not used, so the shift paths are release 2.0's. In capture the flops take the gate's output, which is the function of the patched RTL.

Verification of the ECO
~~~~~~~~~~~~~~~~~~~~~~~

* The bench patch checks the sequence field on every candidate of every region of every run (first 0, each next one more, the last equal to the count less one, bits 31:29 zero) and ``ID``'s release 2.1 value wherever the bench reads ``ID``. No check is removed.
* A proof compares the patched RTL, with release 2.0's defines, with release 2.0's RTL register by register, with only ``cand_data[28:26]`` left out, so the patch changes nothing else. It is seen to fail on a planted change of a STATUS bit.
* Sign-off proves each ECO level's final netlist equal to the synthesis of the patched RTL, runs the bench on the final netlist, and times it. The scan shift check runs on every chain of the final netlists.
* On the ECO levels the release-ties step of our layout checks accepts a release bit whose gate input sits on a spare tie of the other value with its own tie left open, and the spare check holds the used spares to the patch's list and every other spare to release 2.0's rule.

As delivered
~~~~~~~~~~~~

The rounds used the cells of the patch plan and no others: on ``gadwall_asap7`` the two NOR2 and the AO21 of x2y0 and the tie-high of x0y0, on IHP the buf_2, the two a21o_1 and the mux2_1 of x4y0 and the tie-high of x0y0, and on the grade the AO21, OA21 and AO22 of x2y0 and the tie-high of x0y0. No cell was added, moved, resized or removed, fill included, and the router rewired only the nets of the patch's lists: 15, 14 and 14, and on IHP the one Metal2 net over the tie-high's pin. Every base layer of the final GDS equals release 2.0's; the new wires change M2 to M7 and V1 to V6 on ASAP7 and Metal2 to Metal5 and Via1 to Via4 on IHP, so those are the masks of release 2.1.

On the flow's extraction the worst new path keeps +272.6 ps of setup at SS on ``gadwall_asap7``, +2.502 ns at the slow corner on IHP and +194.4 ps on the grade, 11.7 ps, 0.424 ns and 28.8 ps less than bit 24's paths; the worst is the reset term of the enable, from the core reset synchronizer. Hold at the fast corner keeps at least +51.0 ps, +0.306 ns and +57.5 ps, and the longest IHP gate output, 241 um, reaches 0.216 ns of transition, 34% of the limit. Setup and transition came out better than the estimates above, and hold a little lower (+51.0 ps against the estimated +57 ps on ``gadwall_asap7``, +0.306 ns against +0.33 ns on IHP), still far above each level's worst hold path. The ECO record of release 2.1 gives each path, sign-off's slack at every corner in both modes, and the checks with their planted faults.

Release 2.0 plan
----------------

Release 2.0 rebuilds all three levels from the RTL on release 1.2's outlines and pins, so that it drops into the same hole as every earlier release. It has the identification register in its RTL, and it is to carry the largest power saving left (clock gates on groups of accumulator bins), a cheaper IHP clock tree and spare cells in the base layers. The RTL of the register and the testbench of 2.0 are in place. The testbench is then held as it is until release 2.0 is out, so it already holds the port-level tests that the group gates need. The figures below come from the trial run gating-1 (synthesis, placement and the tree stage of each grouping on each level), the spare trial spares-1 and release-5, and are recorded in the release 2.0 trial record.

Area budget
~~~~~~~~~~~

The outline stays fixed, so every added cell raises the share of the L. The start bound applies to the scan netlist at the floorplan, and the routed bound to every cell with taps after routing. Release-5 grew by 11.9%, 10.6% and 12.8% from start to routing. The room below each bound before any gate or spare is:

.. list-table::
   :header-rows: 1

   * - level
     - core L
     - start bound, room
     - routed bound, room
   * - ``gadwall_asap7``
     - 7,468.9 um2
     - 59%, 33.4 um2
     - 66%, 35.8 um2
   * - ``gadwall_ihp``
     - 1,116,204 um2
     - 59%, 7,212 um2
     - 66%, 16,115 um2
   * - ``gadwall_asap7_fast``
     - 7,468.9 um2
     - 63%, 325.8 um2
     - 70%, 288.3 um2

Spare cells are put into free sites after detailed placement (see below), so they count against the routed bound only. Gates and their enable logic are in the netlist and count against both. No bound is raised.

Bin-group gates
~~~~~~~~~~~~~~~

A row gate opens for 13.1 edges of each 40-cycle region and then clocks all 192 flops of its row for a set that touches one or two bins. A group gate clocks only the group that a set hits. Groups are runs of adjacent bins, and a group's enable is the set-port decode of the top bin bits of either lane, ORed with the row's clear register: ``(set_valid0 & group of set_bin0) | (set_valid1 & group of set_bin1) | clear``. The clear register holds the core reset, so every group gate has its reset term as the row gate does, and its test enable is ``scan_en``. Group gates can replace the row gate or sit below it. In the workload run, a row's flops are clocked on 0.60, 0.35 and 0.22 of its open edges with 2, 4 and 8 groups.

.. list-table:: Trial groupings (gating-1)
   :header-rows: 1

   * - level
     - grouping
     - gates added
     - netlist added
     - routed room left, with the spares
     - saving, estimate and trial tree
   * - ``gadwall_asap7``
     - 2 groups of 16, replacing
     - 16
     - +10.3 um2
     - 16.3 um2
     - 0.49 to 0.75 mW, 0.71 mW
   * - ``gadwall_asap7``
     - 4 groups of 8, replacing
     - 48
     - +21.1 um2
     - -9.3 um2
     - 0.93 to 1.19 mW, 1.06 mW
   * - ``gadwall_asap7``
     - 4 groups of 8, below the row gate
     - 64
     - +18.0 um2
     - -6.5 um2
     - 1.16 mW, 1.24 mW
   * - ``gadwall_asap7``
     - 8 groups of 4
     - 112 or 128
     - +35.9 or +38.5 um2
     - over the start bound alone
     - 1.14 to 1.40 mW
   * - ``gadwall_ihp``
     - 4 groups of 8, below the row gate
     - 64
     - +5,435 um2
     - 5,443 um2
     - 6.10 mW, 6.62 mW
   * - ``gadwall_ihp``
     - 8 groups of 4, replacing
     - 112
     - +4,590 um2
     - 2,371 um2
     - 5.14 to 7.20 mW, 6.92 mW
   * - ``gadwall_ihp``
     - 8 groups of 4, below the row gate
     - 128
     - +6,477 um2
     - -4,567 um2
     - 7.32 mW, 6.95 mW
   * - ``gadwall_asap7_fast``
     - 8 groups of 4, below the row gate
     - 128
     - +53.6 um2
     - 271.6 um2
     - 1.60 mW, 1.83 mW

The routed figures are the tree stage plus release-5's growth after it, not routed layouts. On ``gadwall_asap7`` the layout itself scatters by about 15 um2 at the tree stage, which is as large as the budget being judged. No grouping of 4 or 8 fits ``gadwall_asap7`` beside its spares, and 2 groups fit only inside that scatter. On ``gadwall_asap7`` the gates therefore give way to the spares: its design file keeps the row gate alone, and the level meets its power goal without them. IHP takes 4 groups below the kept row gate, within 0.9 mW of 8 groups and with 5,443 um2 left after routing, because below kept row gates the tree builder balanced the deeper branches of 8 groups with 146 large buffers, which alone overrun the routed bound. The grade has room for every grouping and takes 8 groups below the kept row gate. The speed grade's wrapper rule lets each level's design file select its row bank in this way. In the RTL the row bank takes a clock for each bin from the module ``gadwall_bank_gates``, which has three implementations (the row gate alone, and 4 or 8 group gates below it), and each level's design file names one of them.

Timing of the group enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An enable is timed at its gate's clock pin, which the tree reaches earlier than the flops behind it: 94 to 131 ps on ``gadwall_asap7``, 91 to 125 ps on the grade and 0.76 to 0.87 ns on IHP for the row gates of release-5. A group gate below a kept row gate is reached 60 to 80 ps (ASAP7) and 0.5 ns (IHP) after the row gate, which gives its enable that much more time. The enables start at the row slices' ``set_valid`` and ``set_bin`` registers of both lanes and at the bank's ``clear`` register, in the same cycle as the row gate's, so no stage is added. The worst at the tree stage of gating-1 are:

.. list-table::
   :header-rows: 1

   * - level, grouping
     - worst enable setup, slow corner
     - hold, fast corner
     - from, depth
   * - ``gadwall_asap7``, row gate
     - +372 ps at 0.943 ns
     - +115 ps
     - ``clear`` or ``set_bin``, 2 to 5 cells
   * - ``gadwall_asap7_fast``, 8 below the row gate
     - +271 ps at 0.833 ns
     - +73 ps
     - ``clear``, up to 7 cells
   * - ``gadwall_ihp``, 4 below the row gate
     - +1.209 ns at 5.714 ns
     - +0.435 ns
     - ``clear``, up to 14 cells

The depth counts the buffers of the ``clear`` net, which reaches the 192 flops and every gate of a row across its band. At placement, with ideal clocks less the early arrival, the far group gates of IHP's 4 groups read -0.260 ns before the tree stage buffers that net. A clear register per half row, 3 to 7 flops a row, would take that path out of repair if sign-off is tight. A group enable is a compare, an AND and an OR of register outputs, more than the one gate that section Speed grade allows an enable, so that rule is widened for group gates with the slack above.

Place of the gates
~~~~~~~~~~~~~~~~~~

The mask flops keep their names, so the slice plan places them before global placement as now, and all 3,072 stay in their slices in every trial, after placement and after the tree stage. The tree stage moves each gate to the median of its loads. On the grade all 128 group gates then sit inside their group's slices. On IHP 54 of 64 do, and the rest lie within 38 um. A kept row gate moves to the median of its group gates, after they have moved. One group of each row straddles the fold of the slice plan at bin 23, and its leaves are the long ones. In the release layouts the grade's group gates drive their 24 flops through one leaf each, up to 47 um long across the fold and 20 um elsewhere. On IHP the kit's fanout limit of 8 puts six to eight leaves under each group gate of 48 flops (at least six are needed, not the three that the trial's count gave), up to 85 um long across the fold and 75 um elsewhere.

Verification of the gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

The gating is proved equal at the outputs to release 1.3's RTL with the release defines at 1.3, in two ways. The accumulator proof of the clock-gating proofs compares all 3,072 mask outputs with release 1.0's accumulator (unchanged since) in every cycle after a reset from any start state, with a nested gate folded as the AND of both enables. In gating-1 it proved 4 replacing groups in 417 s and 8 groups below the row gate in 424 s, and gave counterexamples for a removed clear term, a removed lane term and wrong bin bits. The whole design is compared with release 1.3's patched RTL by the roll-in script in reset mode (registers free, every output after a 16-cycle reset), which proved every trial in about 10 s and failed on each planted gating fault. A register-by-register proof from the first frame cannot serve here, since the group gates have no counterpart in release 1.3, so only ``gadwall_asap7`` takes it. On the landed RTL the accumulator proof passed for each of the three implementations (gating-proofs-2) and the roll-in proof on every level (rollin-2).

Sign-off's mutants that only keep a group gate open change no output, because a group's set bits are zero unless a set hits it. Sign-off replaces such a mutant when its own proof shows that, and one still undecided after about a minute counts as a survivor. The accumulator proof took 452 s to prove one such mutant, so some may stay survivors, which the bars allow for within their margin. A mutant that closes a gate or drops a term is caught by the bench's group tests.

Spare cells in the base layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 places its spares on a grid of tiles over the core L, one group at the centre of each tile (of its part in the L where the notch cuts it). A half group keeps every function of release 1.3's mix at half its count: two NAND2, two NOR2, two inverters, one each of buffer, AND-OR, OR-AND, AO22 or multiplexer, exclusive OR and flop, and a spare tie-high and tie-low, with their input ties (18 cells and 1.58 um2 on ASAP7, 31 cells and 318 um2 on IHP). A fix that needs more takes the rest from the next group, one pitch away. The groups go into free sites at the end of the placement stage, after detailed placement. Fixed before global placement, each spare flop is an unclocked register to the placement's own setup check, which stops the run, and the groups gave global placement another start and so another placement (up to 0.23 ns of setup at placement on IHP). After detailed placement nothing else moves. Names, ties, open outputs and the exemptions of our checks are release 1.3's, and the flops are left free of don't-touch so that the tree builder runs.

.. list-table:: Spare grid (spares-1, reach from every register to its nearest group)
   :header-rows: 1

   * - level
     - pitch
     - groups, cells, area
     - reach, worst / 95%
     - release 1.3
   * - ``gadwall_asap7`` and ``gadwall_asap7_fast``
     - 40 um (3 x 3 tiles)
     - 8, 144, 12.6 um2
     - 22.2 / 18.7 um
     - 18.8 um2, 39.4 / 29.7 um (44.1 um on the grade)
   * - ``gadwall_ihp``
     - 300 um (5 x 4 tiles)
     - 18, 558, 5,715 um2
     - 180 / 151 um
     - 4,445 um2, 522 / 385 um

Both ASAP7 grades keep one grid. Spares are not in the abstract, so the grade could have its own, but the 40 um grid fits both. On ``gadwall_asap7`` the grid takes 12.6 of the 35.8 um2 of routed room that release-5 left. The release layout of ``gadwall_asap7`` stood at 65.3% of the L after the tree stage and 65.7% after routing, spares included, so the 40 um grid stays. The RTL of release 2.0, routed as it stands in spares-1, ended at 65.69% of the L and at 65.87% with the grid, which leaves about 9 um2 below the bound, less than any grouping of 4 or 8 needs. If more room is needed, a 50 um grid (9.45 um2, reach 26.7 um) still beats release 1.3. IHP's grid with 4 groups below the row gates leaves about 4,200 um2 below the routed bound.

IHP clock tree
~~~~~~~~~~~~~~

The clock-tree record traced release 1.2's 9.09 mW of IHP clock network power, against release 1.1's 8.51 mW, to a placement moved by a density cap and the tie change. The RTL of release 2.0 built as it stands gave 9.26 mW, with both lane gates one level deeper. Over seven trees on the same flow the clock power ranged from 8.61 to 9.61 mW, and it followed how many of the 1,000 leaf drivers the builder sized up to buf_8 (73 to 524). Release 2.0 therefore fixes the leaf buffer of IHP at buf_4, which drives its eight flops with room to spare (``clock_leaf_buffer`` in the IHP clock settings). Three trees on two placements then drew 8.51, 8.45 and 8.44 mW, with both lane gates back at level 2, ``cfg_clk``'s tree down from 0.25 to 0.16 mW, 34.46 mW in all against 35.25 mW, and a port skew of 0.060 ns against 0.3 ns (spares-1, sign-off's power step on each layout). With 4 groups below the row gates the clock network is expected at about 7.0 to 7.6 mW, an estimate from the row's open edges, not from a layout. Replacing the row gates on IHP would cost about 2 mW of that, which is one more reason to keep them. On ``gadwall_asap7`` BUFx4 leaves saved 0.077 mW of clock network power on one layout, but lost 0.6 ps of routed hold and added 0.4 um2, so the ASAP7 levels keep the builder's own leaves.

Power goals
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - grouping
     - release 1.3
     - expected, estimate / trial tree
     - proposed goal
     - margin
   * - ``gadwall_asap7``
     - row gate
     - 7.46 mW
     - 7.46 mW
     - 7.87 mW, as now
     - 0.41 mW
   * - ``gadwall_ihp``
     - 4 groups below the row gate
     - 35.13 mW
     - 29.03 / 28.51 mW
     - 30.5 mW
     - 1.47 mW
   * - ``gadwall_asap7_fast``
     - 8 groups below the row gate
     - 8.53 mW
     - 6.93 / 6.70 mW
     - 7.3 mW
     - 0.37 mW

The margin of about 5% covers a tree that comes out differently on a moved placement, which cost 0.58 mW of clock network power on IHP between releases 1.1 and 1.2. The IHP clock-tree change is not counted in the estimate.

The goals in the sign-off configurations do not rest on these tree-stage figures. They are set at least 10% below release 1.3 on the gated levels, 31.6 mW on ``gadwall_ihp`` and 7.68 mW on ``gadwall_asap7_fast``, and stay at 7.87 mW on ``gadwall_asap7``. The release layouts drew 28.74, 6.83 and 7.57 mW at the workload, within the plan's margin of its estimate.

Release 1.3: the register as an ECO
-----------------------------------

This section records how release 1.3 (commit 28c6aa6) brought in the identification register. The register went in as a functional ECO on the layouts signed off in release 1.2, and the same ECO round placed spare cells for later metal-only fixes. The release 1.2 levels stayed as they were and were rebuilt unchanged. The ECO levels ``gadwall_asap7_eco``, ``gadwall_ihp_eco`` and ``gadwall_asap7_fast_eco`` started from their final databases. Block code, kit and grade were as in section Identification register, and the release field read 1.3 (0x48540013, 0x48541013 and 0x48540113). The ECO levels, their patches and the round are kept at that commit for a later change and build from there. Release 2.0 has the register in its RTL and is built on the three base levels.

The ECO and what stays frozen
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The statement of work asked that the frozen design's RTL and scripts stay as they were, so that the build still made its database. At commit 28c6aa6, ``rtl/``, ``tb/``, ``constraints/``, ``designs/``, ``flow/`` and the three release 1.2 sign-off configurations therefore keep their release 1.2 content, and ``make`` there builds and signs off the release 1.2 levels bit for bit. Everything new of release 1.3 is in that commit's ``eco/``:

* ``rtl.patch`` and ``tb.patch``, which the build applies to a copy of ``rtl/`` and ``tb/`` in the build folder. The ECO levels' design files name that copy, and synthesis of the copy gives each ECO level's reference netlist.
* one hand-written netlist patch per level (``eco/LEVEL/patch.tcl``), with one comment per change, written from the register's definition above. It decodes word 14 from the address register and takes the read's address transfer from the slave's own ``arready`` term (the read phase masked by the reset) and ``s_axi_arvalid``, so the select is low in reset. It then adds one OR term into each read data bit that is 1 in ``ID``, one AND-OR term with its tie for each release bit, and a term that clears the read error. It changes no register and no other logic, and no existing net gets more loads than the kit's fanout limit allows. Synthesizing the patched RTL and copying the read multiplexer's cone would have replaced a few hundred cells of the signed-off slave for no gain.
* the ECO round, a script of OpenROAD commands that the router runs on the frozen level's final database.
* for each level, the SHA-256 of the release 1.2 final DEF that the round starts from. The build refuses to start the round from any other layout, so a frozen level that did not rebuild bit for bit stops the ECO instead of passing unseen.
* the spare-cell islands, placed by the same round.

The round first removes the filler cells and then locks every other cell of the start. It places each new cell at the mean position of the cells that it connects to and legalizes only the new cells, into the free sites. Only the nets whose pins changed lose their wires, and the router routes them and the spare cells' tie nets incrementally. The router then checks the whole block for rule and antenna faults. Timing is repaired only where a new path or a new net misses, with every start cell and start net marked don't-touch, so that a repair can only size or buffer what the patch added. The filler cells go back last, with the frozen flow's cells and names, so that they differ from the start only where a new cell now stands. The round saves its database, DEF, netlist and GDS as every stage does.

Each ECO level has its own sign-off configuration. It includes the level's locked limits, which equal those of its frozen level, takes ``files.synth`` from the synthesis of the patched RTL, and compares the final layout with the frozen level's final DEF through ``[frozen]``. The ports, pins, pin order, outline, clock tree and placement of the start must be unchanged. The only exceptions are filler cells that give way to new cells and the spare cells, each listed with its reason. The goals bound the cells added, removed and resized and the nets rerouted by what the patch and the spares need, and keep the frozen level's power goal (7.87, 38.9 and 8.91 mW).

Equivalence is proved against the synthesis of the patched RTL, and the RTL check compares the final netlist with the patched RTL. The testbench runs on the final netlist. Because the patch adds no register, the scan chains, their order and the clock tree are release 1.2's, and the scan shift check runs on the ECO levels' final netlists unchanged. Every release 1.2 target applies to the ECO levels, with the utilization bounds of their frozen levels.

The new read path runs on ``cfg_clk`` from the address register ``word``, the read phase flop and ``s_axi_arvalid`` through three or four gates (decode, select, a buffer for the release bits, the OR or AND-OR term) to the read data and response flops. From the flops it has nearly the whole period of 1.886 ns (1.666 ns on the grade, 11.43 ns on IHP). From ``s_axi_arvalid`` it has the period less the 50% input delay and the flop's setup, about 0.9, 0.8 and 5.5 ns, which the existing read multiplexer already meets with more gates. Hold is timed on the new paths as paths of their own. The shortest runs from ``s_axi_arvalid`` with no input delay at the fast corner, through the port buffer and three gates.

Spare cells
~~~~~~~~~~~

A metal-only fix reconnects cells that are already placed, so each ECO level of release 1.3 carries islands of unused cells where a fix is likely to be needed. The islands follow the data flow. Each island sits at the centre of the registers of the units that it serves, found by name in the start layout. Global placement spread the scanner's and the peak finder's registers between the accumulator's row bands, so their island lies near the middle of the die rather than at the south edge:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - island
     - units
   * - ``slices``
     - the row slices of the west column
   * - ``fronts``
     - the input stage and both lane front ends, by the hit pins
   * - ``grid_west``
     - the accumulator bins of the west arm
   * - ``grid_east``
     - the accumulator bins of the east arm, under the notch
   * - ``band``
     - the row scanner and the peak finder
   * - ``queue``
     - the candidate queue at the east end of the band
   * - ``slave``
     - the configuration slave and the core control with the status counters

The mix covers what a typical late fix needs. Two-input NAND and NOR and an inverter make any small term, a buffer mends a long wire or a slew, AND-OR and OR-AND gates add a term to an existing cone (as the ``ID`` patch does), a multiplexer selects between an old and a new value, an exclusive OR flips a condition, a flop delays a signal by one cycle, and a tie-high and a tie-low cell give a new constant or flip a release bit. ASAP7 has no multiplexer cell, so a two-by-two AND-OR (AO22) stands in, and IHP has no non-inverting OR-AND, so its OR-AND-invert (o21ai) stands in.

.. list-table:: Cells per island
   :header-rows: 1
   :widths: 30 35 35

   * - function
     - ASAP7
     - IHP
   * - two-input NAND
     - 4 NAND2x1
     - 8 nand2_1
   * - two-input NOR
     - 4 NOR2x1
     - 8 nor2_1
   * - inverter
     - 4 INVx2
     - 8 inv_1
   * - buffer
     - 2 BUFx2
     - 4 buf_2
   * - AND-OR
     - 2 AO21x1
     - 4 a21o_1
   * - OR-AND
     - 2 OA21x2
     - 4 o21ai_1
   * - multiplexer
     - 2 AO22x1
     - 4 mux2_1
   * - exclusive OR
     - 2 XOR2x2
     - 4 xor2_1
   * - flop
     - 1 DFFHQNx1
     - 2 dfrbp_1
   * - spare tie-high and tie-low
     - 1 and 1
     - 2 and 2

On ASAP7 the budget is area. ``gadwall_asap7`` routed at 65.5% of its 7,468.9 um2 L against a bound of 66%, which leaves about 37 um2, and the seven islands take about 19 um2, counted after the patch. On IHP the budget is about 1% of the cells, about 60 cells an island. Every spare input is tied low, to tie cells of its own island that drive at most eight inputs each, the kit's fanout limit on IHP. Outputs stay open. The spare flops' clock pins are tied low as well, so they are on no clock net and on no scan chain. Every spare cell, its input ties included, is named with the prefix ``spare_`` and its island, and is marked don't-touch so that no repair uses or removes it. Sign-off's comparison with the start counts the spare flops as changes of the clock tree, since they are new flops, so the ECO configurations list ``spare_*`` as their one exception, with its reason.

A metal-only fix takes the cells it needs from the nearest island. It disconnects their inputs from the island's input ties, wires them into the logic on the upper layers and leaves the base layers as they are. A new register stage uses the island's flop, whose clock pin is then joined to the nearest leaf net of its domain, and the fix is timed at both corners before it is drawn. The release field changes the same way. Going from 1.3 to 1.4 (0x13 to 0x14), bit 2 takes bit 1's tie-high, bit 1 takes bit 2's tie-low, and bit 0 takes the slave island's spare tie-low, so that the change reuses the ties that it frees.

On ``gadwall_asap7_fast_eco`` the same islands take the grade from 66.2% to about 66.5% of the L, within its bound of 70%.

A spare flop is not a functional register, so our own checks exempt the prefix ``spare_`` from three rules: the scan rule (every flop but the synchronizers' is on a chain), the clock rule (every register pin is on a clock tree within the slew limit) and the tie rule (no buffer or inverter behind a tie cell). Each check still fails on a functional flop off the chains, on an unclocked functional register and on a repair buffer behind a tie.
