eco-32
======

Two more ECO rounds on eco-28's final database, a slow one and a fast one, with the stage of
commit 5973921, on four threads outside ``make`` with the stage's commands. The slow round
adds the steps that eco-28's sign-off asked for, each at the end of the round so that the
next round times them on extracted wires:

- a buffer beside each register clock pin over 0.2 ns of slew (24 pins: tile-store capture
  registers and display port registers hanging on the tree's upper branches, 670 to 1,320 um
  across);
- a buffer after each driver over 0.8 ns of slew on a failing path (8, the one-strength
  four-input NAND of eco-28's worst path among them);
- a buffer beside each macro output over its 64 fF (13);
- the farther half of the loads of each driver over a fanout of 8, counted without antenna
  diodes as sign-off counts, on a new buffer (12 scan-enable buffers);
- a tie cell of its own for every load of an over-limit tie cell, the first load too (2).

Timing in the table is the flow's own on its extraction, unless a line names sign-off.

.. list-table::
   :header-rows: 1

   * - database
     - slow WNS
     - slow TNS
     - antenna nets
     - routed nets
     - detailed route
   * - eco-28 final
     - -0.787 ns
     - -7.6 ns
     - 1
     -
     -
   * - slow round
     - -0.312 ns
     - -2.2 ns
     - 2
     - 1,097
     - 1,778 s, no violation
   * - fast round
     - -0.440 ns
     - -7.2 ns
     - 1
     - 104
     - 904 s, no violation

The fast round inserted 51 hold buffers. One of them, a 0.68 ns delay cell, went on the output
of ``bits[1]`` ahead of a buffer that the line decoder's window loop shares, which made that
loop the worst path (``bits[1]`` to ``bits[21]``, -0.44 ns)::

    8  0.05  0.18  0.49  4.03 ^ u_core/u_tile_decoder/u_line_decoder/bits[1]_reg/Q (sg13g2_sdfrbpq_2)
    1  0.01  0.07  0.68  4.72 ^ hold49318/X (sg13g2_dlygate4sd3_1)
    1  0.01  0.08  0.15  4.87 ^ hold48980/X (sg13g2_buf_1)

Sign-off
--------

``signoff run --only design,parasitics,corners,slack,clocks,electrical,antenna,routing,placement,drc,lvs``
on the final views and GDS, with the configuration of commit 5973921:

- slack: setup -0.235 ns at the slow corner in func and mbist (10 of 19,572 endpoints,
  0.769 ns in all, ``bits[1]`` to ``bits[21]``); every hold check passes at every corner and
  mode, the two A_BIST_MEN endpoints and the output ports included (worst 0.014 ns, func, fast
  corner).
- clocks: every item passes, clock slew 142.03 ps against 150 at the typical corner (eco-28:
  304.39 ps), so the check fails only on its pending row, which has nothing left to cover.
- electrical: capacitance at the eight bidirectional pads (10.29 pF against 10); slew at eight
  macro inputs at the typical and fast corners (worst bank 3's A_BIST_BM[1], 0.505 ns against
  0.476 at the typical corner), which pass at the slow corner's 0.595 ns. Fanout passes.
- antenna: one net (net28074 on Metal4 at place41480/A, ratio 357.82), which the fast round's
  own route made.
- routing: top_layer only (the 'tool:' row).
- drc passes (3 of 3 items), and lvs (26 of 26; 181,348 instances, 83,299 nets, 38 ports).

The run ended ``SIGNOFF FAIL`` with 6 passed, clocks failed on its row, and routing, antenna,
slack and electrical open; the checks left out were not run.

What followed
-------------

Three changes of the stage came from this run, and run eco-34 tries them on this database:
the fast round repairs hold only with delay cells on the failing endpoints, each guarded by its
own setup slack (a second try from the slow round, with the resizer's hold repair under a setup
margin of 3.0 ns, put the same delay cell on the same driver); macro inputs over 0.45 ns at the
slow corner are repaired like those over their limit; and the fast round gives diodes and
routes once more when its route leaves nets over the antenna ratio.

In that second try, the slow round also sized up every one- and two-strength buffer and
inverter on failing paths (64). Its incremental route took a sized buffer's input net, from a
four-input NOR 153 um away, to 0.13 pF, and slow WNS to -1.255 ns on the tile decoder's state
into ``bits[11]``. That step was dropped.
