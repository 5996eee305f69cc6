route-15
========

The flow to GDS on commit 558d489, which moves the line buffer to the east end of the band's
lower row (route-14). Synthesis is route-14's (977,926 um2, 8,415 flops). The stages up to
global routing ran with four threads, detailed routing and the later stages with eight.

Placement and clock trees
-------------------------

.. list-table::
   :header-rows: 1

   * - point
     - route-14 (line buffer over the spine)
     - route-15 (line buffer at the east end)
   * - rows, utilization at the floorplan
     - 1,805,789 um2
     - 1,811,733 um2, 60.7%
   * - global placement, slow WNS, TNS
     - -3.517 ns, -103.9 ns
     - -3.311 ns, -39.7 ns
   * - placement, slow WNS, TNS after repair
     - -2.913 ns, -31.1 ns
     - -2.949 ns, -17.7 ns
   * - placement, hold slow, fast
     - +0.067, +0.029 ns
     - +0.072, +0.031 ns
   * - after the trees and setup repair, slow WNS, TNS
     - -0.633 ns, -11.8 ns
     - -0.318 ns, -2.5 ns
   * - hold after repair, slow, fast
     - +0.048, +0.044 ns
     - +0.042, -0.037 ns
   * - shift hold after repair, fast
     - +0.013 ns
     - +0.014 ns
   * - cells, area after the tree stage
     - 74,921, 1,284,905 um2
     - 73,926, 1,269,481 um2

After the trees the slow corner is within the -0.49 ns goal. The fast hold repair left
-0.037 ns on a path from the encoder's window into a bank register of the tile store.

Global routing
--------------

Global routing took 249 s. The overflow fell from 2,938 to 656 edges::

    Metal2          534714        173294           32.41%             0 /  1 / 139
    Metal3          894672        294831           32.95%             2 /  0 / 83
    Metal4          992214        204627           20.62%             0 /  4 / 241
    Metal5         1226273        213283           17.39%             7 /  0 / 193

Slow WNS on global-route parasitics is -6.562 ns (TNS -831.9 ns), with 78,064 cells and
1,292,005 um2. The worst paths run through the line encoder, whose cells the placer put on
both sides of render buffer 1, at y 2,374 to 2,393 um above the macro and at y 2,196 to
2,211 um in the render channel below it, with nets in both directions. Over the macro no
vertical layer is free, so each such net goes round an end of the 703 um wide macro and
carries 0.14 to 0.20 pF on X1 cells::

     2    0.17    2.60    2.06    7.68 ^ _099725_/Y (sg13g2_o21ai_1)
     6    0.20    2.53    2.47   14.62 ^ _099766_/Y (sg13g2_xnor2_1)
                                 -6.56   slack (VIOLATED)

The placer does not know that a net cannot cross a macro vertically. The strip north of the
band's upper row needs to be closed to the core logic, or the line encoder kept to the spine,
before the next routed run. Neither was tried in this run.

Detailed routing
----------------

Detailed routing (eight threads, ten iterations) took 5,570 s. Violations after each
iteration::

    26413 15100 14230 1201 526 475 468 458 458 458 455

Of the 455 left, 359 are shorts (354 on Metal4, 5 on Metal5), 340 of them between a signal
wire and VDD or VSS, 92 are Metal spacing and 4 are cut spacing. Every one lies over or at
the edge of render buffer 1 (x 1,200 to 1,900 um, y 2,200 to 2,400 um): signal wires that
global routing sent across the macro meet its Metal4 supply pins. They are the same nets
that go round or over the macro in the timing paths above. The antenna check found 280
nets (340 pins) over the limit. Antenna repair was not run, because each round reruns the
router's first passes and the violations around the macro come first.

The final stage counts 78,064 cells without fill (1,292,005 um2) and 6.49 m of wire
(Metal2 1.32 m, Metal3 2.13 m, Metal4 1.51 m, Metal5 1.53 m). The picture (route-15.png)
is the routed layout from the final stage.

Gate-level checks on the final netlist
--------------------------------------

``make scan-shift`` and ``make reset-x`` on route-15's final.v (Icarus Verilog, one thread
each) both pass::

    scan_shift: shift mode, 8 chains, 8415 flops, 3220 cycles at 40 ns with 1052 to flush, spi_cs_n 1
    scan_shift: chain 4 to disp_rgb[4]: 1052 flops, 8 falling edge, 0 unclocked, 0 out of shift, stages expected 1051 measured 1051, 1117 bits compared, 0 mismatches, 0 unknown (0 while flushing), ok
    scan_shift: PASS
    reset_x: rst_n released at 617.59 ns after 64 core cycles
    reset_x: PASS

The shift simulation took 602 s and the reset simulation 100 s.

Sign-off run
------------

The sign-off command was run on route-15's databases from a checkout of commit f937dcf,
whose constraints no longer drop the hold and removal checks on spi_cs_n (route-15 was
built with that exception). It ran in two parts, because the GDS was still being filled
when the first part started: every check but drc and lvs (``--only ... -j 8``, out folder
full_a), then drc and lvs on the GDS (full_b). The first part ended::

    SIGNOFF FAIL granulite (not signed off): 17 passed; failed: gatesim, rtl, grid, routing,
    antenna, power, ir, slack, clocks, electrical, record; not applicable: frozen, rebuilt,
    levels, faults; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - check
     - result
     - main figure
   * - lock, design, size, structure, placement, equiv, crossings, bench, parasitics,
       corners, coverage, macros, exceptions, constrained, sdc, mutants, goals
     - pass
     - crossings 22 of 22, mutants 26 of 30 and 17 of 20, equiv 6 of 6 (scan_en = 0)
   * - slack
     - fail, 41 of 60 items
     - setup -12.689 ns (func, slow; 1,233 of 19,234 endpoints), hold -1.067 ns into
       tile-store bank registers, removal -0.445 ns from spi_cs_n, shift setup -0.329 ns
       on scan_en and -2.163 ns on flash_cs_n
   * - electrical
     - fail, 1 of 28 items
     - slew up to 7.139 ns, 774.6 fF on the tile-store bank enables, one clock buffer at
       fanout 16
   * - clocks
     - fail, 21 of 27 items
     - clock slew 1,577 ps at 133 bank register clock pins, clk_scan port skew 2.847 ns
   * - routing
     - fail, 2 of 10 items
     - the router's violations over render buffer 1, 23 supply shorts, 38 pad nets on
       TopMetal2
   * - antenna
     - fail
     - 280 nets, ratio up to 267.9 against 200
   * - grid
     - fail, 9 of 15 items
     - no block pin and no power.sources for VDD, VSS and the ring supplies
   * - power, ir
     - fail, error
     - the workload runs pclk_in at 20 ns against the 100 ns of func
   * - gatesim
     - fail, 0 of 22 items
     - each run stopped on one error, a flash_sck edge at time 0 from a random start
   * - rtl
     - fail, 3 of 6 items
     - 3,847 of 8,009 registers' next states, two flash_io outputs and 192 macro inputs
       differ from the RTL, compared with scan_en = 0
   * - record
     - error
     - runs/signoff.csv has no row yet (a run with --record)

The setup miss grew from -6.56 ns on global-route parasitics to -12.689 ns extracted, on the
same line encoder paths. The hold misses into the tile-store bank registers, which were met
on placement parasitics after the tree, come from the routed clock: 133 of their clock
pins see 1.58 ns slews. The drc and lvs part on the GDS (full_b) gave lvs 25 of 26 items, the one failure a short
of VDD, VSS and a clock net from the router's supply shorts. drc had not finished after
more than an hour, when the session ended, and has no result. The rtl miss is not diagnosed. The equivalence of the final netlist
to the synthesized one passed, and each gate-level bench run failed only on the time-0
flash clock check, but the rtl check compares the netlist with the RTL directly, and the
168 clock gates inferred in synthesis are one difference between the two that was not
ruled out. The gatesim failure is the bench's: its flash clock check counted an edge from
the random start state before the first reset. The bench now leaves out edges before the
first reset and while rst_n is low, and was seen to fail again with its window widened to
100,000 cycles. gatesim was not run again.

Power, static drop and current density
--------------------------------------

The power and ir checks of the full run stopped on the workload's pixel clock (20 ns,
against the 100 ns of func) and on a grid with no feed points. The configuration now
passes the bench +fast_pixel_ns=100 for the workload, and feeds VDD and VSS on the core ring
opposite each core supply pad (TopMetal2 on the north edge, TopMetal1 on the west). With
it, ``signoff run --only grid,power,ir -j 4`` on route-15's final database gives power
40.34 mW (typical corner, clock 17.69 mW), static drop 0.306% on VDD and 0.255% on VSS
against 3%, and grid 11 of 15 items, the four pad ring supplies still without a feed.

``make current-density`` (scripts/check_current.py) read the current tables of an earlier
ir run with the same feed points (38.1 mW)
and route-15's final.def against the DCCURRENTDENSITY limits of the technology LEF::

    PASS: 848805 segments and vias within the limit, worst ratio 0.4954 on VSS Metal1 at (1769.655, 1134.000)

.. list-table::
   :header-rows: 1

   * - layer
     - limit
     - VDD worst ratio
     - VSS worst ratio
   * - Metal1
     - 1 mA/um
     - 0.292
     - 0.495
   * - Via1 to Via3
     - 0.4 mA a cut
     - 0.156
     - 0.147
   * - Metal4
     - 2 mA/um
     - 0.322
     - 0.429
   * - Via4
     - 0.4 mA a cut
     - 0.244
     - 0.252
   * - Metal5
     - 2 mA/um
     - 0.027
     - 0.028
   * - TopVia1
     - 1.4 mA a cut
     - 0.184
     - 0.159
   * - TopMetal1
     - 15 mA/um
     - 0.031
     - 0.033
   * - TopVia2
     - 10 mA a cut
     - 0.119
     - 0.143
   * - TopMetal2
     - 16 mA/um
     - 0.021
     - 0.026

The tables give no width or cut count. A wire's width is taken from the DEF's supply wire
that holds both ends, a segment on no supply wire (cell and macro pin metal, every Metal4
row) is judged at the layer's minimum width, and a via row counts as one cut, so each
figure can only overstate the density. The script was seen to fail on a hand-written
segment at 1.14 times its limit and on a malformed row (``make current-density-selftest``).
