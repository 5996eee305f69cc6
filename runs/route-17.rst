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

Detailed routing
----------------

Detailed routing (eight threads, ten iterations) took 3,796 s and ended with no violation.
Violations after each iteration::

    37702 14590 13209 455 14 2 2 1 1 0

The antenna check on the routed wires finds 230 nets over the ratio (route-15: 280); antenna
repair was not run. The final stage counts 78,978 cells without fill (1,317,236 um2) and
5.92 m of wire (Metal2 1.24 m, Metal3 1.99 m, Metal4 1.42 m, Metal5 1.27 m; route-15 6.49 m).
The picture (route-17.png) is the routed layout from the final stage.

Gate-level checks on the final netlist
--------------------------------------

``make scan-shift`` (514 s) and ``make reset-x`` (104 s) on route-17's final.v both pass::

    scan_shift: PASS
    reset_x: PASS

Current density
---------------

``make current-density IR_DIR=build/signoff/r17_a/ir`` on the ir check's tables of the run
below::

    check_current: PASS: 863663 segments and vias within the limit, worst ratio 0.4402 on VSS Metal4 at (411.525, 1007.810)

Sign-off run
------------

The sign-off command ran on route-17's databases from commit d5d6428's constraints and
configuration (out folder r17_a), with every check but mutants (CI on 1714910 gives 26 of 30
and 17 of 20 on the same RTL), drc, lvs and record. lvs, and drc without the kit's extra rules
(as at a release; on route-15 they took 55 of 81 minutes and found nothing), were started on
the GDS in runs of their own and had not ended when this record was written. The first run
ended::

    SIGNOFF PARTIAL granulite (not signed off): 19 passed; open: rtl, grid, routing, antenna,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults; not run:
    mutants, drc, lvs, record

.. list-table::
   :header-rows: 1

   * - check
     - route-15
     - route-17
   * - slack, setup slow (func, mbist)
     - -12.689 ns, 1,233 endpoints
     - -4.342 ns, 656 endpoints, TNS -318.2 ns
   * - slack, hold
     - -1.067 ns into tile-store bank registers
     - -0.047 ns fast, 2 endpoints (func, shift, mbist); slow +0.107 ns
   * - slack, shift setup
     - -2.163 ns (flash_cs_n), -0.329 ns (scan_en)
     - +4.002 ns
   * - removal on spi_cs_n
     - -0.445 ns
     - met
   * - clocks
     - clock slew 1,577 ps at 133 bank register pins, clk_scan skew 2.847 ns
     - clock slew 178.6 ps at 3 pins, clk_scan skew 1.845 ns
   * - electrical
     - slew up to 7.139 ns at 1,205 pins
     - slew up to 5.697 ns at 854 pins, capacitance at 202 pins
   * - routing
     - 455 router violations, 23 supply shorts, 38 pad nets on TopMetal2
     - no router violation, 38 pad nets on TopMetal2
   * - antenna
     - 280 nets
     - 230 nets
   * - rtl
     - 3,847 of 8,009 registers differ
     - 2 of 8,534 registers and 18 macro inputs differ
   * - gatesim
     - failed (bench's reset-edge check, since fixed)
     - 22 of 22
   * - power, ir
     - 40.34 mW, 0.306% drop
     - 40.68 mW, 0.267% drop

The worst setup path runs from the host bridge's issue slot register to host_read_data[4]
through X1 cells that drive routed nets of 370 to 382 fF (a21oi_1: 3.65 ns, nor2_2: 1.90 ns).
No repair ran on the routed wires, and the slew and capacitance misses of the electrical check
lie on the same nets. The next step is an ECO stage on the routed database: repair_design and
repair_timing on extracted parasitics, then an incremental detailed route. The hold delay
cells on setup-critical paths (global routing above) and the row offset path need the fixes
named there.


