eco-34
======

A slow and a fast ECO round on eco-32's final database, with the stage as it stands after
release run rel-1.1's commit: the slow round of commit 7f955bd and the fast round of commit
29a1fb5, on four threads outside ``make`` with the stage's commands. The changes since eco-32:

- macro inputs over 0.45 ns of slew at the slow corner are repaired like those over their
  limit, for the typical and fast corners' lower limits;
- drivers of slew and capacitance misses that are neither buffers, inverters nor tie cells get
  a buffer at the end of the slow round, where they were left;
- the fast round repairs hold with delay cells on the failing endpoints alone (those under
  0.02 ns), each guarded by its own setup slack (3.0 ns at the fast corner), and leaves the
  resizer's hold repair out;
- the fast round gives diodes and routes once more when its route leaves antenna nets;
- new cells and nets take a prefix that no earlier round on the database used. The first try
  of this run stopped on a tie cell's name that eco-32's round of the same name had made.

The fast round's first try, without the resizer's hold repair ahead of it, crashed in
``Path::vertex`` while it read the failing endpoints and their setup slack in one loop. The
endpoints are now collected first (commit 29a1fb5), and the second try ran through.

.. list-table::
   :header-rows: 1

   * - database
     - slow WNS
     - slow TNS
     - hold WNS, slow
     - antenna nets
     - detailed route
   * - eco-32 final
     - -0.440 ns
     - -7.2 ns
     - 0.213 ns
     - 1
     -
   * - slow round
     - -0.285 ns
     - -4.2 ns
     - -0.005 ns
     - 5
     - 2,082 s, 686 nets, no violation
   * - fast round
     - -0.285 ns
     - -4.2 ns
     - 0.209 ns
     - 0
     - 888 s, 11 nets, no violation

The slow round sized 20 buffers and inverters, gave 10 tie cells for 3, and buffered 2 weak
drivers on failing paths and 5 other drivers of slew misses. The fast round gave 3 endpoints
a delay cell, which took fast hold from -0.041 to 0.032 ns, and left slow setup as it was.
Its own route left no antenna net, so its second diode round did not run.

Sign-off
--------

``signoff run --only design,parasitics,corners,slack,clocks,electrical,antenna,routing,placement``
on the final views and GDS, with the configuration of commit 7f955bd (drc and lvs not run):

- slack: setup -0.056 ns at the slow corner in func and mbist (3 of 19,572 endpoints, 0.141 ns
  in all), ``bits[1]`` to ``bits[21]`` through eco-32's 0.68 ns delay cell, which no later round
  removes; every hold check passes (worst 0.020 ns).
- clocks and antenna: every item passes (clock slew 142.02 ps, no antenna net), so both checks
  fail only on their pending rows.
- electrical: slew and fanout pass at every corner. Capacitance: the eight bidirectional pads
  (10.29 pF against 10), and at the slow corner two pins more, render buffer 1's collar
  register ``capture_address[8]`` (307 fF against 300) and bank 7's A_DOUT[29] (65.7 fF
  against 64).
- routing: top_layer only (the 'tool:' row).

Cells: 83,556 placed, 1,385,155 um2.
