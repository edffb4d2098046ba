GADWALL-HTF integration notes
=============================

GADWALL-HTF is a flat hard macro with two clock domains, an L-shaped outline and its pins on three edges. The ASAP7 macro ``gadwall_asap7`` is placed twelve times in the Level-1 muon trigger processor, one per sector, with the link receiver in its notch. The IHP macro ``gadwall_ihp`` is the single engine of the on-chamber trigger chip, with the readout serializer in its notch. Both are built from the same RTL and share their port list, pin plan and budgets. The behaviour at the ports is given in the interface document, and the reasons behind the sizes and budgets in the specification.

The current release is 2.2, delivered as the three ECO levels ``gadwall_asap7_eco``, ``gadwall_ihp_eco`` and ``gadwall_asap7_fast_eco`` (section Release 2.2). Release 2.0's levels ``gadwall_asap7``, ``gadwall_ihp`` and ``gadwall_asap7_fast`` build unchanged from the same commit and are the base layers of releases 2.1 and 2.2. All six share the outline, pins, supply straps, budgets, modes, resets and scan ports below.

Every measured figure in these notes (clock arrivals, clock pin loads, port slack, the timing models against the block, static drop and power) comes from the release run of release 2.2, release-8, for all six levels. Those tables are generated from the run's reports by ``scripts/release_figures.py`` and say so in a comment; no table carries an earlier release's figures. Sign-off measured arrivals, drop and power on its own extraction; the port slack and the model comparison come from our view check, on the views' parasitics, since that is how the chip will time the block.

Outline
-------

The die is an L in a 4:3 box, with the northeast corner cut away. The notch is free of pins and of obstructions on every layer, so the neighbour can be placed into it up to the block's edges.

.. list-table::
   :header-rows: 1

   * - figure
     - gadwall_asap7
     - gadwall_ihp
   * - bounding box (LEF SIZE)
     - 110.484 x 82.890 um
     - 1,337.280 x 1,001.700 um
   * - notch, from its inner corner to the box's northeast corner
     - (66.312, 54.000) to (110.484, 82.890) um
     - (802.560, 650.160) to (1,337.280, 1,001.700) um
   * - notch size
     - 44.172 x 28.890 um
     - 534.720 x 351.540 um
   * - area of the L
     - 7,881.9 um2
     - 1,151,578 um2
   * - outline in the LEF
     - obstructions over the L only (the kit's technology LEF has no OVERLAP layer)
     - OVERLAP shapes of the L, and obstructions over it

On ASAP7 a placer that reads only SIZE sees a rectangle, so the link receiver must be placed into the notch by hand, as a fixed instance that may overlap the block's bounding box but not its L.

Pins
----

Signal pins sit on the die edge, 0.084 um deep on ASAP7 and 0.72 um deep on IHP, on the layers below. Their order along each edge is in the LEF. Release 1.2 moved no pin and no supply strap on either level, and the IHP abstract differs from release 1.1's only in the pins' antenna figures.

The pins of release 1.2 hold for every later release on all three levels, so the chip's wiring to the block does not change. The layout copies every signal pin, layer and rectangle, from release 1.2's abstract of the level, kept unchanged in ``footprint/``, and ``make check-footprint`` holds each new abstract equal to it in size, every pin, the supply straps and the obstructions outside the L. Only the antenna figures of a pin may differ, since they follow the new layout's own wiring to it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - ASAP7 layer and stretch
     - IHP layer and stretch
   * - west
     - ``hit_lane0``, ``hit_lane1``, ``hit_eor``, ``hit_tag``
     - 39
     - M4, y = 24.9 to 48.0 um
     - Metal3, y = 301.0 to 701.1 um
   * - east, below the notch
     - ``cand_valid``, ``cand_data``
     - 33
     - M4, y = 4.2 to 10.6 um
     - Metal3, y = 50.7 to 189.5 um
   * - south
     - ``s_axi_*``, ``cfg_clk``, ``cfg_rst_n``
     - 100
     - M5, x = 2.2 to 46.4 um
     - Metal2, x = 27.3 to 561.2 um
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 20
     - M5, x = 50.9 to 105.9 um (``clk`` at 51.1 um)
     - Metal2, x = 615.7 to 1,269.7 um (``clk`` at 633.1 um)

Supply and grid
---------------

The block's grid ends in vertical supply straps on its top supply layer, and these straps are its supply pins. The chip must feed every strap along its length from a grid of its own above the block.

.. list-table::
   :header-rows: 1

   * - figure
     - gadwall_asap7
     - gadwall_ihp
   * - pin layer
     - M9
     - TopMetal1
   * - strap width
     - 1.6 um
     - 2.2 um
   * - ``VSS`` straps
     - 10, x = 2.28 + 10.8 n um
     - 35, x = 12.58 + 37.8 n um
   * - ``VDD`` straps
     - 10, x = 7.68 + 10.8 n um
     - 35, x = 31.48 + 37.8 n um
   * - strap ends, west arm and under the notch
     - y = 1.07 to 81.82 um, and to 53.00 um
     - y = 6.93 to 994.77 um, and to 648.52 um
   * - chip layers over the block
     - Pad, with V9 onto the straps
     - TopMetal2, with TopVia2 onto the straps

On ASAP7 the chip's supply comes down from the Pad layer (bumps or pad straps) through V9 onto each M9 strap. On IHP the chip runs horizontal TopMetal2 straps across the block with a TopVia2 array at each crossing. Every layer below these is blocked over the L: M1 to M9 on ASAP7, Metal1 to TopMetal1 on IHP. The chip may route signals over the block only on Pad and TopMetal2.

Sign-off measures the block's own static drop with every strap held at the rail's voltage along its whole length, so the figure counts the block's grid alone. Drops of the two levels add, and the rest of each limit (2% per rail on ASAP7, 3% on IHP) is the share left to the chip's grid, from the bump to the block's straps.

.. begin figures drop-power
.. Generated by scripts/release_figures.py from release run release-8 of commit 054c174.

.. list-table:: Static drop of the worst supply net at the workload's power, and the power at the bench workload, from sign-off (release-8)
   :header-rows: 1

   * - level
     - static drop
     - power
   * - ``gadwall_asap7``
     - 2.21 mV (0.32%)
     - 7.57 mW
   * - ``gadwall_ihp``
     - 0.42 mV (0.04%)
     - 28.74 mW
   * - ``gadwall_asap7_fast``
     - 2.25 mV (0.32%)
     - 6.83 mW
   * - ``gadwall_asap7_eco``
     - 2.21 mV (0.32%)
     - 7.57 mW
   * - ``gadwall_ihp_eco``
     - 0.42 mV (0.04%)
     - 28.74 mW
   * - ``gadwall_asap7_fast_eco``
     - 2.25 mV (0.32%)
     - 6.84 mW

.. end figures drop-power

Clocks
------

``clk`` and ``cfg_clk`` are asynchronous to each other in every mode, and each enters the block at its own pin on the south edge. The chip's tree drives each pin, and the block's own tree runs from there.

.. list-table::
   :header-rows: 1

   * - clock
     - ASAP7 period
     - IHP period
     - uncertainty, setup and hold (ASAP7 / IHP)
   * - ``clk``, functional
     - 0.943 ns
     - 5.714 ns
     - 28 and 8 ps / 0.17 and 0.05 ns
   * - ``cfg_clk``, functional
     - 1.886 ns
     - 11.428 ns
     - as ``clk``
   * - both, scan shift
     - 10 ns
     - 40 ns
     - as ``clk``

Every port budget counts from the mean arrival of the port's clock at the block's registers, which sits this far after the block's clock pin (the constraints take the register nearest the mean):

.. begin figures arrivals
.. Generated by scripts/release_figures.py from release run release-8 of commit 054c174.

.. list-table:: Mean clock arrival at the registers after the clock pin, slow / typical / fast corner, functional mode, sign-off's extraction (release-8)
   :header-rows: 1

   * - level
     - clock
     - arrival
   * - ``gadwall_asap7``
     - ``clk``
     - 192.3 ps / 140.8 ps / 111.1 ps
   * - ``gadwall_asap7``
     - ``cfg_clk``
     - 115.6 ps / 85.3 ps / 68.1 ps
   * - ``gadwall_ihp``
     - ``clk``
     - 1.522 ns / 0.961 ns / 0.634 ns
   * - ``gadwall_ihp``
     - ``cfg_clk``
     - 0.945 ns / 0.603 ns / 0.408 ns
   * - ``gadwall_asap7_fast``
     - ``clk``
     - 188.3 ps / 138.2 ps / 109.7 ps
   * - ``gadwall_asap7_fast``
     - ``cfg_clk``
     - 110.7 ps / 81.9 ps / 65.6 ps
   * - ``gadwall_asap7_eco``
     - ``clk``
     - 192.3 ps / 140.8 ps / 111.1 ps
   * - ``gadwall_asap7_eco``
     - ``cfg_clk``
     - 115.6 ps / 85.3 ps / 68.1 ps
   * - ``gadwall_ihp_eco``
     - ``clk``
     - 1.522 ns / 0.961 ns / 0.634 ns
   * - ``gadwall_ihp_eco``
     - ``cfg_clk``
     - 0.946 ns / 0.603 ns / 0.409 ns
   * - ``gadwall_asap7_fast_eco``
     - ``clk``
     - 188.3 ps / 138.2 ps / 109.7 ps
   * - ``gadwall_asap7_fast_eco``
     - ``cfg_clk``
     - 110.7 ps / 81.9 ps / 65.6 ps

.. end figures arrivals

The clock pins load the chip's tree as each level's timing model gives it:

.. begin figures pin-loads
.. Generated by scripts/release_figures.py from release run release-8 of commit 054c174.

.. list-table:: Clock pin capacitance at the slow corner, from the level's timing model (release-8)
   :header-rows: 1

   * - level
     - ``clk``
     - ``cfg_clk``
   * - ``gadwall_asap7``
     - 4.6 fF
     - 2.5 fF
   * - ``gadwall_ihp``
     - 0.086 pF
     - 0.026 pF
   * - ``gadwall_asap7_fast``
     - 5.3 fF
     - 2.3 fF
   * - ``gadwall_asap7_eco``
     - 4.6 fF
     - 2.5 fF
   * - ``gadwall_ihp_eco``
     - 0.086 pF
     - 0.026 pF
   * - ``gadwall_asap7_fast_eco``
     - 5.3 fF
     - 2.3 fF

.. end figures pin-loads

Clock gating and power
----------------------

Release 1.1 gates the clocks of the units that idle for part of each region. The block now contains 32 integrated clock gates: the 16 accumulator row gates and the three gates of the configuration crossing, as in release 1.0, and 13 new gates on the hit lanes, the row scanner, the peak finder, the candidate queue, the status counters and the configuration staging registers. Every gate sits inside the block's own tree, so the clock pin loads, arrivals and budgets above already include them, and the chip sees no new pin or mode.

Every gate takes ``scan_en`` as its test enable, so all 32 are open while ``scan_en`` is high in shift. In capture they follow their own enables, so a scan pattern must load the valid bits that it needs. The synchronized reset holds the 13 new gates open, so a reset of the minimum length given under Resets reaches every register behind them. Against release 1.0 the gating of release 1.1 lowered the power at the bench workload by 24% on ASAP7 and 29% on IHP (run record of the power work), and the group gates of release 2.0 took it down further on IHP and the grade. The power of each level at the bench workload is in the table of section Supply and grid.

Port budgets
------------

Every input was timed with the kit's driving cell (``BUFx4_ASAP7_75t_L``, ``sg13g2_buf_4``) and every output into 5 fF or 20 fF. The budget is what the neighbour's path may take, counted from the mean clock arrival above, and the minimum delay is 0 on every port. The budgets are the same shares of the period on every level, so the grade's are shorter (section Speed grade).

.. list-table::
   :header-rows: 1

   * - ports
     - neighbour
     - budget, ASAP7 1.06 GHz / IHP
   * - hits, inputs
     - link decoder
     - 424 ps / 2.57 ns after the edge (45%)
   * - candidates, outputs
     - sector sorter
     - 377 ps / 2.29 ns before the edge (40%)
   * - AXI4-Lite inputs and outputs
     - configuration master
     - 943 ps / 5.7 ns (50% of ``cfg_clk``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, functional
     - tester
     - half the ``clk`` period
   * - ``scan_in[7]``, ``scan_out[7]``, functional
     - tester
     - half the ``cfg_clk`` period
   * - ``scan_in``, ``scan_out``, shift
     - tester
     - 5 ns / 20 ns (half the shift period)
   * - ``rst_n``, ``cfg_rst_n``
     - reset sources
     - asynchronous, wire delay within one period of the port's clock

The block's own slack is what it leaves on top of the budget, worst over the group, setup at the slow corner and hold at the fast one, from the view check of each level's final layout with its views' parasitics. A neighbour that uses less than its budget can spend that slack only after flat timing across both. In shift mode sign-off times the scan ports against the shift budget on every level and finds them met.

.. begin figures port-slack
.. Generated by scripts/release_figures.py from release run release-8 of commit 054c174.

.. list-table:: Block's setup (SS) / hold (FF) slack on top of the budget, worst over the group, view check (release-8)
   :header-rows: 1

   * - ports
     - ``gadwall_asap7``
     - ``gadwall_asap7_fast``
     - ``gadwall_asap7_eco``
     - ``gadwall_asap7_fast_eco``
   * - hits, inputs
     - 342.9 / 7.1 ps
     - 275.5 / 12.0 ps
     - 342.6 / 6.7 ps
     - 273.8 / 12.0 ps
   * - candidates, outputs
     - 341.5 / 30.8 ps
     - 275.5 / 36.0 ps
     - 340.7 / 30.7 ps
     - 273.8 / 36.0 ps
   * - AXI4-Lite inputs
     - 437.5 / 6.6 ps
     - 339.6 / 7.2 ps
     - 437.5 / 6.7 ps
     - 339.4 / 7.2 ps
   * - AXI4-Lite outputs
     - 640.6 / 38.4 ps
     - 412.8 / 43.4 ps
     - 640.4 / 38.6 ps
     - 412.2 / 43.5 ps
   * - ``scan_in[6:0]``, functional
     - 252.7 / 7.5 ps
     - 156.3 / 10.8 ps
     - 252.5 / 7.2 ps
     - 154.6 / 10.8 ps
   * - ``scan_out[6:0]``, functional
     - 139.9 / 45.5 ps
     - 95.0 / 63.2 ps
     - 132.8 / 45.5 ps
     - 101.1 / 63.2 ps
   * - ``scan_in[7]``, functional
     - 751.6 / 25.1 ps
     - 647.6 / 23.8 ps
     - 751.5 / 25.3 ps
     - 647.6 / 23.8 ps
   * - ``scan_out[7]``, functional
     - 677.4 / 81.4 ps
     - 571.7 / 73.5 ps
     - 677.3 / 77.4 ps
     - 571.6 / 73.5 ps

.. list-table:: Block's setup (slow) / hold (fast) slack on top of the budget, worst over the group, view check (release-8)
   :header-rows: 1

   * - ports
     - ``gadwall_ihp``
     - ``gadwall_ihp_eco``
   * - hits, inputs
     - 1.794 / 0.073 ns
     - 1.794 / 0.073 ns
   * - candidates, outputs
     - 2.304 / 0.072 ns
     - 2.317 / 0.079 ns
   * - AXI4-Lite inputs
     - 2.805 / 0.124 ns
     - 2.804 / 0.124 ns
   * - AXI4-Lite outputs
     - 3.842 / 0.126 ns
     - 3.840 / 0.125 ns
   * - ``scan_in[6:0]``, functional
     - 1.485 / 0.084 ns
     - 1.485 / 0.084 ns
   * - ``scan_out[6:0]``, functional
     - 1.025 / 0.209 ns
     - 1.007 / 0.209 ns
   * - ``scan_in[7]``, functional
     - 4.429 / 0.208 ns
     - 4.428 / 0.208 ns
   * - ``scan_out[7]``, functional
     - 4.061 / 0.375 ns
     - 4.062 / 0.391 ns

.. end figures port-slack

Resets
------

Both resets are active low and asynchronous at the pins. Each passes through a two-flop synchronizer in its own clock domain, so both clocks must run while either reset is asserted. Each reset must be held for at least 16 ``clk`` and 8 ``cfg_clk`` cycles, as the specification derives in its section Resets. The chip should release them in this order:

1. Start both clocks and hold ``scan_en`` and ``scan_mode`` low.
2. Assert ``cfg_rst_n`` and ``rst_n`` together, and hold both for at least 16 ``clk`` and 8 ``cfg_clk`` cycles.
3. Release both. The core leaves reset two ``clk`` cycles after ``rst_n`` rises and reloads the last committed configuration, which after a configuration reset is the reset values.
4. Program the layers, shift and threshold over AXI4-Lite and commit with the enable set. The core takes hits from the region after the next ``hit_eor``.

On the release 2.2 levels ``cfg_rst_n`` also clears ``s_axi_bvalid`` and ``s_axi_rvalid`` through one gate each, so both valids are low at every ``cfg_clk`` edge that samples the pin low, as the AXI standard asks of a slave in reset. The pin's fall reaches them without a clock, so this path is timed as data. The block's constraints give it one ``cfg_clk`` period from the pin, of which the outputs' budget takes half, and the timing models carry it as an arc from ``cfg_rst_n`` to each valid. A reset that reaches the pin later in the cycle than the edge may clear the valids only after the master's next edge, so the chip must time its reset source through these arcs to the master.

A reset of one domain alone, and the outcome of requests that meet a reset, are given in the interface document, section Resets. After a core reset of the minimum length with the configuration side idle, the core loads at its first edge out of reset, and a ``hit_eor`` at the port from then on is the region boundary.

Scan
----

The block has eight scan chains, stitched by location. Each runs on one clock, so no chain needs a lockup element.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - inversions along the chain, ASAP7 / IHP
   * - 0, 2, 4
     - ``clk``
     - 862 each
     - 862 (even) / even
   * - 1, 3, 5, 6
     - ``clk``
     - 863 each
     - 863 (odd) / even
   * - 7
     - ``cfg_clk``
     - 419
     - 419 (odd) / even

The lengths and inversions are those of the final chain table of the release layout. Each chain ends on a flop that a reset clears, so that ``scan_out`` is known from the reset on in functional use. Every ASAP7 scan flop has only an inverting output, so chains 1, 3, 5, 6 and 7 come out inverted there. Chains shift at 100 MHz on ASAP7 and 25 MHz on IHP, with both clocks at the shift period.

In functional use ``scan_en`` and ``scan_mode`` must be tied or held low. ``scan_en`` is the shift enable of every scan flop and the test enable of every clock gate, so all gates are open while it is high. ``scan_mode`` only bypasses the reset synchronizers, so that the reset ports reach the flops directly during test. A test holds ``scan_mode`` high throughout and ``scan_en`` high while the chains shift. Sign-off times the functional mode and the shift mode. Capture with ``scan_mode`` high is not timed as a mode of its own.

Views
-----

``make views`` writes every view of a level into ``build/LEVEL/views/`` from the final layout, and ``make update-views`` copies the abstract and the timing models into ``views/LEVEL/``, where sign-off compares them with the ones just built. ``make check-views`` checks them against the floorplan and against the block's own timing at each corner.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``gadwall_htf.gds``
     - merged and filled, as judged by sign-off
   * - abstract
     - ``gadwall_htf.lef``
     - pins, supply straps, obstructions over the L
   * - netlist
     - ``gadwall_htf.v``
     - final, with scan stitched
   * - timing model
     - ``gadwall_htf.CORNER.lib``
     - ASAP7 SS, TT, FF; IHP slow, typ, fast
   * - parasitics
     - ``gadwall_htf.CORNER.spef``
     - the same corners
   * - constraints
     - ``gadwall_htf.func.sdc``, ``gadwall_htf.shift.sdc``
     - as the routed block is timed, budgets against the register nearest the mean arrival at the slow corner

The corners are SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C on ASAP7, and 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C on IHP. Read each corner's model in a session of its own or as its own corner, never with another corner's model loaded for the same instance.

One model holds both modes. It was written from the functional constraints with ``scan_en`` and ``scan_mode`` left free, so it carries every functional arc, the scan ports' arcs (which are the same in both modes), and setup and hold checks on ``scan_en`` and ``scan_mode``. Three things follow for the chip's timing:

* The model's setup and hold checks already carry the block's 5% on-chip variation, but its clock-to-output arcs do not. Derate cell delays at the top by 5% (``set_timing_derate -cell_delay``), which reaches the model's delay arcs and leaves its checks alone, and never derate the model's checks (``-cell_check``).
* The reset pins' setup checks are those of the synchronizer bypass, which the table below gives at the slow corner. In functional mode time both reset pins as asynchronous, with a bound on their wire delay only, except for the arcs from ``cfg_rst_n`` to ``s_axi_bvalid`` and ``s_axi_rvalid`` of the release 2.2 models, which are data paths to the master (section Resets).
* The model reads a little less slack than the block on its outputs and a little more on its inputs, by at most the figures below.

.. begin figures model
.. Generated by scripts/release_figures.py from release run release-8 of commit 054c174.

.. list-table:: Timing model against the block, over every port group and corner (release-8)
   :header-rows: 1

   * - level
     - model reads less slack on outputs, at most
     - model reads more slack on inputs, at most
     - reset pins' setup check in the slow model, largest
     - ``clk`` at the views' reference register, slow corner, early / late
   * - ``gadwall_asap7``
     - 14.3 ps
     - 0.4 ps
     - 551.9 ps
     - 178.3 / 207.5 ps (sign-off's mean 192.3)
   * - ``gadwall_ihp``
     - 0.080 ns
     - 0.008 ns
     - 3.194 ns
     - 1.414 / 1.563 ns (sign-off's mean 1.522)
   * - ``gadwall_asap7_fast``
     - 7.9 ps
     - 0.6 ps
     - 796.5 ps
     - 173.5 / 201.7 ps (sign-off's mean 188.3)
   * - ``gadwall_asap7_eco``
     - 14.3 ps
     - 0.4 ps
     - 563.8 ps
     - 178.1 / 207.8 ps (sign-off's mean 192.3)
   * - ``gadwall_ihp_eco``
     - 0.080 ns
     - 0.008 ns
     - 3.193 ns
     - 1.414 / 1.563 ns (sign-off's mean 1.522)
   * - ``gadwall_asap7_fast_eco``
     - 15.6 ps
     - 0.6 ps
     - 821.4 ps
     - 171.8 / 203.3 ps (sign-off's mean 188.3)

.. end figures model

Speed grade
-----------

``gadwall_asap7_fast`` is a second grade of the ASAP7 macro, closed at 1.2 GHz (``clk`` 0.833 ns, ``cfg_clk`` 1.666 ns) from the same RTL. It has the outline, die area, notch, obstructions and pins of ``gadwall_asap7``: every pin has the same name, layer and rectangle, so a sector processor can place either grade in the same hole with the same wiring. Its LEF differs from ``gadwall_asap7``'s only in its header line, and ``make check-footprint`` compares it with release 1.2's abstracts of both grades in every release run. The supply straps and the grid are those of ``gadwall_asap7`` too.

The grades differ in their timing views and in the layout behind them, so the views must not be mixed. ``views/gadwall_asap7/`` and ``build/gadwall_asap7/views/`` belong to the 1.06 GHz grade, and ``views/gadwall_asap7_fast/`` and ``build/gadwall_asap7_fast/views/`` to the 1.2 GHz grade: GDS, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of both modes. The chip reads the Liberty, SPEF and GDS of the grade that it places.

At the ports, the grade's budgets are the same shares of its shorter periods: hits 375 ps after the edge, candidates 333 ps before it, AXI4-Lite 833 ps, and half of each clock's period on the scan ports in functional mode. Its own slack on top of each budget is in the port slack table of section Port budgets, beside ``gadwall_asap7``'s.

Scan shift at 100 MHz, the resets, the chains' count and clocks, and the reset lengths in cycles are the same as on ``gadwall_asap7``. The chains are stitched for each grade's own placement. Their lengths come out the same (862 or 863 flops on the seven ``clk`` chains, 419 on the ``cfg_clk`` chain), but their flops and order differ, so the tester takes each grade's chain table from its own build (``build/LEVEL/final/chains.tsv``). Its power at the workload and its static drop are in the table of section Supply and grid.

Release 1.3: identification register and spares
-------------------------------------------------

Release 1.3 is delivered as three ECO levels, ``gadwall_asap7_eco``, ``gadwall_ihp_eco`` and ``gadwall_asap7_fast_eco``. Each is its release 1.2 level with a read-only register ``ID`` at 0x38 and seven islands of spare cells, put in by a functional ECO that moved, resized and removed no cell of release 1.2. Outline, pins, supply straps, scan chains, clock tree and port budgets are those of release 1.2, and each ECO level's abstract equals its release 1.2 level's committed one except for the header line (``make check-footprint``). The timing and power at the ports changed by at most a few picoseconds (the run record of the ECO gives the figures).

Software tells the position's macro by ``ID``, which reads OKAY in every state of the core:

.. list-table::
   :header-rows: 1

   * - level
     - ``ID``
     - kit, grade
   * - ``gadwall_asap7_eco``
     - 0x48540013
     - ASAP7, 1.06 GHz
   * - ``gadwall_ihp_eco``
     - 0x48541013
     - IHP SG13G2, 175 MHz
   * - ``gadwall_asap7_fast_eco``
     - 0x48540113
     - ASAP7, 1.2 GHz

The views of release 1.3 are ``views/gadwall_asap7_eco/``, ``views/gadwall_ihp_eco/`` and ``views/gadwall_asap7_fast_eco/`` at commit 28c6aa6, with the full set in ``build/LEVEL_eco/views/`` of a build of that commit. The release 1.2 views in ``views/gadwall_asap7/``, ``views/gadwall_ihp/`` and ``views/gadwall_asap7_fast/`` must not be mixed with them, since the netlists, GDS and parasitics differ. The scan chain tables are unchanged, but the tester should still take each level's from its own build.

The spare islands sit at the centres of the units that they serve. Each ASAP7 island holds four NAND2, four NOR2, four inverters, two buffers, two AO21, two OA21, two AO22 (in place of a multiplexer), two XOR2, one flop and a spare tie-high and tie-low, with six tie-low cells on its inputs (31 cells, 2.68 um2). Each IHP island holds twice that (62 cells, 635 um2, with mux2 in place of AO22 and o21ai in place of OA21). Every spare is named ``spare_ISLAND_FUNCTIONn``, has its inputs tied low and its output open, is on no scan chain and no clock net, and is marked don't-touch.

.. list-table:: Island centres, um from the die's lower left corner
   :header-rows: 1

   * - island
     - units
     - ``gadwall_asap7_eco``
     - ``gadwall_ihp_eco``
   * - ``slices``
     - row slices
     - 22.0, 43.7
     - 357.1, 421.2
   * - ``fronts``
     - input stage, lane front ends
     - 13.2, 29.6
     - 237.5, 375.3
   * - ``grid_west``
     - accumulator, west arm
     - 36.7, 45.9
     - 454.0, 569.6
   * - ``grid_east``
     - accumulator, east arm
     - 87.0, 28.0
     - 1,053.2, 353.8
   * - ``band``
     - row scanner, peak finder
     - 63.6, 47.9
     - 761.1, 552.7
   * - ``queue``
     - candidate queue
     - 80.8, 19.0
     - 944.9, 290.4
   * - ``slave``
     - configuration slave, core control and counters
     - 19.6, 11.0
     - 170.5, 196.4

On ``gadwall_asap7_fast_eco`` the islands lie within a few um of the ``gadwall_asap7_eco`` centres. The ECO round of release 1.3, with its netlist patches, start checksums and spare islands, is kept at commit 28c6aa6 for a later metal-only change of those layouts, and builds from there.

Release 2.0
-----------

Release 2.0 rebuilds the three levels from the RTL, so each has a new netlist, placement, clock tree, GDS and parasitics, and its views replace release 1.2's in ``views/gadwall_asap7/``, ``views/gadwall_ihp/`` and ``views/gadwall_asap7_fast/`` (LEF and Liberty at each corner), with the full set (GDS, netlist, SPEF at each corner, SDC of both modes) in ``build/LEVEL/views/`` of a build of the release commit. The views of release 2.0 must not be mixed with those of releases 1.2 and 1.3.

What stays is the footprint. Each level's outline, pins, supply straps and obstructions are those of its release 1.2 abstract, which ``footprint/`` keeps, and ``make check-footprint`` holds the new abstracts equal to them, so release 2.0 drops into the same hole in all twelve sector positions and on the chamber chip. Only the antenna figures of the IHP pins differ, since they follow the new wiring. The port budgets, modes, resets, scan ports and chain count are unchanged. The chains are restitched on the new placement, so the tester takes each level's chain table from the release build (``build/LEVEL/final/chains.tsv``). The clock pin loads of every level are in section Clocks.

``ID`` reads the release as 2.0:

.. list-table::
   :header-rows: 1

   * - level
     - ``ID``
     - clock gates of the accumulator
   * - ``gadwall_asap7``
     - 0x48540020
     - 16 row gates
   * - ``gadwall_ihp``
     - 0x48541020
     - 16 row gates, each over 4 group gates of 8 bins
   * - ``gadwall_asap7_fast``
     - 0x48540120
     - 16 row gates, each over 8 group gates of 4 bins

A group gate opens for a set into its bins or for the row's clear, and the row gate above it for any set into the row. Like every gate, they take ``scan_en`` as their test enable, so all are open while the chains shift, and a reset of the minimum length reaches every mask flop through the clear. Nothing at the ports changes with them. In release 2.0's record the power at the bench workload fell by 18% and 20% against release 1.3 on the gated levels; each level's power now is in section Supply and grid.

Spare cells stand in the base layers on a grid of tiles over the L, one group at the centre of each tile's part in the L: 8 groups on a 40 um grid (3 x 3 tiles of 36.1 x 26.9 um) on both ASAP7 levels, and 18 groups on a 300 um grid (5 x 4 tiles of 264.4 x 246.6 um) on IHP. A group holds half of release 1.3's island mix. On ASAP7 that is two NAND2, two NOR2, two inverters, one each of buffer, AO21, OA21, AO22, XOR2 and flop, and a spare tie-high and tie-low, with tie-low cells on its inputs (18 cells, 1.58 um2). On IHP it is four each of nand2, nor2 and inv, two each of buf, a21o, o21ai, mux2 and xor2, one flop and a spare tiehi and tielo, with their input ties (31 cells, 318 um2). Every register has a group within 22.2 um on ``gadwall_asap7`` (95% within 18.7 um), 22.3 um on the grade and 181 um on IHP (95% within 149 um), as ``make check-spares`` reads the release layouts. Each spare is named ``spare_xCyR_FUNCTIONn`` after its tile's column and row, has its inputs tied low and its output open, is on no scan chain and no clock net, and is marked don't-touch except for the flop, which stays free so that the tree builder runs.

A metal-only fix uses the group nearest the logic that it changes: it disconnects the spare's inputs from their ties, wires them and its output on the routing layers, and leaves every base layer as it is, so the new masks are the metal and via layers alone. A fix that needs more cells of one kind takes them from the next group, one pitch away. A change of the release number in ``ID`` moves the release bits' inputs between their own tie cells and a group's spare tie-high and tie-low, since each release bit has its own tie cell driving one input. Release 2.1 is the first change made that way (section Release 2.1).

Release 2.2
-----------

Release 2.2 is delivered as the same three ECO levels, ``gadwall_asap7_eco``, ``gadwall_ihp_eco`` and ``gadwall_asap7_fast_eco``, again on release 2.0's base layers, cells, places, clock tree, scan chains, ports and pins. One metal-only round on release 2.0's final layouts carries both release 2.1's sequence field and release 2.2's change, through six or eight spare cells of release 2.0's groups (specification, section Release 2.2; ECO record of release 2.2). A chip that holds release 2.0 or 2.1 needs new metal and via masks only.

The AXI4-Lite slave now drives ``s_axi_bvalid`` and ``s_axi_rvalid`` low at every ``cfg_clk`` edge that samples ``cfg_rst_n`` low, from the moment the pin falls, as the AXI standard asks of a slave in reset, and a response still held when the pin falls is lost. Section Resets gives the timing of the new path from ``cfg_rst_n`` to the two valids, and the interface document the outcome of an access that meets a configuration reset. Nothing else changes at the ports, and the candidate word keeps release 2.1's sequence field.

``ID`` tells the releases apart:

.. list-table::
   :header-rows: 1

   * - kit and grade
     - release 2.2 level, ``ID``
     - release 2.1
     - release 2.0 level, ``ID``
   * - ASAP7, 1.06 GHz
     - ``gadwall_asap7_eco``, 0x48540022
     - 0x48540021
     - ``gadwall_asap7``, 0x48540020
   * - IHP SG13G2, 175 MHz
     - ``gadwall_ihp_eco``, 0x48541022
     - 0x48541021
     - ``gadwall_ihp``, 0x48541020
   * - ASAP7, 1.2 GHz
     - ``gadwall_asap7_fast_eco``, 0x48540122
     - 0x48540121
     - ``gadwall_asap7_fast``, 0x48540120

Every base layer of the three ECO levels' GDS equals release 2.0's, layer by layer (``make gds-layers``). The round routes release 2.1's nets again with the new ones, so against release 2.1 the same metal and via layers change:

.. list-table:: Layers that differ, by the kit's names
   :header-rows: 1

   * - level
     - against release 2.0
     - against release 2.1
   * - ``gadwall_asap7_eco``
     - M2 to M6 and V1 to V5
     - M2 to M7 and V1 to V6
   * - ``gadwall_asap7_fast_eco``
     - M2 to M7 and V1 to V6
     - M2 to M7 and V1 to V6
   * - ``gadwall_ihp_eco``
     - Metal2 to Metal5 and Via1 to Via4
     - Metal2 to Metal5 and Via1 to Via4

``views/gadwall_asap7_eco/``, ``views/gadwall_ihp_eco/`` and ``views/gadwall_asap7_fast_eco/`` now hold release 2.2's abstracts and timing models, with the full set in ``build/LEVEL_eco/views/`` of a build of the release commit. The abstracts equal release 2.1's, and the models differ in the arcs of the two valids, which now include ``cfg_rst_n``. The scan chains, their order and inversions are release 2.0's. The spares used are these:

.. list-table:: Spares used by the round of release 2.2, from the patch's lists
   :header-rows: 1
   :widths: 22 78

   * - level
     - used
   * - ``gadwall_asap7_eco``
     - x2y0: both NOR2 and the AO21 (release 2.1's gates); x0y0: the AO21, the AO22 and the tie-high
   * - ``gadwall_ihp_eco``
     - x4y0: one buf, both a21o and one mux2 (release 2.1's gates); x0y0: both a21o and the tiehi; x1y0: one buf
   * - ``gadwall_asap7_fast_eco``
     - x2y0: the AO21, OA21 and AO22 (release 2.1's gates); x0y0: the AO22, the OA21 and the tie-high

Release 2.1
-----------

Release 2.1 is delivered as the three ECO levels ``gadwall_asap7_eco``, ``gadwall_ihp_eco`` and ``gadwall_asap7_fast_eco``. Each is its release 2.0 level with the same base layers, cells, places, clock tree, scan chains, ports and pins: a metal-only ECO rewired four or five spare cells of release 2.0's groups (specification, section Release 2.1; ECO record of release 2.1). A chip that already holds release 2.0 needs new metal and via masks only.

The candidate word gains a sequence field. Bits 28:26 of ``cand_data`` carry the candidate's place among its region's candidates: 0 for the first and one more for each next, so the last of a region with n candidates carries n - 1, and 7 for an overflowed region, which sends eight. A sector sorter that counts along can see a lost or doubled word on the link. Bits 31:29 stay zero, and the whole word reads zero while ``cand_valid`` is low. Timing, order, latency (33 cycles) and region period (40 cycles) are those of release 2.0, and the interface document gives the word in full. On the release 2.0 levels bits 28:26 read zero.

``ID`` tells the two releases apart:

.. list-table::
   :header-rows: 1

   * - kit and grade
     - release 2.1 level, ``ID``
     - release 2.0 level, ``ID``
   * - ASAP7, 1.06 GHz
     - ``gadwall_asap7_eco``, 0x48540021
     - ``gadwall_asap7``, 0x48540020
   * - IHP SG13G2, 175 MHz
     - ``gadwall_ihp_eco``, 0x48541021
     - ``gadwall_ihp``, 0x48541020
   * - ASAP7, 1.2 GHz
     - ``gadwall_asap7_fast_eco``, 0x48540121
     - ``gadwall_asap7_fast``, 0x48540120

Masks
~~~~~

Every base layer of the three ECO levels' GDS equals release 2.0's, layer by layer (``make gds-layers``). The layers that differ, and so the masks that a chip at release 2.0 must replace:

.. list-table::
   :header-rows: 1

   * - level
     - layers that differ from release 2.0
   * - ``gadwall_asap7_eco``, ``gadwall_asap7_fast_eco``
     - M2 to M7 and V1 to V6
   * - ``gadwall_ihp_eco``
     - Metal2 to Metal5 and Via1 to Via4

Front-end layers, V0 and M1 on ASAP7, Metal1 on IHP, the layers above M7 and Metal5, and every pin and label layer are unchanged.

Views
~~~~~

Release 2.1's abstracts and timing models are in ``views/gadwall_asap7_eco/``, ``views/gadwall_ihp_eco/`` and ``views/gadwall_asap7_fast_eco/`` at commit 8d61666, with the full set (GDS, netlist, SPEF at each corner, SDC of both modes) in ``build/LEVEL_eco/views/`` of a build of that commit. Each abstract equals its release 2.0 level's except for the header line, and ``make check-footprint`` holds it to ``footprint/``. The timing models, SPEF, netlist and GDS differ from release 2.0's, since three flops now take a gate's output and the new wires load their neighbours, so a chip takes the views of the release that it places and never mixes them. The scan chains, their order and their inversions are release 2.0's, which the round checks, so the tester's chain tables of release 2.0 stand; ``build/LEVEL_eco/final/chains.tsv`` holds the same table.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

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

A later metal-only fix takes its cells from the groups that keep their whole mix first. The tie-high of group x0y0 is used on every level (by release 2.2 as by release 2.1), so a second release bit that must go high takes the tie-high of the next group. A fix that needs a spare flop must also do what release 2.1 did not have to: move the flop's reset pin off its input tie onto the reset that its neighbours use, clock it from a leaf of the right domain with room under the fanout limit (the flop is on no clock net today), and put it on a scan chain or list it for the scan check, since the flow's chain tracer follows scan data pins only and an unchained flop fails our scan shift check.

Not checked
-----------

* No chip-level placer or router has used the abstracts, so access to the pins from outside, the ASAP7 notch without an OVERLAP layer, and the chip's grid over the straps are untried.
* The block has not been timed flat with a chip. Its budgets are met at its ports, and a neighbour's share has not been checked against the block's on any real top.
* The views rest on the router's extraction, not sign-off's. The table in section Views gives the ``clk`` arrival at the views' reference register beside sign-off's mean arrival, and how far the model reads from the block.
* The SPEF files of all ASAP7 corners carry the same wires, since the kit's extraction rules hold one process corner. On IHP the slow and fast files scale the capacitance by 1.12 and 0.88, as sign-off does.
* The shift-mode arcs, the reset arcs and the ``scan_en`` and ``scan_mode`` arcs of the models were not compared with the block.
* Releases 2.1 and 2.2 are the only metal-only changes delivered so far, through the groups nearest their logic. A fix through a far group was tried on the release 2.0 layouts without being delivered (run far-fix-1): a buffer of the nearest group at the register farthest from every group costs 125 ps of setup on ``gadwall_asap7``, 0.93 ns on ``gadwall_ihp`` and 64 ps on ``gadwall_asap7_fast``, and on IHP a size-1 driver of the detour breaks the transition limit. A fix that uses a spare flop has been estimated (design review, row C4) but not made.
* The drop figures assume every strap fed along its length. A chip grid that feeds the straps at fewer points adds its own drop to the block's, which the chip must take from its share.
