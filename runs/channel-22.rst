channel-22
==========

A trial of soft placement blockages in the bank channels' mouths, run from commit 691a7ab to
global routing with four threads. The patch was not committed.

route-21's global routing overflowed most where the bank channels meet the spine, and a line
decoder net there was detoured to 0.69 pF. One soft blockage went over the spine end of each
of the four channels, before global placement, taken from the banks' boxes: the full channel
height, 150 um into the channel and 50 um into the spine.

.. list-table::
   :header-rows: 1

   * - point
     - route-21
     - channel-22
   * - placement, slow WNS, TNS
     - -2.882 ns, -40.6 ns
     - -2.693 ns, -48.3 ns
   * - after the tree, slow WNS, TNS
     - -3.470 ns, -100.4 ns
     - -3.136 ns, -88.1 ns
   * - global routing: overflow (cells)
     - 301 (218)
     - 1,246 (861)
   * - global routing: slow WNS, TNS
     - -10.158 ns, -2,079 ns
     - -6.884 ns, -1,122 ns
   * - worst net capacitance
     - 0.69 pF
     - 0.72 pF (a repair buffer's net into bank 2)

The right-hand mouths cleared (134 overflowing cells to 16 in the upper one, 24 to 0 in the
lower), but the cells pushed out of the mouths went deeper into the upper channels, which
filled to 91.6% on the left, and about 600 overflowing cells appeared there. Legalization
after the tree also failed on five and nine cells in the channel of banks 2 and 3 (DPL-0036)
until it was given the wide reach. The blockages move the crowding rather than remove it, so
the channels need fewer cells, not only a clear mouth. Detailed routing was not run.
