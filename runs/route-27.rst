route-27
========

Two changes judged at global routing on the 53% outline, against release 1.0's own first
stages (commit 9e317a4, the same netlist, floorplan and power grid): routability-driven global
placement, and a repair on the global routes in the global-route stage's own session. The run
was made with ``make`` in a worktree of 9e317a4 carrying the two changes, with
``NUM_THREADS=3`` up to global routing and 6 after, beside the release run. The code is that of
commit 91569e3, except that global placement's comment was written afterwards (0206047) and
4a1df4e only moved the legality check into a procedure.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0 (9e317a4)
     - route-27
   * - global placement
     - 420 s; placed slow WNS -1.657 ns after it
     - 541 s; -1.508 ns
   * - placement
     - slow WNS -0.248 ns, TNS -0.5 ns
     - slow WNS -0.158 ns, TNS -0.6 ns
   * - clock trees and hold repair
     - slow WNS 0.206 ns after the slow session; slow shift hold -1.460 ns before its repair
     - slow WNS 0.285 ns; slow shift hold -1.394 ns before its repair, 0.053 ns after
   * - global routing
     - 11 overflowed edges, 8,696,858 um, slow WNS -3.771 ns, TNS -876.9 ns
     - no overflow, 8,491,514 um, slow WNS -2.262 ns, TNS -347.5 ns
   * - repair on the global routes
     - none
     - slow WNS -1.420 ns, TNS -33.0 ns, slow hold -0.269 ns; 379 more cells; about 5 minutes

The routability passes of global placement reported no cell inflation (GPL-1012, 0.00%), and
the spine between the bank columns is as full after them (62.5% of the rows' area over its
middle, x 1,250 to 1,800 um and y 600 to 1,600 um, against 61.1% without them). Their gain at
global routing is measured here, but its mechanism is not settled.

The repair on the global routes runs in the global-route session, between
``global_route -start_incremental`` and ``-end_incremental``, so only the changed nets are
routed again (2 s). A first test of the same repair in a separate session, which restores the
routes from their guides, stopped with GRT-0183 (heap underflow in maze routing) on net
``_009187_[8]``. A second test in the global-route session, with ten setup passes and no hold
step, gave -1.421 ns and -31.8 ns, and the clocks' setup skew read the same before and after
(clk_core 2.039 ns, clk_pix 3.996 ns), so no clock net was detoured.

Slow-corner hold repair in mode shift (new at 9e317a4) found -1.460 ns in release 1.0 and
-1.394 ns here, before the fast-corner session; route-25 had repaired mode shift at the fast
corner only and read -0.588 ns at sign-off.

Detailed routing and partial sign-off
-------------------------------------

The same worktree went on with ``make gds`` on six threads. Detailed routing took 4,140 s
and ended with no violation and 342 nets over the antenna ratio; the antenna round took
3,335 s and left 25 nets and no violation. Sign-off was then run on the final database with
``--only slack,clocks,electrical,routing,antenna`` (eight threads, before the GDS was done;
drc, lvs, grid, power and ir were not run on this layout):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - route-27
   * - setup, slow corner, func and mbist
     - -3.543 ns, 477 endpoints, 192.1 ns
     - -1.143 ns, 25 endpoints, 7.4 ns (the tile decoder's state into the line decoder's bit
       window)
   * - hold, slow corner, func
     - -0.177 ns, 9 endpoints
     - passes
   * - hold, fast corner, func
     - -0.085 ns, 28 endpoints
     - -0.097 ns, 47 endpoints (the tile encoder's window into bank 1's input registers)
   * - hold, slow corner, shift
     - -0.400 ns, 121 endpoints (host bridge into the display list)
     - -0.410 ns, 17 endpoints (the flash master's data bytes into the core's flash data)
   * - output hold, fast corner
     - -0.075 ns, 6 ports
     - -0.012 ns, 1 port
   * - slew, slow corner
     - 155 pins, worst 7.21 ns
     - 52 pins, worst 3.43 ns
   * - capacitance, slow corner
     - 68 pins
     - 25 pins (the eight bidirectional pads among them)
   * - clock slew, typical corner
     - 382.49 ps at 27 pins
     - 314.32 ps at 31 pins
   * - antenna
     - 22 nets, worst ratio 351.5
     - 25 nets, worst ratio 954.1 (Metal4)
   * - routing
     - top_layer only
     - top_layer only
   * - wire
     - 6,813,970 um
     - 6,684,900 um

The routed chip is in runs/route-27.png.

So the two changes took the routed setup miss from -3.543 to -1.143 ns and its total from
192.1 to 7.4 ns, and the slew misses from 155 pins to 52. They are in the flow from commit
91569e3 on, but no release has been built with them, and this run's antenna and fast hold
misses are a little worse than the release's.
