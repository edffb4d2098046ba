Hand-off views
==============

This run (views-1) builds the hand-off views of both levels with ``make views`` from the final layouts of layout-2, the layouts that the whole runs signoff-3 judged (the DEF checksums in sign-off's report match the final DEFs). It then checks them with ``make check-views`` and copies the abstracts and timing models into ``views/`` with ``make update-views``. Every session ran on 4 threads. Writing all views took 20 s for ASAP7 and 15 s for IHP, and the check about 6 s for each level.

The abstract
------------

The abstract that the router writes gives the pins, their antenna figures and the supply straps, but its obstructions are grown from the layout's shapes and do not follow the floorplan. Our check of the old script's LEF read

.. code-block:: text

   FAIL notch-free: obstructions in the notch on Active, Gate, LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, Pad, RVTN, RVTP, SLVTN, SLVTP, nwell, pwell
   FAIL layers-above-free: obstructions above M9 on Pad
   FAIL pins-clear: obstructions over pins on M4, M5, M9
   FAIL layers-blocked: routing layers left mostly open over the L: M8 45%, M9 44%

and on IHP the first three of these, with TopMetal2 blocked over the notch and TopMetal1 over its own supply pins. The router closes the outline to a rectangle, so the notch comes out blocked on every layer, and the grown shapes cover the edge pins.

``scripts/views.tcl`` now keeps the router's pin section and writes the obstructions itself. It takes the L from the die polygon, blocks each routing layer up to the supply pin layer (M9, TopMetal1) and each cut layer between two of them over the L, and cuts every pin out of its own layer with that layer's spacing around it. Nothing is blocked in the notch or above the supply pin layer, which leaves Pad on ASAP7 and TopVia2 and TopMetal2 on IHP to the chip. The IHP technology LEF has an OVERLAP layer, so the IHP abstract also carries the L on it. The ASAP7 technology LEF has none, so there the L shows only in the obstructions.

.. list-table:: Abstract check
   :header-rows: 1

   * - item
     - old script
     - new script
   * - outline 110.484 x 82.890 um / 1,337.280 x 1,001.700 um
     - pass
     - pass
   * - pins on their edges and layers (39 west, 33 east below the notch, 120 south)
     - pass
     - pass
   * - VDD and VSS on M9 / TopMetal1 inside the L (10 and 35 straps each)
     - pass
     - pass
   * - notch free on every layer
     - fail
     - pass
   * - nothing blocked above M9 / TopMetal1
     - fail (Pad / TopMetal2)
     - pass
   * - no obstruction over a pin
     - fail
     - pass
   * - every routing layer blocked over the L
     - fail on ASAP7 (M8, M9)
     - pass

Timing models and modes
-----------------------

A timing model has no modes, so we had to choose between one model for each mode and one model from merged constraints. We wrote the ASAP7 SS model three ways from the same parasitics and compared every arc (largest difference over each table):

.. list-table::
   :header-rows: 1

   * - arcs
     - functional against shift
     - functional against merged
   * - hits, candidates, AXI4-Lite
     - shift has none of the inputs' checks (false paths there)
     - 0.22 ps at most
   * - ``scan_in`` checks, ``scan_out`` clock-to-output
     - 0.01 ps
     - 0.01 ps
   * - ``rst_n``, ``cfg_rst_n`` setup
     - 635 ps and 544 ps (the synchronizer bypass)
     - 638 ps and 572 ps (the bypass)
   * - ``scan_en``, ``scan_mode``
     - no arc in either (case analysis)
     - setup and hold to both clocks

The scan ports' arcs are the same in both modes, because the scan data pins are checked whatever ``scan_en`` holds. What the functional model lacks is the reset bypass and any arc of the test controls. The views therefore take the functional SDC with ``scan_en`` and ``scan_mode`` left free. One model a corner then holds every functional arc unchanged, the scan ports, and the test controls' own checks, which the chip needs to time ``scan_en``. The price is that the reset ports carry the bypass's setup, which is pessimistic in functional mode, where both reset ports are asynchronous and only their wire delay is bounded.

The model writer derates its setup and hold checks by the SDC's 5% but leaves its clock-to-output arcs and clock tree arcs underated. A model written without the derates differed from the derated one by 11 to 26 ps on the checks of the ASAP7 ports and not at all on the outputs. Timed at a top without derates, the outputs came out 10 ps better than in the block (``setup-candidates-SS: model 303.818 ps, block 293.424 ps``). The top must therefore derate cell delays as the block's SDC does, which touches the delay arcs and not the checks. The integration notes say so.

The first IHP views were 85 ps short in the core clock's mean arrival at the slow corner against sign-off (1.207 against 1.293 ns). Sign-off extracts IHP's slow and fast corners with 12% more and less wire capacitance (``*C_UNIT 1.12 PF`` and ``0.88 PF`` in its SPEF files), and the same layout timed on sign-off's slow SPEF gave sign-off's figures (mean 1.292 ns, hit setup 1.536 ns). The views now scale their SPEF the same way. The router's extraction still gives 3% less clock insertion than sign-off's at the slow corner (mean 1.255 against 1.293 ns), and the difference is in the extraction itself: OpenROAD's extraction of the same DEF at nominal gives 1.244 ns, against the router's 1.207 ns. ASAP7 has one set of rules for all corners, and there the two extractions agree: the path from ``hit_lane0[3]`` reads 301.29 ps in the router and 300.96 ps in sign-off.

Model against block
-------------------

For each corner ``make check-views`` times the final layout with the views' SPEF in the router's timer as sign-off times it: the tree propagated, the functional SDC, and port budgets counted from the register nearest the mean clock arrival. A second session puts the abstract and the corner's Liberty at a small top whose ports carry the same budgets, moved by that register's early and late arrival, since a model's clock pin has no tree ahead of it. The top derates cell and net delays by 5% as the block does.

The model may read at most 0.5% of the port clock's period more slack than the block, and up to 2% less. An optimistic model hides a miss at the chip, so that side is kept tight. It covers table interpolation and the lumped load of the model's clock pin, which gave at most +1.7 ps and +0.011 ns. A pessimistic model only costs margin. The block credits an output path with the common part of the launching and the reference register's clock paths (7.6 ps at ASAP7 SS), which a model can't share, so the outputs read 3 to 12 ps less on ASAP7. We allow 2%, the margin within which sign-off holds a slack figure to its record.

The check passed on both levels: ``views of gadwall_asap7: 59 passed, 0 failed`` and ``views of gadwall_ihp: 59 passed, 0 failed``. The resets are left out, since the model's reset arcs are the bypass's and the block bounds only the reset wires.

.. csv-table:: gadwall_asap7, slack in ps
   :header: corner, port group, "setup, model", "setup, block", difference, "hold, model", "hold, block", difference, allowed

   SS, hits, 297.7, 296.1, +1.6, 61.1, 63.2, -2.1, -18.9 to +4.7
   SS, candidates, 283.5, 293.4, -10.0, 74.6, 80.5, -5.8, -18.9 to +4.7
   SS, axi-inputs, 461.7, 461.5, +0.3, 41.0, 41.4, -0.5, -37.7 to +9.4
   SS, axi-outputs, 708.6, 714.6, -5.9, 92.6, 97.5, -4.9, -37.7 to +9.4
   SS, core-scan-in, 258.5, 256.8, +1.7, 43.5, 45.5, -2.1, -18.9 to +4.7
   SS, core-scan-out, 182.2, 191.9, -9.7, 89.8, 95.8, -6.0, -18.9 to +4.7
   SS, config-scan-in, 748.2, 747.8, +0.4, 67.1, 67.6, -0.5, -37.7 to +9.4
   SS, config-scan-out, 687.2, 693.1, -5.9, 159.9, 164.8, -4.9, -37.7 to +9.4
   TT, hits, 367.8, 366.3, +1.6, 34.6, 36.6, -2.0, -18.9 to +4.7
   TT, candidates, 370.1, 381.7, -11.6, 47.5, 55.2, -7.7, -18.9 to +4.7
   TT, axi-inputs, 600.6, 600.3, +0.2, 24.5, 24.8, -0.4, -37.7 to +9.4
   TT, axi-outputs, 777.3, 781.5, -4.2, 59.6, 63.0, -3.4, -37.7 to +9.4
   TT, core-scan-in, 318.1, 316.4, +1.7, 27.5, 29.5, -2.0, -18.9 to +4.7
   TT, core-scan-out, 268.2, 275.7, -7.5, 60.4, 64.1, -3.7, -18.9 to +4.7
   TT, config-scan-in, 801.0, 800.8, +0.3, 45.0, 45.4, -0.4, -37.7 to +9.4
   TT, config-scan-out, 762.8, 767.0, -4.2, 103.4, 106.8, -3.4, -37.7 to +9.4
   FF, hits, 399.7, 398.1, +1.6, 20.0, 22.0, -2.0, -18.9 to +4.7
   FF, candidates, 419.8, 426.1, -6.3, 30.5, 32.7, -2.3, -18.9 to +4.7
   FF, axi-inputs, 672.0, 671.8, +0.2, 15.0, 15.3, -0.3, -37.7 to +9.4
   FF, axi-outputs, 815.9, 819.1, -3.2, 40.3, 42.8, -2.6, -37.7 to +9.4
   FF, core-scan-in, 352.8, 351.1, +1.7, 16.0, 18.1, -2.0, -18.9 to +4.7
   FF, core-scan-out, 315.3, 322.4, -7.2, 42.4, 44.7, -2.3, -18.9 to +4.7
   FF, config-scan-in, 833.6, 833.4, +0.3, 29.3, 29.7, -0.3, -37.7 to +9.4
   FF, config-scan-out, 804.8, 808.0, -3.2, 71.2, 73.7, -2.5, -37.7 to +9.4

.. csv-table:: gadwall_ihp, slack in ns
   :header: corner, port group, "setup, model", "setup, block", difference, "hold, model", "hold, block", difference, allowed

   slow, hits, 1.557, 1.545, +0.011, 0.303, 0.315, -0.012, -0.114 to +0.029
   slow, candidates, 1.888, 1.936, -0.048, 0.290, 0.313, -0.024, -0.114 to +0.029
   slow, axi-inputs, 2.626, 2.623, +0.003, 0.328, 0.332, -0.003, -0.229 to +0.057
   slow, axi-outputs, 4.716, 4.784, -0.068, 0.418, 0.460, -0.042, -0.229 to +0.057
   slow, core-scan-in, 1.245, 1.234, +0.011, 0.384, 0.397, -0.012, -0.114 to +0.029
   slow, core-scan-out, 1.064, 1.112, -0.048, 0.744, 0.784, -0.040, -0.114 to +0.029
   slow, config-scan-in, 4.177, 4.174, +0.003, 0.879, 0.883, -0.003, -0.229 to +0.057
   slow, config-scan-out, 4.262, 4.283, -0.021, 0.889, 0.903, -0.014, -0.229 to +0.057
   typ, hits, 2.136, 2.127, +0.009, 0.179, 0.188, -0.010, -0.114 to +0.029
   typ, candidates, 2.458, 2.488, -0.031, 0.157, 0.170, -0.012, -0.114 to +0.029
   typ, axi-inputs, 3.764, 3.762, +0.002, 0.191, 0.193, -0.003, -0.229 to +0.057
   typ, axi-outputs, 5.044, 5.083, -0.040, 0.238, 0.263, -0.026, -0.229 to +0.057
   typ, core-scan-in, 1.837, 1.828, +0.009, 0.208, 0.218, -0.010, -0.114 to +0.029
   typ, core-scan-out, 1.706, 1.738, -0.032, 0.440, 0.463, -0.023, -0.114 to +0.029
   typ, config-scan-in, 4.752, 4.750, +0.002, 0.481, 0.483, -0.003, -0.229 to +0.057
   typ, config-scan-out, 4.765, 4.778, -0.013, 0.512, 0.520, -0.009, -0.229 to +0.057
   fast, hits, 2.477, 2.469, +0.008, 0.094, 0.103, -0.009, -0.114 to +0.029
   fast, candidates, 2.775, 2.797, -0.021, 0.086, 0.092, -0.005, -0.114 to +0.029
   fast, axi-inputs, 4.397, 4.395, +0.002, 0.106, 0.108, -0.002, -0.229 to +0.057
   fast, axi-outputs, 5.229, 5.250, -0.021, 0.137, 0.154, -0.017, -0.229 to +0.057
   fast, core-scan-in, 2.184, 2.176, +0.008, 0.104, 0.113, -0.009, -0.114 to +0.029
   fast, core-scan-out, 2.070, 2.091, -0.021, 0.273, 0.278, -0.005, -0.114 to +0.029
   fast, config-scan-in, 5.060, 5.058, +0.002, 0.272, 0.274, -0.002, -0.229 to +0.057
   fast, config-scan-out, 5.051, 5.060, -0.009, 0.310, 0.315, -0.005, -0.229 to +0.057

The block figures are the router's timer on the views' SPEF. Sign-off's own figures of the same layouts (signoff-3) differ from them at the slow corner as follows, since sign-off extracts afresh and picks its own reference register:

.. list-table:: Block figures at the slow corner, router's timer against signoff-3
   :header-rows: 1

   * - port group
     - ASAP7 setup, router / sign-off
     - IHP setup, router / sign-off
   * - hits
     - 296.1 / 296.7 ps
     - 1.545 / 1.536 ns
   * - candidates
     - 293.4 / 317.0 ps
     - 1.936 / 2.041 ns
   * - AXI4-Lite inputs
     - 461.5 / 476.3 ps
     - 2.623 / 2.658 ns
   * - AXI4-Lite outputs
     - 714.6 / 729.2 ps
     - 4.784 / 4.802 ns
   * - ``scan_out[6:0]``
     - 191.9 / 209.6 ps
     - 1.112 / 1.158 ns

On the outputs sign-off reads up to 24 ps (ASAP7) and 0.105 ns (IHP) more slack than the router, for setup and for hold alike. On ASAP7, where the extractions agree, that points at a larger common-path credit in sign-off. The inputs agree within 15 ps and 0.05 ns. The model is therefore pessimistic against sign-off on every output.

How the check was seen to fail
------------------------------

We copied the ASAP7 views to a folder outside the repository, moved ``cand_valid`` up the east side into the notch (y = 60.12 um) in the LEF, and added 30 ps to every entry of the setup check of ``hit_lane0[5]``, the port with the least setup slack, in the SS Liberty. ``make check-views LEVEL=gadwall_asap7 CHECK_VIEWS_DIR=...`` gave

.. code-block:: text

   FAIL pins-east: 32 pins on the east edge below the notch on M4, off it: cand_valid
   FAIL setup-hits-SS: model 267.712 ps, block 296.079 ps, difference -28.367 ps (allowed -18.860 to +4.715)
   views of gadwall_asap7: 57 passed, 2 failed

and make stopped with an error. The old script's abstracts failed four items each, as shown above.

Rebuilt views
-------------

Two runs of ``make views`` gave byte-equal LEF, Liberty and SDC files on both levels, since each view's first line is our own and holds no date or path. ``signoff run signoff/LEVEL.toml --only rebuilt`` passed 4 of 4 items on each level against the copies in ``views/``. The GDS is copied from the final layout as it is, and its bytes differ from one merge to the next in the stream's dates alone (450 bytes on IHP).

Views of layout-3
-----------------

The IHP layout changed with the density cap at the notch corner (layout-3, run record layout), so
the views of both levels were built again from the final layouts of that state (run views-2).
``make check-views`` passed 59 of 59 items on each level, and ``views/`` holds these files. The
ASAP7 layout and its views did not change.

Views of layout-4
-----------------

The configuration slave's ready outputs changed (commit 6ef7110), so both levels were synthesized
and laid out again (layout-4) and their views built once more (run views-3). ``make check-views``
passed 59 of 59 items on each level, and ``views/`` holds these files.

Not run
-------

* No chip-level placer or router has read the abstracts, so pin access from outside and the OVERLAP outline are untried in a real top.
* Sign-off's own ``rebuilt`` check ran alone. No whole sign-off run has included the views yet.
* The models were compared with the block only at its ports and in functional mode. The shift mode, the reset arcs and the ``scan_en`` and ``scan_mode`` arcs were not compared.
* On IHP the views rest on the router's extraction, whose core clock insertion at the slow corner is 3% below sign-off's.
