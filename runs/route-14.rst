route-14
========

The flow towards GDS on the RTL of commit 731e95e, eight threads, 2,200 um core. Synthesis,
placement and the first clock-tree step gave exactly the figures of route-13. The run was
stopped after the tree, changed to time one corner a session (commit 166eedc), taken up
again from the tree, and stopped in detailed routing once global routing had shown the
cause of its overflow. Its figures come from the stage logs in the cache folder.

Clock trees, one corner a session
---------------------------------

With both corners loaded in one session, the clock-tree step timed the divided flash clock
and the forwarded disp_pclk with one corner's latency on the launch side and the other's on
the capture side. The worst setup path, from the flash master's request toggle on clk_core
into its output shift register on clk_flash, shows the clk_core pad at 0.25 ns on launch
and 0.08 ns on capture in the same slow-corner report::

     1    0.16    0.45    0.25   29.38 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
    ...
     1    0.16    0.16    0.08   38.92 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
    ...
                                 -5.72   slack (VIOLATED)

Hold repair had put nine sg13g2_dlygate4sd3_1 cells (about 6 ns) on that path, because the
fast-corner hold check saw the slow corner's clock latency. The worst fast hold miss,
-6.38 ns on disp_rgb[7], came from the same mix: the capture path through disp_pclk showed
the output pad at 5.68 ns, a slow-corner delay.

The tree step now loads the slow corner alone for the tree and setup repair. Hold is then
repaired in two more sessions, at the slow corner and at the fast corner, and shift-mode
hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - point
     - both corners (route-13)
     - one corner a session
   * - slow WNS after the tree
     - -4.772 ns
     - -1.706 ns
   * - slow WNS, TNS after setup repair
     - -5.715 ns, -248.3 ns
     - -0.633 ns, -11.8 ns
   * - slow hold after hold repair
     - not read alone
     - -3.257 to +0.048 ns
   * - fast hold after hold repair
     - -6.380 ns
     - -1.371 to +0.044 ns
   * - shift hold, fast
     - +0.013 ns
     - -1.165 to +0.013 ns
   * - cells, area
     - 74,643, 1,280,308 um2
     - 74,921, 1,284,905 um2

The slow-corner hold misses before repair were disp_rgb (the panel's 2 ns hold against
disp_pclk), the flash master's paths into clk_flash, whose edge comes about 3 ns after the
clk_core edge that launches them, and tile-store bank registers behind clock gates.

Global routing
--------------

Global routing took 204 s and left 2,938 overflowed edges. Slow WNS on global-route
parasitics was -4.694 ns, TNS -1,168.9 ns, with 79,059 cells (1,307,429 um2). 2,647 of the
overflows were in gcells with no capacity at all, and binning the congestion report by
place put nearly all of them between y 1,900 and 2,125 um and x 1,100 and 1,900 um::

    y 1975 to 2100, vertical, no capacity: 371 + 447 + 323 + 428 + 322
    x 1200 to 1800, vertical: 256 + 285 + 456 + 437 + 285 + 363

That is the line buffer, placed as in the plan at x 810 of the band's lower row, straight
over the spine. Over a macro only Metal5 is free and it runs horizontally, so every wire
from the spine up to the render channel had to pass the 57 um gap west of the line buffer or
go round its east end, and the router put the rest over the macro. The worst setup path
after global routing, from the encoder's window level into the pool's free count, had a
0.60 pF net on an sg13g2_nor3_2 (3.28 ns). Its route was not traced.

Fix: the line buffer goes to the east end of the band's lower row, over bank 7, so that
the spine opens straight up to the render channel (commit 558d489, run route-15).

Detailed routing was started on this global route and stopped in its first iteration
(41,801 violations at 40%).
