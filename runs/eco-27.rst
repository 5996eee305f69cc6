eco-27
======

Two rounds of the ECO stage (flow/eco.tcl) on route-25's routed database, each run as the
first round of ``make eco`` (the flow's extraction, then ``ECO_FROM=detail_route
ECO_TO=eco_1``, then the extraction again), outside ``make``, on four threads. The first
round used the stage as it stood at commit 9e317a4 (``ECO_REPAIR`` did not exist yet, so it
ran the full repair); the second used ``ECO_REPAIR=sizing`` from commit d9f6668. Both began
from the same database, which had 48 router violations at the northwest corner of bank 6's
macro, left by the antenna round (run route-25).

Results
-------

Slack is the flow's own, read on the flow's extraction with the slow corner's factor (route-25's
sign-off read -3.645 ns where this extraction reads -3.734 ns). No sign-off run was made on
either result.

.. list-table::
   :header-rows: 1

   * - database
     - repair
     - nets routed again
     - router violations
     - antenna nets
     - slow WNS (ns)
     - slow TNS (ns)
     - slow hold (ns)
     - time
   * - route-25, detailed routing
     - none
     - none
     - 48
     - 23
     - -3.734
     - -275.6
     - 0.047
     - none
   * - full round
     - 86 buffers and 10 resized cells for slew, capacitance and fanout; 368 cells resized and
       213 pin swaps for setup; 1 hold buffer
     - 1,437
     - 0
     - 35
     - -19.506
     - -3,666.9
     - -0.050
     - 30 minutes, 24 of them in detailed routing
   * - sizing round
     - 365 cells resized and 207 pin swaps for setup; 1 hold buffer
     - 1,272
     - 26
     - 26
     - -3.040
     - -32.2
     - 0.040
     - 41 minutes, 36 of them in detailed routing

What the rounds showed
----------------------

The full round's incremental route cleared all 48 violations, but it made timing far worse.
repair_design split the net of ``_117816_`` (a nand4_1 at 1,862.9, 1,512.0 um, just west of
bank 6's northwest corner) with a buffer at 1,828.3, 1,349.5 um. The incremental route took
the half from the nand4 to the buffer, about 200 um apart, to 0.986 pF of extracted
capacitance, against 0.287 pF for the whole net before. The capture register's path into the
clock gate ``_117856_`` then took 13.8 ns in that one cell.

The sizing round adds no buffer for setup, so no net is split. It took the TNS from -275.6 to
-32.2 ns, but the worst path is the same: ``_117816_`` has no larger size in the library, and
it still drives 0.33 pF with a slew of 5.9 ns. Its reroute left 26 of the 48 violations, all
Metal5 shorts at the same corner (1,877 to 1,917, 1,529 to 1,536 um).

Both rounds point to the same cause: the cells placed at the east column's inner corners, where
the bank channels meet the spine, drive long routes through the most crowded Metal5 of the
chip. The global router's congestion report for route-25 has its overflowed edges at these
corners too (1,865 to 1,886, 1,526 to 1,541 um and 1,872 to 1,915, 741 to 857 um). The ECO does
not reach that cause; route-27 attacks it in placement.

Not checked
-----------

Neither round was followed by a second round, final views, a GDS or a sign-off run, so the
stage's convergence over rounds is still not shown. The flow keeps ``FINAL_FROM=detail_route``.
