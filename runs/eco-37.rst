eco-37
======

Release 1.2's five setup endpoints in the flow's timer (-0.29 to -0.06 ns, two in sign-off at
-0.126 ns) are the tile decoder's ``state_q[2]`` into the line decoder's window, and each path
passes one weak stage on a long net, which both slow rounds left:

.. list-table::
   :header-rows: 1

   * - endpoint
     - weak stage
     - load
     - slew
     - delay
   * - bits[22]
     - ``_092213_`` (sg13g2_a221oi_1)
     - 70 fF
     - 1.49 ns
     - 1.05 ns
   * - bits[23]
     - ``_092182_`` (sg13g2_nor4_2)
     - 80 fF
     - 1.08 ns
     - 0.95 ns
   * - bits[12]
     - ``_093186_`` (sg13g2_nor4_2)
     - 50 fF
     - 0.69 ns
     - 0.69 ns
   * - bits[25]
     - ``_091967_``, ``_091969_`` (sg13g2_nor4_2)
     - 30 fF each
     - 0.48 and 0.50 ns
     - 0.45 and 0.40 ns
   * - bits[18]
     - ``_092602_`` (sg13g2_nand4_1)
     - 20 fF
     - 0.50 ns
     - 0.57 ns

The AO221's net has held 63 to 65 fF in every extraction since detailed routing, for a load
136 um away, so its route is a detour that no round changed. The slow rounds' buffering step
read only the worst path into each failing endpoint, after sizing, and only stages over
0.8 ns: in round 2 it found one driver. It now reads three paths to an endpoint within 0.1 ns
of failing and buffers stages over 0.45 ns, except buffers and inverters of strength 8 or 16
(commit 3d765b8).

Run eco-37 took release 1.2's final ECO database through one slow and one fast round of that
commit (six threads), then the final views, the GDS and a layout sign-off (``signoff run
--only design,parasitics,corners,slack,clocks,electrical,antenna,routing,placement``). The slow
round gave 68 weak drivers and one macro output a buffer each and routed them in 599 s. The
fast round gave 12 endpoints a delay cell, routed in 472 s and took its one antenna net to none
with a diode route (549 s).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - eco-37
   * - setup, slow, flow's timer (kit Liberty)
     - -0.291 ns, TNS -0.9 ns
     - -0.080 ns, TNS -0.1 ns
   * - setup, sign-off
     - -0.126 ns, 2 endpoints
     - passes, +0.075 ns
   * - hold, sign-off
     - -0.005 ns at disp_rgb[11]
     - passes, +0.035 ns
   * - clock slew, typical
     - 154.59 ps at one pin
     - 154.62 ps at the same pin
   * - capacitance, slow, besides the pads
     - 330 fF and 74.0 fF
     - 301.5 fF at ``place35122/X``
   * - antenna nets
     - 1
     - none
   * - cell area
     - 1,385,342 um2
     - 1,387,245 um2

Sign-off's slack and antenna checks fail only on their pending rows, which nothing fails under.
eco-37's slow round still buffered clock pins over 0.2 ns only, so the capture register at
154.62 ps was left; main now buffers clock pins over 0.17 ns (commit 799f768). eco-37 is not a
release: drc, lvs, the bench and the own scripts were not run on it, and it is two rounds on
top of a release's database, not a build from a clean checkout.

::

    SIGNOFF FAIL granulite (not signed off): 4 passed; failed: antenna, slack, clocks; open:
    routing, electrical; not run: lock, bench, coverage, mutants, gatesim, ...
    figures: setup_slack_ns=0.074909 hold_slack_ns=0.034661 cell_area_um2=1.3872e+06
