GADWALL-HTF interface
=====================

The macro has two clock domains. The core runs on ``clk`` and takes hits on two lanes and sends candidates on one output. The configuration side runs on ``cfg_clk`` and holds an AXI4-Lite slave with the register file and the status readout. This document gives everything that can be seen at the ports and registers. The reasoning behind it is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``hit_lane0``, ``hit_lane1``
     - in
     - 16
     - clk
     - hit word {valid[15], layer[14:12], strip[11:0]}
   * - ``hit_eor``
     - in
     - 1
     - clk
     - end of region, high in the cycle that carries the region's last hits
   * - ``hit_tag``
     - in
     - 6
     - clk
     - region tag, read in the cycle of ``hit_eor``
   * - ``cand_valid``
     - out
     - 1
     - clk
     - candidate strobe
   * - ``cand_data``
     - out
     - 32
     - clk
     - candidate word
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``
     - in, out, in
     -
     - cfg_clk
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - cfg_clk
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - cfg_clk
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``
     - in, out, in
     -
     - cfg_clk
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - cfg_clk
     - read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode; it only bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, seven chains on ``clk`` (bits 6:0) and one on ``cfg_clk`` (bit 7)
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, as ``scan_in``

In functional use ``scan_en`` and ``scan_mode`` are held low. Both reset ports are sampled by their own clock, so both clocks must run while either reset is asserted. Outside a reset, ``cfg_clk`` may stop while no AXI access is open.

Hits and regions
----------------

A hit is accepted when its valid bit is set, its layer is 0 to 5 and the core is accepting regions. A region is the set of hits that arrive from the end of the previous region up to and including the cycle in which ``hit_eor`` is high. ``hit_tag`` is read in that cycle. Hits in the cycle of ``hit_eor`` belong to the region that it ends.

The lanes have no back-pressure. The region contract is one region every 40 cycles at most, with its hits in its first 20 cycles. Only one rule is enforced: the 20 cycles after an ``hit_eor`` form the framing window. Any valid hit or ``hit_eor`` that arrives in cycles 1 to 20 after an ``hit_eor`` is dropped and counted as a framing error, one count for each valid hit and one for the ``hit_eor``. A dropped ``hit_eor`` neither ends a region nor starts a new window. A region may last longer than 20 cycles.

A valid hit with layer 6 or 7 is dropped and counted in DROPPED. Such a hit inside the framing window counts as a framing error only.

The two lanes are equal. Two hits that reach the same bin in the same or different cycles merge by OR into its layer mask, whatever lane they came on.

The core accepts hits only when it is enabled and synchronized to the region boundaries. After a core reset (once its configuration reload is done) and after every commit that turns the enable from 0 to 1, the core discards every hit up to and including the next ``hit_eor``. That ``hit_eor`` starts a framing window, but its region is not scanned and emits nothing. While the active enable is 0, every hit and ``hit_eor`` is discarded and no framing window starts. Discarded hits and ``hit_eor`` are never counted, even inside a framing window that is still running.

A commit that turns the enable from 1 to 0 inside a framing window cuts the counting at the load. Words that the core judges before the load still count as framing errors, and words judged after it are discarded without a count. The core judges a port word in the cycle after its port register takes it. A commit that has waited for an open region loads two cycles after that region's ``hit_eor`` is judged, so in the window that this ``hit_eor`` opens, valid hits and ``hit_eor`` at the ports 1 and 2 cycles after it are counted and those from cycle 3 on are not. A commit that arrives while no region is open loads within a few cycles of the request, and the window is cut wherever the load falls.

Candidates
----------

For each region the core sends up to eight candidates, one per cycle in consecutive cycles, in raster order (increasing row, then increasing bin). A region with no peak sends nothing. ``cand_data`` is meaningful only while ``cand_valid`` is high and reads zero otherwise.

.. list-table:: Candidate word
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 3:0
     - row
     - slope row of the peak
   * - 8:4
     - bin
     - intercept bin of the peak
   * - 14:9
     - mask
     - layer mask of the bin, bit n for layer n
   * - 17:15
     - count
     - number of bits set in mask
   * - 23:18
     - tag
     - the region's ``hit_tag``
   * - 24
     - overflow
     - the region found more than eight peaks; set on all of its candidates
   * - 25
     - last
     - the region's final candidate
   * - 28:26
     - sequence
     - release 2.1 and later: the candidate's place in its region, 0 for the first and one more for each next, so the last of n candidates carries n - 1. Release 2.0: zero
   * - 31:29
     -
     - zero

When a region finds more than eight peaks, the first eight in raster order are sent. The last candidate of a region leaves the output port at most 36 cycles after the cycle that carries the region's last hits and ``hit_eor``. The pipeline as built, with its latency for each ``ROWS`` value, is given in the specification, section Pipeline.

Registers
---------

The register file is on ``cfg_clk``. Addresses are byte addresses and every register is one 32-bit word. Address bits 1:0 are ignored. Bits not listed read as zero and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 50 16

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x00 + 4n, n = 0 to 5
     - LAYER0 to LAYER5
     - RW
     - base[13:0], step[29:16], both two's complement
     - 0
   * - 0x18
     - SCAN
     - RW
     - shift[2:0], threshold[10:8]
     - 0
   * - 0x1C
     - CONTROL
     - RW
     - enable[0], commit[1] (write 1 to commit, reads 0)
     - 0
   * - 0x20
     - STATUS
     - RO
     - commit_pending[0], core_ready[1]
     - 0
   * - 0x24
     - REGIONS
     - RO
     - regions scanned
     - 0
   * - 0x28
     - CANDIDATES
     - RO
     - candidates sent
     - 0
   * - 0x2C
     - OVERFLOWS
     - RO
     - regions that found more than eight peaks
     - 0
   * - 0x30
     - DROPPED
     - RO
     - valid hits with layer 6 or 7 dropped outside a framing window
     - 0
   * - 0x34
     - FRAMING
     - RO
     - framing errors
     - 0
   * - 0x38
     - ID
     - RO
     - block code[31:16], kit[15:12], grade[11:8], release major[7:4], release minor[3:0]
     - the level's constant

``ID`` gives block code 0x4854, kit 0 for ASAP7 and 1 for IHP SG13G2, grade 0 for the kit's base clock and 1 for the 1.2 GHz grade, and the release. Release 2.2 reads 0x48540022 on ``gadwall_asap7``, 0x48541022 on ``gadwall_ihp`` and 0x48540122 on ``gadwall_asap7_fast``. Release 2.1 read 0x48540021, 0x48541021 and 0x48540121, and release 2.0 reads 0x48540020, 0x48541020 and 0x48540120 on the same levels. Release 1.3, where the register first came in on the ECO levels, read 0x48540013, 0x48541013 and 0x48540113, and releases up to 1.2 answer SLVERR at 0x38. The register reads the same in every state of the core, in and out of a core reset and with the core clock stopped.

A write to SCAN with a shift above 4 stores 4. The registers from 0x00 to 0x1C are staging registers. They take effect in the core only through a commit. Writes honour ``s_axi_wstrb`` byte by byte.

REGIONS counts every accepted ``hit_eor``, including regions without peaks and without hits. CANDIDATES counts every cycle with ``cand_valid`` high. The counters live in the core, are 32 bits wide, wrap, and are cleared by a core reset only. A counter read returns a value taken in the core during the read, so it may lag an event by a few ``clk`` cycles. While the core clock is stopped a commit stays pending.

STATUS.core_ready is 1 when the core is out of reset and has loaded its configuration. STATUS.commit_pending is 1 from a commit until the core has loaded it and the handshake is idle again, and also while the core reloads after its reset.

AXI4-Lite behaviour
-------------------

The slave serves one transaction at a time. A write is taken when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high. ``s_axi_awready`` and ``s_axi_wready`` rise together for one cycle, and the response is held on the B channel until ``s_axi_bready``. A read is taken on ``s_axi_arvalid`` and its data is held on the R channel until ``s_axi_rready``. The slave chooses at each rising edge at which it is idle. A write whose address and data are both valid at that edge goes before a read, and the read then returns the value just written. A read chosen alone at an earlier edge is served first.

.. list-table:: Responses
   :header-rows: 1
   :widths: 50 15 35

   * - access
     - response
     - effect
   * - read or write of 0x00 to 0x1C
     - OKAY
     - as the register table
   * - read of STATUS or ID
     - OKAY
     - ``s_axi_rvalid`` high at edge 0, in every state of the core
   * - read of a counter with the core ready
     - OKAY
     - data from the core, ``s_axi_rvalid`` high by edge 16
   * - read of a counter while STATUS.core_ready is 0
     - SLVERR
     - rdata 0, ``s_axi_rvalid`` high at edge 0
   * - read of a counter with no acknowledgement from the core by edge 16 (core clock stopped)
     - SLVERR
     - rdata 0, ``s_axi_rvalid`` high at exactly edge 16
   * - write with commit = 1 while STATUS.commit_pending is 1
     - SLVERR
     - the whole write is ignored
   * - write of 0x20 to 0x34
     - SLVERR
     - none
   * - write of ID, with any ``s_axi_wstrb``
     - SLVERR
     - none
   * - any access to 0x3C to 0xFC
     - SLVERR
     - none, rdata 0

Every write, and every read other than a counter read, raises its valid at edge 0.

The edges in the table count rising edges of ``cfg_clk`` from the one that completes the read address transfer (edge 0). ``s_axi_rvalid`` is raised at an edge and is first seen high at the next one, so a register read can complete its data transfer at edge 1 and a timed-out counter read at edge 17. The time-out counts from the address transfer even when the previous snapshot has not yet returned to idle.

Configuration reset during an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Here edge 1 is the first rising edge of ``cfg_clk`` that samples ``cfg_rst_n`` low, and rise edge 1 is the first that samples it high again. ``s_axi_bvalid`` and ``s_axi_rvalid`` are cleared by the port itself, as an asynchronous clear would clear them, so they are low at every edge that samples ``cfg_rst_n`` low, and a response that is still held when the port falls is lost. The rest of the slave's reset passes a two-flop synchronizer, so at edges 1 and 2 the slave still works as without the reset, with both valids held low. The reset acts at edge 3 and ends at rise edge 3. No channel takes a transfer at edge 3, at rise edge 3 or between them, so ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low at each of those edges. Both valids stay low until the first access after the reset raises one. The first transfer after the reset can complete at rise edge 4. In scan mode the reset comes straight from the port, so it acts at edge 1 and ends at rise edge 1, and the first transfer can complete at rise edge 2. Releases up to 2.1 clear the two valids only with the rest of the slave, so there they may still be high at edges 1 to 3.

An access that is in flight when ``cfg_rst_n`` falls ends in one of these ways:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - what the master sees
   * - response taken at edge 0 or earlier
     - the normal response
   * - response not taken by edge 0, or address and data taken at edge 1 or 2
     - no response, the access is lost. A write to a staging register is cleared by the reset.
   * - valid first sampled high at edge 2 or later and held
     - taken at rise edge 4 and answered as after any reset

An access has no other outcome, so a master that is not reset together with the slave must give up every access whose response it has not taken by edge 0.

Commit
------

A write to CONTROL with ``s_axi_wstrb[0]`` set and commit = 1 first stores its enable bit, then copies all staging registers into the hold register and sends a request to the core. The write answers OKAY at once. The core loads the new configuration only while no region is open. A region opens when its first accepted hit enters the core and closes when its ``hit_eor`` has passed the row-value generator, about four cycles later. When no region is open the core loads at the third ``clk`` edge after the write's address transfer, or the fourth where its synchronizer takes the request an edge late, and at the 2:1 ratio STATUS.commit_pending reads 0 by edge 10 after it. The threshold is taken from the configuration in force when a region's ``hit_eor`` is accepted, and stays with that region. Every region is therefore judged wholly under one configuration, the old one or the new one.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - both lanes, or two cycles, set the same bin
     - the layer bits merge by OR, so the result does not depend on lane or order
   * - a commit arrives as a region opens
     - the load happens either before the first hit of that region is looked up, and the region uses the new configuration, or after the region closes, and it uses the old one; which one is free
   * - an AXI read and a write to one register are both valid at an edge at which the slave is idle
     - the write goes first and the read returns the new value
   * - an AXI read and a write of ID are both valid at an edge at which the slave is idle
     - the write goes first and answers SLVERR, then the read answers OKAY with the unchanged value
   * - a read of ID during a core reset, or with the core clock stopped
     - OKAY with the level's value, as at any other time
   * - a counter read during a core reset, or before the reload after it has finished
     - SLVERR with rdata 0
   * - a counter read that is under way when a core reset starts
     - SLVERR with rdata 0, or OKAY with the value from before the reset; which one is free. Either answer comes by edge 16.
   * - a counter read while an event is counted in the core
     - the value before or after the event; which one is free
   * - a commit while one is pending
     - SLVERR, the write has no effect, and the pending commit completes unchanged
   * - a configuration reset while a commit is pending
     - the core either loads the committed configuration or keeps its old one; which one is free. It never loads a mixture or the reset values because of this reset
   * - a core reset while a commit is pending
     - the core reloads from the hold register after the reset, which holds the last commit; STATUS.commit_pending stays 1 until that load
   * - a commit turns the enable from 1 to 0 inside a framing window
     - the hits and ``hit_eor`` judged before the load count as framing errors, later ones are discarded without a count. When the commit waited for the region whose ``hit_eor`` opened the window, cycles 1 and 2 of the window count and cycles 3 to 20 do not
   * - an AXI access in flight when ``cfg_rst_n`` falls
     - as in section Configuration reset during an access: answered if its response is taken by edge 0, taken at rise edge 4 if its valid is first sampled high at edge 2 or later and held, lost otherwise
   * - a hit or ``hit_eor`` in the cycle in which ``rst_n`` rises, or in the cycle after it
     - discarded in functional mode, because the core is still in reset. In scan mode the core leaves reset in the cycle in which ``rst_n`` rises, and the rule of the next row applies from that cycle on
   * - a ``hit_eor`` in the first cycle in which the core is out of reset, after a core reset of the minimum length with the configuration side idle
     - it is the region boundary: the reload is done at that edge, the ``hit_eor`` opens a framing window, and hits after the window are taken

Resets
------

Each reset is sampled by a two-flop synchronizer, so it takes effect on the third edge of its clock after the port falls, and ends the same way after the port rises. Until then the logic behind it runs on, so in the first two cycles after the port falls candidates may still appear as they would without the reset, including the first candidate of a region whose drain falls due then. The two AXI response valids are the exception: ``cfg_rst_n`` clears them at once (section Configuration reset during an access).

``rst_n`` resets the core alone. The region in flight, the candidates not yet sent and the counters are lost, the core's configuration returns to the reset values, and the core then reloads the last committed configuration from the configuration side. Hits are accepted again only from the region after the first ``hit_eor`` that follows that reload.

The reload takes no time of its own when the configuration side is idle. A core reset of the minimum length, with ``cfg_rst_n`` high and no commit pending, ends with the reload request already seen by the core, so the core loads at the first edge at which it is out of reset, and the port word of that cycle is judged with the loaded configuration. That edge comes two ``clk`` cycles after ``rst_n`` rises in functional mode, and in the same cycle in scan mode.

``cfg_rst_n`` resets the configuration side alone. The staging and hold registers return to their reset values and a pending request is withdrawn. The core keeps running on its own copy, and this reset never makes it load a configuration. After a configuration reset, the last committed configuration is the reset values, so a later core reset reloads those.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - ``clk`` cycles
     - ``cfg_clk`` cycles
   * - ``rst_n``
     - 16
     - 8
   * - ``cfg_rst_n``
     - 16
     - 8

A reset must be held for both figures of its row, with both clocks running. Shorter pulses are not supported. The derivation is in the specification, section Resets.
