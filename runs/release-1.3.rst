release-1.3
===========

Release 1.3 is commit 80bca6a, built by ``make signoff NUM_THREADS=8 SIGNOFF_THREADS=8`` in a
fresh clone with an empty build folder and an empty home, beside other runs on the machine.
It is the first release through the ECO stage as it stood after release 1.2: each mode's board
loads applied under its own scene, delay cells at the pads of output ports that miss hold,
buffers for weak stages over 0.45 ns on paths within 0.1 ns of failing, buffers beside
register clock pins over 0.17 ns, and up to three diode rounds in the fast round. The RTL and
the flow up to detailed routing are those of release 1.2, and the global-route and
detailed-route databases are the same files, byte for byte.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis to global routing
     - 1,617 s (global placement 430 s, tree stage 517 s, global routing and its repair 379 s)
   * - detailed routing
     - 2,426 s, no violation
   * - ECO stage, three rounds
     - 8,046 s: detailed routing of 4,535 nets in 4,878 s (round 1), 242 nets in 849 s and
       4 nets left without wires in 400 s more (round 2), 692 nets in 428 s and the diode
       route in 374 s (round 3)
   * - GDS
     - 1,574 s

Round 1 took 2,251 s longer than release 1.2's, for 923 more nets to route: the weak-stage and
clock-pin buffers of its slow rounds are new.

The ECO rounds
--------------

Timing is the flow's own on its extraction, with the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - database
     - slow WNS
     - slow TNS
     - antenna nets
   * - detailed routing
     - -1.281 ns
     - -14.8 ns
     - 342
   * - round 1 (slow)
     - -0.826 ns
     - -1.5 ns
     - 32
   * - round 2 (slow)
     - -0.227 ns
     - -0.5 ns
     - 0
   * - round 3 (fast)
     - -0.235 ns
     - -0.5 ns
     - 0, after 5 and a diode route

Round 1 sized 32 clock leaf drivers and 42 slew drivers, gave 40 tie cells for 5, buffered 23
register clock pins, 100 weak drivers (121 buffers), 7 other drivers and 14 macro outputs, and
split 12 wide fanouts. Round 2 buffered 11 clock pins, 44 weak drivers (49 buffers), 4 other
drivers and one macro output. Round 3 gave 202 endpoints a delay cell in three passes and no
endpoint was left for its setup slack.

Sign-off
--------

::

    SIGNOFF FAIL granulite (not signed off): 24 passed; failed: antenna, clocks; open: routing,
    slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=-0.15387 hold_slack_ns=0.021178 power_mw=42.276 cell_area_um2=1.3867e+06

Passed, among others: drc (3 of 3), lvs (26 of 26), grid (11 of 11), ir (2 of 2), power (5 of
5), bench (16 of 16; the runs took 51 s under the machine's load), coverage, mutants (2 of 2),
gatesim (22 of 22), equiv (6 of 6), crossings, sdc, constrained, exceptions and goals. ir reads
0.308% on VDD and 0.293% on VSS, and power 42.28 mW on the func workload. The recorded figures
are in runs/signoff.csv.

- antenna and clocks fail only on their pending rows: no net is over the antenna ratio, and
  every clock item passes, clock slew included. Both rows are removed after the release.
- slack: setup -0.154 ns at the slow corner in func and mbist (2 of 19,572 endpoints, 0.222 ns
  in all): bank 2's ``A_DOUT[43]`` into ``capture_data[171]`` through four wire buffers, and
  the tile decoder's ``state_q[2]`` into the window's ``bits[22]`` (-0.068 ns). Every hold
  check passes, output ports included (+0.021 ns).
- electrical: capacitance at the eight bidirectional pads (10.29 pF against 10) at every
  corner, and slew 2.516 ns against 2.507 at the slow corner at six pins of one net, whose
  diodes the fast round added; fanout passes.
- routing: top_layer only (the 'tool:' row, tried again on this database with signoff 1.6d).

Run eco-39 traces the setup and slew misses to the last rounds' routes and repairs both with
one more slow and fast round on this database.

Own scripts
-----------

``make signoff`` then ran the project's scripts on the release's netlist and tables, all of
which pass: ``make scan-shift`` (eight chains of 1,073 or 1,074 flops, 0 mismatches, spi_cs_n
held low), ``make reset-x``, ``make mbist-gate`` (March C- over the host SPI, 12 of 12 macros
in 10,281 cycles against 11,000, and with a stuck bit planted in render buffer 0 that macro
alone fails), ``make clock-report`` (modes func, shift and mbist), ``make top-layer`` (38 port
shapes above Metal5, all on their pads' own pins, and no signal wire or via there) and
``make current-density`` (967,134 segments and vias, worst 0.332 of the limit on VDD Metal1).
``make handoff`` wrote the hand-off views last (212 s). The floorplan check, run by hand on
the final database afterwards, passes: 56 pads against the pad table, eight chains of 1,073 or
1,074 flops, and scan_en reaching all 8,585 scan enables and 201 clock gates. ``make signoff``
exits with an error, since sign-off fails. The whole run took 4 h 46 min, from 20:32 to 01:18
on eight threads.

The kit's antenna deck counts a driver even where only a higher metal joins it, so it can pass
a net that breaks the ratio while it is made. After the release, a stricter copy of that deck,
with no such credit, as sign-off's notes on IHP give it, was run on the release's GDS (46 min,
one thread). It
flagged 14 gates at four places, with ratios of 115 to 205 on Metal3 and 145 to 150 on Metal4.
The highest, 204.9 on Metal3 at two gates near (1,593, 2,570) um, lies within the 220 that
those notes let stand against the limit of 200. The places were not traced to their nets.
