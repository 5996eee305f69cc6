route-21
========

The flow to GDS at commit d319f2a with four changes against release-19: wire capacitances
fitted to route-18's extraction and scaled per corner as sign-off does (run eco-20), the macro
antenna diodes placed before the placement stage's first legalization instead of after the
clock trees, synthesis that names each flop after its register (commit 3e63c67), and a second
detailed route of the nets in the router's last violations. Every stage ran with six threads
in a fresh build folder; synthesis to scan stitching ran at commit 258503b, whose scripts for
those stages are the same. The ECO stage was not run, and the final views come from detailed
routing. Sign-off ran once on the GDS with twelve cores, without ``--record``.

Placement, trees and routing
----------------------------

.. list-table::
   :header-rows: 1

   * - point
     - release-19 (route-18)
     - route-21
   * - synthesis
     - 991,687 um2, 64,699 cells
     - 991,476 um2, 64,748 cells
   * - placement, slow WNS, TNS
     - -2.621 ns, -25.8 ns
     - -2.882 ns, -40.6 ns (the fitted capacitance, with the diodes)
   * - after the trees and setup repair, slow WNS
     - -1.372 ns
     - -0.998 ns
   * - after the slow hold session, slow WNS, hold
     - -0.677 ns, +0.101 ns
     - -0.481 ns, +0.139 ns
   * - global routing: overflow, slow WNS, TNS
     - 431, -1.462 ns, -139.2 ns
     - 301, -10.158 ns, -2,079.2 ns
   * - legalization after the tree
     - 36 cells failed, largest move 330.7 um
     - none, since the diodes were placed with the other cells
   * - detailed routing: time, violations, antenna nets
     - 2,686 s, 3, 268
     - 2,874 s, 6 (18 after the second route), 216

The placement and tree figures are read with the fitted capacitance, so they are not directly
comparable with release-19's. The slow WNS after the trees still improved by 0.37 ns.

Global routing put 0.69 pF on the net from the line decoder's ``_088413_`` (an a21oi_1) to two
loads 370 um away, and 0.35 pF on the net from ``_084843_``. Both sit where the right-hand bank
column meets the band of smaller macros, around (1,800 to 2,000, 1,400 to 1,800) um, and the
congestion report puts 110 of its 218 overflowing cells in that area and 56 more at
the same place on the left. The global routes detoured around the crowded channel mouths, and
placement's estimate knew nothing of the detour, so no repair sized those drivers.

The second route of the last violations' nets made things worse: the first ten rounds left 6
violations on 2 nets (Metal4 shorts to VDD and VSS at (1,845, 1,514) and (1,840, 1,632)), and
routing those 2 nets again in 628 s left 18. The step was taken out again (commit 739791a).

Sign-off
--------

``SIGNOFF FAIL granulite (not signed off): 19 passed; failed: rtl, record; open: grid,
routing, antenna, drc, lvs, slack, clocks, electrical`` (46 minutes). rtl failed only on its
stale pending row: every register and macro input was proved, so the row is removed. record
compares with release-19's figures and fails on setup slack, wire length and excepted
endpoints, which a changed flow moves, so it gets a pending row. Power is 40.94 mW and IR
drop 0.27%. scan-shift, reset-x and current-density (worst 0.446 of the limit, VSS Metal4)
pass on its final netlist.

.. list-table::
   :header-rows: 1

   * - item
     - release-19
     - route-21
   * - setup, slow corner (func, mbist)
     - -6.072 ns, 747 endpoints, 363 ns
     - -8.805 ns, 735 endpoints, 653.5 ns (the detoured line decoder net)
   * - setup, typical corner
     - met
     - -0.915 ns, 30 endpoints
   * - hold, worst
     - -0.350 ns typical
     - -0.320 ns fast in shift, 225 endpoints
   * - slew, slow corner
     - 1,147 pins, worst 4.804 ns
     - 441 pins, worst 8.886 ns
   * - capacitance, slow corner
     - 256 pins
     - 178 pins
   * - clock slew, typical corner
     - 347.09 ps at 15 pins
     - 162.66 ps at 2 pins
   * - clk_scan port skew, slow corner
     - 1.721 ns at 13 registers
     - 1.855 ns at 77 registers
   * - antenna nets
     - 268
     - 216
   * - rtl
     - 2 registers and 18 macro inputs differ
     - pass, every register and macro input proved
   * - routing, drc, lvs
     - one Via4 VSS short; window coverage; 25 of 26
     - 13 Metal4 short markers, shorts of two signal nets with VDD and VSS near (1,840 to
       1,868, 1,496 to 1,632); window coverage (M2Fil.h 5, M3Fil.h 1, M4Fil.h 1, M5Fil.h 9);
       lvs 25 of 26, the same nets joining VDD and VSS

Fewer pins break the slew and capacitance limits and the clock slew misses almost vanish,
as the repairs before routing now see the routed capacitance. Setup got worse, in the one
crowded corner. The next run needs that corner opened up, for example with soft placement
blockages in the mouths of the bank channels, before the ECO stage can close what remains.
