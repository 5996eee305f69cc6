route-17
========

The flow to GDS with the synthesis that keeps register names (commit c7d7717: 990,005 um2,
8,542 flops, 174 inferred clock gates), the band's upper row on the core's top margin and the
clock gate copies of route-16. Stages up to the tree ran with four threads on commit c7d7717,
global routing and the later stages with eight on commit cc58bf2, whose global route and
detailed route stages have no repair. The later shift constraints (commit d5d6428) would make
``make`` run placement again, so the stages after the tree were started directly with
openroad on the tree's database.

Placement and clock trees
-------------------------

.. list-table::
   :header-rows: 1

   * - point
     - route-17
   * - rows, utilization at the floorplan
     - 1,820,681 um2, 61.1%
   * - scan chains
     - 8 chains of 1,067 or 1,068 flops (8,542)
   * - global placement, slow WNS, TNS
     - -2.498 ns, -39.0 ns
   * - placement, slow WNS, TNS after repair
     - -2.809 ns, -24.5 ns
   * - clock gate copies
     - 25 gates with registers apart, 29 copies
   * - after the trees and setup repair, slow WNS, TNS
     - -0.298 ns, -5.7 ns
   * - hold before repair: slow, fast, shift fast
     - -3.074, -1.372, -1.048 ns
   * - after hold repair: slow setup WNS, slow hold, fast hold, shift hold
     - -0.488 ns, -0.155 ns, -0.000 ns, +0.050 ns
   * - cells, area after the tree stage
     - 74,840, 1,294,712 um2

The slow hold repair left -0.155 ns on inputs from spi_io[1] into the host SPI target, and its
delay cells took setup from -0.298 to -0.488 ns.

Global routing
--------------

Global routing took 150 s. Overflow 116 edges (Metal2 1, Metal3 36, Metal4 6, Metal5 73), down
from 250 in route-16 and 656 in route-15. Slow WNS on global-route parasitics is -1.647 ns
(TNS -146.6 ns), with 78,978 cells and 1,317,236 um2.

The worst paths carry hold delay cells that the fast-corner hold repair inserted. The worst
goes from a render engine stage address register into render buffer 1's data input, through
three sg13g2_dlygate4sd3_1 cells of 0.64 to 0.83 ns each at the slow corner::

     1    0.01    0.07    0.66    4.53 ^ hold38249/X (sg13g2_dlygate4sd3_1)
     1    0.01    0.08    0.64   13.52 ^ hold37918/X (sg13g2_dlygate4sd3_1)
     2    0.03    0.17    0.83   14.96 v hold37919/X (sg13g2_dlygate4sd3_1)
                                 -1.65   slack (VIOLATED)

The fast session loads the fast corner alone (so that forwarded and divided clocks take the
right latency) and cannot see the setup slack that its delay cells take at the slow corner.
The next runs need setup-critical nets held from hold repair in that session, for example by
set_dont_touch on the nets of paths that the slow session finds within a margin. The next
worst paths, from the render engine's box column into the flash address register (-1.52 ns),
are route-16's row offset path and call for the RTL change named there.

Repair on the global routes
---------------------------

repair_timing on global-route parasitics took about 25 minutes for 86 of 432 failing
endpoints (106 buffers, 218 cells resized), and the incremental route after it stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

repair_antennas on the global routes found 257 violations, inserted 336 diodes, and had not
ended its incremental reroute after 20 minutes. Both were taken out of the flow (commits
fb5b3cf and cc58bf2), and the run went to detailed routing without them.

@DETAIL@
