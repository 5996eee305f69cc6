eco-39
======

Release 1.3 leaves two setup endpoints and one slew miss after its three ECO rounds. Run eco-39
took release 1.3's final database through one more slow and one more fast round of the same
commit (80bca6a, six threads), then the final views and a layout sign-off. Run eco-39s took
the slow round's database alone to the final views and the same sign-off (four threads).

Causes in release 1.3
---------------------

The worst path runs from bank 2's read data (A_DOUT[43], 7.81 ns after the clock at the slow
corner) through four wire buffers into the tile store's capture_data[171]. One of the four,
wire48564, stands at strength 2 from detailed routing on. Release 1.2's second slow round sized
it up to 4; release 1.3's did not, since the path did not yet fail in its timer. The flow read
it at -0.17 ns only in the extraction after that round's route, and the fast round that
follows repairs no setup. The second path is release 1.2's, from the tile decoder's state into
the line decoder's window, through an AO221 of strength 1 at 73 fF.

::

    A_DOUT[43] (RM_IHPSG13_1P_1024x64_c2_bm_bist)   7.8075   11.4788
    wire48565/X (sg13g2_buf_4)                      0.2856   11.7643
    wire48564/X (sg13g2_buf_2)                      0.2645   12.0288
    wire48563/X (sg13g2_buf_4)                      0.2680   12.2969
    wire43184/X (sg13g2_buf_4)                      0.2396   12.5364
    slack (VIOLATED)                                        -0.1539

The slew miss is one net: a NAND2 of strength 1 at (2,434, 1,629) um drives two buffers and
four diodes 575 um away, at 2.516 ns against 2.507 ns. The diodes came from the fast round's
diode rounds, after the last repair at the slow corner.

The rounds
----------

The slow round started at -0.235 ns in the flow's timer (kit Liberty), sized one driver,
buffered 14 weak drivers with 16 buffers and one macro output, and ended its repair at
-0.047 ns. It routed 53 nets in 562 s (734 s for the round). The fast round gave 16 endpoints a
delay cell in three passes and routed 19 nets in 603 s (757 s). Neither left an antenna net or
a router violation.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - eco-39s (slow round)
     - eco-39 (slow and fast)
   * - setup, sign-off
     - -0.154 ns, 2 endpoints
     - +0.082 ns
     - +0.082 ns
   * - hold, sign-off
     - passes
     - +0.021 ns
     - +0.037 ns
   * - slew besides the pads
     - 6 pins, one net, 2.516 ns
     - none
     - none
   * - capacitance besides the pads
     - none
     - read_data[128]_reg/Q, 331 fF
     - read_data[128]_reg/Q, 331 fF
   * - clocks, antenna
     - pass
     - pass
     - pass
   * - cell area
     - 1,386,700 um2
     - 1,387,100 um2
     - 1,387,300 um2

::

    eco-39:  SIGNOFF FAIL granulite (not signed off): 4 passed; failed: antenna, slack, clocks;
             open: routing, electrical; not run: lock, bench, coverage, ...
             figures: setup_slack_ns=0.081876 hold_slack_ns=0.037491 cell_area_um2=1.3873e+06

The slack, clocks and antenna checks fail only on the pending rows of release 1.3's checkout,
under which nothing fails. Electrical leaves the eight bidirectional pads' 10.29 pF and one
register output at 331 fF at the slow corner, which the slow round's route made and which no
later round repairs. Routing leaves the top_layer 'tool:' row.

Main now runs this second slow and fast pair as the last two rounds of the ECO stage.

Not run
-------

The GDS was not rebuilt: the sign-off's file check read release 1.3's GDS, so drc, lvs, the
bench and the own scripts were not run on either database. Both are rounds on top of a release
database, not builds from a clean checkout.
