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
