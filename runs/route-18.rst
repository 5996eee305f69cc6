route-18
========

The flow to GDS with the render engine's flash row address registered a cycle ahead (commit
9e59808), the tree stage's fanout split and the fast hold session that keeps slow setup
(commit cab5e1f), and the new ECO stage that repairs slew, setup and hold on extracted
parasitics after detailed routing. Stages up to global routing ran with four threads,
detailed routing and the later stages with eight. The stage scripts are those of commit
3b0a8ed, which the stages took up as they were written during the run.

Placement, trees and routing
----------------------------

.. list-table::
   :header-rows: 1

   * - point
     - route-17
     - route-18
   * - synthesis
     - 990,005 um2, 8,542 flops
     - 991,687 um2, 8,585 flops, 175 clock gates
   * - scan chains
     - 1,067 or 1,068 flops
     - 1,073 or 1,074 flops
   * - placement, slow WNS, TNS
     - -2.809 ns, -24.5 ns
     - -2.621 ns, -25.8 ns
   * - after the trees and setup repair, slow WNS
     - -0.298 ns
     - -1.372 ns (line decoder bits path, six rebuffer cells)
   * - after the slow hold session, slow WNS, hold
     - -0.488 ns, -0.155 ns
     - -0.677 ns, +0.101 ns
   * - fast hold session, hold before and after
     - -1.372 ns, -0.000 ns
     - -1.325 ns, +0.086 ns
   * - global routing: overflow, slow WNS, TNS
     - 116, -1.647 ns, -146.6 ns
     - 431, -1.462 ns, -139.2 ns
   * - detailed routing: time, violations, antenna nets
     - 3,796 s, 0, 230
     - 2,686 s, 3, 268
   * - routed, extracted: slow WNS, TNS, electrical misses
     - -3.326 ns, -146.9 ns, 1,150
     - -4.751 ns, -171.3 ns, 1,398

The flash address path of route-17 is gone. The tree stage now splits two gated roots that
drove 16 branches. Removing the setup repair's rebuffer chains after the tree, as placement
does, was tried on this database and read -1.613 ns against -1.372 ns, so it was not kept.

The 4,138 macro diodes crowded the bank channels, and legalization failed on 36 cells within
its default reach (DPL-0036). It now tries again with a reach of 2,000 by 400 um, which placed
every cell (largest move 330.7 um). At global routing bank 4's input registers missed hold by
up to 0.68 ns at the slow corner, so the ECO stage repairs hold at the slow corner as well.

The worst extracted path after detailed routing is a tile-store capture register through
weak cells that drive 0.19 to 0.24 pF of routed wire into a clock gate's enable (-4.75 ns).

ECO stage trials on route-17's database
---------------------------------------

route-17 was rebuilt from commit b8eda0e (its figures repeated exactly up to detailed
routing) to try the ECO stage on a routed database. The first version extracted the wires in
the ECO session itself and stopped in detailed routing::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2565.6, 1622.63) end=(2567.52, 1611.12), layer Metal2 on net net35649

The extractor reorders the routed wires of every net it reads into trees with junctions, and
the database then held 827 wires whose steps from a junction are diagonal. The routed
database had none. Extraction now runs in a session of its own whose database is not written
(flow/extract.tcl), and the ECO session reads its SPEF. A first attempt without reading the
SPEF back timed the wires as unannotated (75,669 drivers) and saw slow WNS +0.849 ns.

Legalization with the unchanged cells locked failed on 4 of the new buffers (DPL-0036), so
the stage legalizes all cells again where that happens and routes again every net whose pins
changed or moved (1,764 nets in the first round).

.. list-table::
   :header-rows: 1

   * - point on route-17's database
     - slow WNS
     - slow TNS
     - electrical misses
   * - routed, extracted
     - -3.326 ns
     - -146.9 ns
     - 1,150
   * - after round 1 (356 buffers, 259 cells resized), extracted
     - -2.955 ns
     - -109.8 ns
     - 369
   * - after round 2, extracted
     - -1.169 ns
     - -25.8 ns
     - 249
   * - after a third round, extracted
     - -1.170 ns
     - -26.4 ns
     - 253

Round 1 estimated -0.335 ns after its repair, but its new buffers drive nets that the
placement estimate had taken for short: a bank's read data, for example, left its SRAM
through a new sg13g2_buf_1 that drove 0.54 pF of routed wire (3.44 ns of slew). The second
round sees those wires extracted and sizes them up. A third round gained nothing, because
the worst paths left run through route-17's render engine flash row offset (since changed in
the RTL), so the stage runs two rounds. Each round's
incremental detailed routing took 702 to 749 s with four to eight threads and ended without
violations.

Antenna repair on the routed wires (repair_antennas, then detailed routing) found 238 nets
over the ratio on the first round's database and inserted 171 diodes, and its own
legalization then failed on 6 of them (DPL-0036). It is not in the flow.

ECO stage on route-18
---------------------

The first round's repair inserted buffers and resized cells on route-18's routed database as
on route-17's, but 84 of its new cells found no site around the locked cells and 2 none with
every cell free, so legalization ran with the wide reach. 2,325 nets were routed again, and
the incremental global route took 19 minutes against seconds on route-17's database. Its
detailed routing did not converge::

    iteration    0       1       2       3       4       5       6       7
    violations   96,065  30,297  28,314  26,632  26,109  25,843  25,536  (stopped)

Most are Metal4 shorts (18,425) and Metal4 and Metal5 spacing, away from the cells. The
cause was not found in this run. Candidates are the guides of the congested incremental route
(route-18's global route had 431 overflows against 116) and the cells moved by the wide
legalization. The run was stopped during the eighth iteration, so route-18 has no ECO
database, and the sign-off run below is on its detailed-routing database.

Final views, GDS and sign-off
-----------------------------

The final views were written from the detailed-routing database (79,465 cells without fill,
1,322,485 um2, 6.02 m of wire) and streamed, sealed and filled as ``make gds`` does. The
front-end fill now keeps 1.6 um from the seal ring's own Activ and GatPoly. The sign-off
command ran in three parts on this GDS (out folders d_a, d_drc and d_lvs), with every check
but lock, design, bench, coverage, mutants and record::

    SIGNOFF FAIL granulite (not signed off): 14 passed; failed: goals; open: rtl, grid,
    routing, antenna, slack, clocks, electrical
    OPEN  drc          3 of 7 items passed, 1939 s
    FAIL  lvs          25 of 26 items passed, 1964 s

goals failed only because that part measured no bench figures. CI on commit 8a84882 gives
tile_cycles 449 and mbist_cycles 10,281.

.. list-table::
   :header-rows: 1

   * - check
     - route-17
     - route-18
   * - setup, slow (func, mbist)
     - -4.342 ns, 656 endpoints
     - -6.072 ns, 747 endpoints, 363 ns in all
   * - hold
     - -0.047 ns fast, 2 endpoints
     - -0.350 ns typical, -0.337 ns slow, -0.324 ns fast, up to 64 endpoints
   * - electrical
     - 854 slew, 202 capacitance, fanout 16 at a gated root
     - 1,147 slew, 256 capacitance, fanout 9 at two repair buffers
   * - clocks
     - slew 178.6 ps at 3 pins, clk_scan skew 1.845 ns
     - slew 347.09 ps at 15 pins, clk_scan skew 1.721 ns
   * - routing
     - no violation
     - one Via4 short of VSS with a clk_core leaf net
   * - antenna
     - 230 nets
     - 268 nets
   * - rtl
     - 2 registers, 18 macro inputs
     - the same 2 registers and 18 macro inputs
   * - drc
     - AFil.c1 288, GFil.d 7, M2Fil.h to M5Fil.h 18
     - M2Fil.h to M5Fil.h 18
   * - lvs
     - pass
     - one short (the Via4 short above)
   * - power, ir
     - 40.68 mW, 0.267%
     - 41.219 mW, 0.33% VDD and 0.26% VSS

The worst setup path runs from a tile-store capture register into a clock gate's enable
through cells of drive 1 that carry 0.19 to 0.24 pF of routed wire. The hold misses run from
tile-store capture registers into the scan inputs of bank 4's input registers, and first
showed at global routing, in the stage whose legalization now uses the wide reach; their
cause was not traced. Without the ECO stage, nothing repairs the routed wires, so setup is
worse than route-17's on this placement.

On the final netlist ``make scan-shift`` (309 s) and ``make reset-x`` (28 s) pass, and
``make current-density`` on the ir check's tables passes with a worst ratio of 0.4854 (VSS
Metal1 at 958.750, 2131.920).

What is next: find the cause of the Metal4 shorts in the ECO's incremental routing (its guides
and the wide legalization first), extract with the slow corner's 1.12 times the nominal
capacitance as sign-off does, and keep the macro diodes' legalization from moving cells after
the tree.
