route-25
========

The flow of commit 87bac22 on the 53% outline, run to the final database with eight threads
in an empty build folder, and then sign-off's slack, clocks, electrical, routing and antenna
checks on it (``signoff run signoff/granulite.toml --only slack,clocks,electrical,routing,antenna
-j 6``, 13 minutes). It holds both RTL changes after the freeze, the pad supply straps, the
clock plan's mux feeds and gate clustering, and placement's longer setup repair. Detailed
routing started from global routing, without the repair stage (runs/release-26.rst). The GDS
step finished later (1,883 s). A second partial run then gave grid 11 of 11 items with the
feed points on the supply pads, where only the stale pending row failed, and power 5 of 5 items. The ir check stopped on VSS:

    error drop/VSS: power.sources: ['TopMetal1', 309.0, 1144.655] lies on no wire of VSS

drc and lvs were not run.

.. list-table::
   :header-rows: 1

   * - point
     - route-21 (2,200 um)
     - route-25 (2,280 um)
   * - utilization of the rows at global placement (netlist's own cells)
     - 61.2%
     - 53.1%
   * - placement, slow WNS, TNS
     - -2.882 ns, -40.6 ns
     - -0.248 ns, -0.5 ns
   * - after the trees and the slow hold session, slow WNS
     - -0.481 ns
     - 0.206 ns
   * - global routing: overflow, slow WNS
     - 301, -10.158 ns
     - 12, -4.908 ns
   * - detailed routing
     - 6 violations
     - 0 violations in 2,924 s (44,829 after the first pass)
   * - antenna nets after routing, after one repair round
     - 216 (with 4,138 blanket diodes)
     - 338, then 23 (the round's reroute left 48 router violations)
   * - sign-off setup, slow / typical
     - -8.805 ns (735 endpoints) / -0.915 ns
     - -3.645 ns (417 endpoints, 175.4 ns) / 1.748 ns
   * - sign-off hold, worst
     - -0.320 ns
     - -0.588 ns (shift, slow, 128 endpoints into the display list's A_DIN)
   * - slew misses, slow corner
     - 441 pins
     - 147 pins
   * - clock slew, clk_scan port skew
     - 162.66 ps, 1.855 ns
     - 324.58 ps at 27 pins, 1.061 ns (passes)
   * - routing shorts
     - 3
     - 23, all near (1,872 to 1,900, 1,531 to 1,540)

The worst setup path runs from the tile store's capture_data[422] register into a clock
gate's enable, the path that global routing already showed at -4.908 ns, through weak cells
on long routes that no repair after global routing reached. The shift hold misses run from
the host bridge's entry data into the display list's write data pins. The routing shorts
are what the antenna round's reroute left where the east column's upper channel meets the
spine. clk_scan's port skew now passes, with the test-mode muxes fed from the trunk.

Sign-off's routing check still counts the 38 chip ports on the pads' TopMetal2 pins as nets
above Metal5 (a tool row in signoff/pending).
