eco-38
======

Run eco-38 took eco-37's final database through one slow and one fast round of commit 799f768
(six threads), then the final views, the GDS and the same layout sign-off as eco-37. The
commit buffers register clock pins over 0.17 ns of slew at the slow corner, where 0.2 ns was
used before, and repeats the fast round's diode round while nets are left.

The slow round gave the one clock pin over 0.17 ns (the tile-store capture register that
release 1.2 and eco-37 left at about 154.6 ps at the typical corner) a buffer, buffered 14 more
weak stages on near-failing paths, sized one driver, and routed 77 nets in 534 s. The fast
round found no endpoint under 0.02 ns and no antenna net, and its route took 340 s.

.. list-table::
   :header-rows: 1

   * - item
     - eco-37
     - eco-38
   * - setup, slow, flow's timer (kit Liberty)
     - -0.080 ns
     - -0.012 ns
   * - setup, sign-off
     - +0.075 ns
     - +0.075 ns
   * - hold, sign-off
     - +0.035 ns
     - +0.035 ns
   * - clock slew, typical
     - 154.62 ps at one pin
     - 118.18 ps, every pin passes
   * - capacitance besides the pads
     - 301.5 fF at one buffer
     - none
   * - antenna nets
     - none
     - none
   * - cell area
     - 1,387,245 um2
     - 1,387,640 um2

::

    SIGNOFF FAIL granulite (not signed off): 5 passed; failed: antenna, slack; open: routing,
    electrical; not run: lock, bench, coverage, mutants, gatesim, ...
    figures: setup_slack_ns=0.074915 hold_slack_ns=0.034707 cell_area_um2=1.3876e+06

The slack and antenna checks fail only on their pending rows, which nothing fails under, and
clocks passes all 27 items. What is left in these checks is the eight bidirectional pads'
10.29 pF and the top_layer 'tool:' row. eco-38 is four ECO rounds on top of release 1.2's
database, not a build from a clean checkout, and drc, lvs, the bench and the own scripts were
not run on it.
