route-24
========

The second floorplan on the 53% outline, from commit 25a8c88 with six threads, to global
routing, then the repair stage's first session on the global routes at commit f91e55e. The
bank channels are 112 and 164 um, since route-23 overflowed in the upper west mouth, and
Metal3 keeps 0.25 of its tracks back in global routing in place of 0.35. The sum of the
channel heights is unchanged, so the band and the keep-out clearance stay as in route-23.
Metal5's reserve of 0.1 was then tried at 0 on route-24's trees, in a routing-only trial,
and the flow takes it (commit d111153). The clock tree of this run predates the clock changes
merged in commit 336ca4b.

.. list-table::
   :header-rows: 1

   * - point
     - route-23
     - route-24
   * - floorplan, utilization of the rows
     - 51.5%
     - 51.5%
   * - global placement, slow WNS
     - -1.500 ns
     - -2.068 ns
   * - placement, slow WNS, TNS
     - -1.388 ns, -31.8 ns
     - -2.251 ns, -67.9 ns
   * - after the tree and slow hold repair, slow WNS
     - -0.570 ns
     - -1.005 ns
   * - global routing: overflow
     - 207
     - 49 (15 with Metal5's reserve at 0)
   * - global routing: slow WNS, TNS
     - -3.967 ns, -498.1 ns
     - -2.245 ns, -444.4 ns
   * - repair on global routes: slow WNS, TNS
     - stopped (GRT-0183, then DPL-0036)
     - -2.073 ns, -227.8 ns

The floorplan check reads 51.5% at global placement, within two points of 53%, and passes::

    check_floorplan: core 2280 um, 2163260 um2 of rows, netlist cells at global placement 51.5%, now 69435 cells 1176295 um2 (54.4%)

Of the 15 overflowed edges left, 13 still lie in the upper west mouth, at most one track
over in any cell, against route-23's 160.

The repair on global routes took 93 s for repair_design and 245 s for setup repair, and
routing in full twice took 88 and 58 s. Its setup repair left the line decoder's bit window
as the only failing group (bits[19] to bits[21], -2.073 ns). The same loop sets the placed
WNS, which moves by almost 0.9 ns between route-23 and route-24 with the placement alone,
so the criterion of -0.49 ns at placement waits on the line decoder's logic depth, not on
the floorplan.

The hold and shift sessions of the repair stage and detailed routing were stopped when the
release run started, to leave it the cores. They first run in that release.
