release-26
==========

The first attempt at release 1.0: commit 2e3100c cloned into an empty folder beside the
locked limits, with an empty build folder and an empty home, and run as::

    make signoff NUM_THREADS=8 SIGNOFF_THREADS=8

It started at 16:53 and stopped at 18:01 in the third session of the repair on global
routes, so no GDS was built and no sign-off ran. Release 1.0 is not made.

Stages reached
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, power grid
     - 65 s, 6 s, 6 s
     - 1,141,669 um2 of cells in 2,163,260 um2 of rows, 52.8%
   * - global placement, scan chains
     - 461 s, 23 s
     - slow WNS -1.331 ns
   * - placement
     - 270 s
     - slow WNS -0.874 ns, TNS -7.9 ns, hold 0.030 ns at the fast corner
   * - clock trees and hold repair
     - 608 s
     - slow WNS 0.006 ns after the slow hold session, fast hold 0.008 ns, shift hold 0.034 ns
   * - global routing
     - 180 s
     - 14 overflowed edges, slow WNS -2.364 ns, TNS -375.2 ns, hold -0.562 ns
   * - repair on global routes, slow session
     - about 10 minutes
     - slow WNS -3.303 ns, TNS -170.0 ns, hold -1.355 ns
   * - repair on global routes, hold and shift sessions
     - about 16 minutes
     - fast hold -0.060 ns after the functional session; the shift session stopped

The line decoder's restructure took the placed worst path out of its bit window, and the
new worst path at placement ran from the line encoder's mode register into the tile
encoder's piece data (-0.874 ns). After the trees the slow corner met setup for the first
time (0.006 ns).

What failed
-----------

The shift session's antenna repair rerouted the nets of its diodes and stopped::

    [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The slow session had already made the layout worse. Its full route after the repair
detoured a clock trunk net, clkbuf_4_3_1_core_clk_core, to 0.80 pF, so the leaf behind it
arrived 2.41 ns late and the tile encoder's chunk counts into the commit registers missed
hold by 1.31 to 1.35 ns at the slow corner. The setup miss grew from -2.364 to -3.303 ns in
the line decoder, while the TNS fell from -375.2 to -170.0 ns.

Commit 87bac22 takes the antenna repair out of that stage, where detailed routing repairs
antennas instead, and starts detailed routing from global routing unless DETAIL_FROM names
the repair stage, until its route keeps the clock nets where they were. The repair before
detailed routing is therefore open.

Not covered
-----------

Detailed routing, GDS, sign-off, the gate-level scripts and the hand-off views did not run.
The stages before the repair repeat in route-25 at a later commit, which adds the line
encoder's restructure, the pad supply straps and placement's longer setup repair.
