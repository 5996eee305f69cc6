route-33
========

An RTL change for the setup miss that eco-28's sign-off left at the line decoder's window
(-0.626 ns at ``bits[21]``, func, slow corner), judged through global routing. The tile decoder
registered its bypass condition for an arriving quarter one cycle early, from its next state,
and the line decoder placed the piece into the window's front by a one-hot select on the low
five unread bits instead of the window shift. Both modules were proved equal to their frozen
versions at their ports from reset, the bench passed 16 of 16 runs with 449 tile cycles, and
the mutants check caught 28 of 30 as before.

On the synthesized netlist without wires (slow corner, fanout buffered), the worst path from the
tile decoder into the window fell from 6.18 to 4.40 ns. The window's own loop, from ``bits``
through the quotient count back to ``bits``, stayed at 5.68 ns and became the worst path into
the window.

The run is ``make global_route`` with the flow of commit 5973921 on four threads. Release
run rel-1.1 ran the same flow on the RTL before the change, so the two differ only in the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL before the change (rel-1.1)
     - with the change (route-33)
   * - synthesized cells
     - 69,301
     - 69,788
   * - slow WNS at global placement
     - -1.188 ns
     - -2.172 ns
   * - slow WNS after the placement stage's repair
     - -0.158 ns (TNS -0.6 ns)
     - -1.132 ns (TNS -3.1 ns)
   * - slow WNS after the tree stage's hold repair
     - 0.285 ns
     - -0.622 ns
   * - global-route demand
     - 905,611 (21.06%)
     - 978,954 (22.77%)
   * - global-route overflow
     - none
     - 8 (2 horizontal edges at most)

The worst placed path is the window loop, ``bits[12]`` to ``bits[2]``, where a one-strength
AO221 drives 0.09 pF at 1.83 ns of slew (1.49 ns of delay) into the register's last buffer::

    1  0.09  1.83  1.49  9.57 ^ _094134_/Y (sg13g2_a221oi_1)
    1  0.01  0.11  0.62 10.20 ^ place30439/X (sg13g2_buf_4)
                             -1.13  slack (VIOLATED)

The overflow lies at the east mouths of banks 4 and 5 (x 1,886 um, y 734 to 842 um), one track
over on Metal3, among the banks' read data and capture nets. The repair on global routes then
stopped in its incremental route with GRT-0232 (routing congestion too high), so the run ends
at global routing.

The change took 8% more routing demand and put the window loop 1 ns over the old RTL's worst
placed path. It was taken back (commit 378e8de), and commits 5e78df9 and 3e5b372 keep it in the history.
Not tried: the tile decoder's half of the change alone.
