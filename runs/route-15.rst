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
