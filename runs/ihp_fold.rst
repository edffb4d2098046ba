IHP fold overflow trials
========================

Release 2.0's IHP global route ends with 2 gcell edges one track over their adjusted capacity, after 5 before the repair, among the set logic of rows 4 and 5 just east of the fold (x 871 to 878 um, y 245 to 288 um; release 2.0 record, section IHP global route). The base layers are frozen for release 2.1, so the fix that the ECO record proposed for the next base release was tried on a copy of the flow, not on a level. That fix has two parts. Routability-driven global placement with the router's layer adjustments lets the placer see the capacity that the router will use. A density cap over the fold during global placement then thins the cells whose pins crowd those edges.

Each trial is ``gadwall_ihp`` from release 2.0's synthesis and floorplan, through placement, the tree and routing at ``THREADS=4``, with the change of ``runs/ihp_fold_trial.patch`` (trial fold-1 as written, the others with the box or the cap changed). The patch is not part of any level's flow, and no trial was signed off.

.. list-table:: Gcell edges over capacity, and the routed design's worst setup and hold slack on the flow's own extraction
   :header-rows: 1

   * - run
     - change from release 2.0
     - after global route
     - after repair
     - setup, hold
   * - release 2.0 (the working build, whose final DEF is release-6's)
     - none
     - 5
     - 2
     - +0.526, +0.073 ns
   * - fold-rd
     - routability-driven placement alone
     - 7
     - 6
     - +0.400, +0.063 ns
   * - fold-1
     - routability-driven placement, cap of 45% over x 857 to 893 um, y 240 to 293 um
     - 2
     - 1
     - +0.600, +0.071 ns
   * - fold-2
     - as fold-1 with a cap of 40% over x 850 to 900 um, y 225 to 293 um
     - 11
     - 11
     - +0.568, +0.065 ns
   * - fold-3
     - as fold-1 with the box extended south to y 230 um
     - 4
     - 1
     - +0.685, +0.066 ns

Every trial routed with 0 antenna and 0 router rule faults and no timing or limit miss. None cleared the overflow. In fold-1 the one edge left lay just south of the box, at x 871 to 878 um and y 238 to 245 um, horizontal, 20 tracks on 19:

::

    violation type: Horizontal congestion
        comment: capacity:19 usage:20 congestion:1
        bbox = (871.2000, 237.6000) - (878.4000, 244.8000) on Layer -

Extending the box south (fold-3) moved it east to x 943 to 950 um, y 259 to 266 um. The wider and lower cap of fold-2 pushed the cells against the box's east side and left 11 edges along x 900 um and east of it at y 259 to 266 um. Routability-driven placement alone was worse than release 2.0.

So the cause is not the local cell density at the fold alone. Rows 4 and 5 of the east arm carry a horizontal demand of one track more than the adjusted capacity over some 130 um (x 857 to 1000 um), and a cap moves the crowded edge along that band rather than removing it. The proposed fix is therefore not enough for the next base release. What that band's horizontal wires carry, and whether the set nets' buffering or the horizontal layers' adjustments can take the track, has not been traced.
