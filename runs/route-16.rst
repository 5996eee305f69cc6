route-16
========

The flow to global routing on commit 609494c (route-15's synthesized netlist, 977,926 um2,
8,415 flops), eight threads. It tried three fixes for route-15's misses: the band's upper row
on the core's top margin, copies of clock gates whose registers lie in different bank
channels, and repair on the global routes. The stage was stopped in its repair.

Floorplan
---------

The display list now stands at y 1,998.7 um and render buffer 1 at y 2,053.0 um, both ending
at 2,190 um, so no rows lie beyond the upper row and the render channel below it is 276 to
330 um tall. Rows: 1,820,681 um2, utilization 60.4% (route-15: 1,811,733 um2, 60.7%).

Clock gate copies
-----------------

``split_clock_gates`` in flow/cts.tcl groups each inferred clock gate's registers by single
linkage at 150 um and gives every group but the largest its own copy of the gate. On
route-15's placement it found 33 gates with registers apart and added 46 copies; on this
run's placement 26 gates and 28 copies. The gate that clocked bank 5's and bank 6's registers
on one leaf net in route-15 (0.8 pF, 1.58 ns clock slew) is among them.

Timing
------

.. list-table::
   :header-rows: 1

   * - point
     - route-15
     - route-16
   * - placement, slow WNS, TNS after repair
     - -2.949 ns, -17.7 ns
     - -3.024 ns, -21.1 ns
   * - after the trees and setup repair, slow WNS, TNS
     - -0.318 ns, -2.5 ns
     - -0.296 ns, -4.2 ns
   * - hold before repair, slow and fast
     - not recorded
     - -2.674 ns, -1.373 ns
   * - hold after repair, slow, fast, shift fast
     - +0.042, -0.037, +0.014 ns
     - +0.020, +0.048, +0.050 ns
   * - global route overflow
     - 656
     - 250 (Metal2 19, Metal3 99, Metal4 27, Metal5 105)
   * - slow WNS, TNS on global-route parasitics
     - -6.562 ns, -831.9 ns
     - -2.016 ns, -166.7 ns

The worst path on global-route parasitics runs from the render engine's draw column register
to the flash address register, through the glyph and copy row offset (an 8 by 10 multiply and
two additions, 30 cells)::

     1    0.00    0.07    0.67    4.24 ^ hold37636/X (sg13g2_dlygate4sd3_1)
     ...
                  0.22    0.00   14.05 ^ u_core/flash_address[23]_reg/D (sg13g2_sdfrbpq_1)
                                 -2.02   slack (VIOLATED)

Its first cell is a hold delay gate (0.67 ns at the slow corner) that the fast-corner hold
repair put on the register's output: that session loads the fast corner alone and cannot see
the path's setup slack at the slow corner. Without it the path misses by about 1.35 ns. After
the trees the same endpoints missed by 0.25 ns. The path calls for an RTL change (the row
offset registered a cycle ahead of the flash request), which was not made in this session.

Repair on the global routes
---------------------------

``repair_design`` on global-route parasitics printed its first row (74,894 nets left) and no
other in 17 minutes, and the run was stopped. It was taken out of the stage (commit fb5b3cf).
A second attempt of the stage on this database, with setup repair alone, was stopped for
route-17, which carries the same fixes on the new synthesis.
