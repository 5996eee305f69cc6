release-1.1
===========

Release 1.1 is commit 5973921, built by ``make signoff NUM_THREADS=8 SIGNOFF_THREADS=8`` in a
fresh clone with an empty build folder and an empty home, beside other runs on the machine.
It is the first release through the ECO stage: detailed routing without its antenna round, then
two slow ECO rounds and a fast one, each with diodes and an incremental route, then the final
views, the GDS and sign-off with ``--record``. The RTL is that of release 1.0.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis to global routing
     - 1,861 s (global placement 480 s, tree stage 578 s, global routing and its repair 475 s)
   * - detailed routing
     - 3,072 s, no violation, 342 nets over the antenna ratio
   * - ECO round 1 (slow)
     - 3,328 s of detailed routing for 3,261 nets, among them 357 with diodes
   * - ECO round 2 (slow)
     - 885 s of detailed routing for 257 nets, and 494 s more for nets left without wires
   * - ECO round 3 (fast)
     - 491 s of detailed routing
   * - GDS
     - 1,991 s

Leaving the antenna round out of detailed routing saved nothing in all: the first ECO round's
route took as long as route-27's antenna round had.

The ECO rounds
--------------

Timing is the flow's own on its extraction.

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
     - -0.888 ns
     - -3.0 ns
     - 19
   * - round 2 (slow)
     - -0.301 ns
     - -1.2 ns
     - 1
   * - round 3 (fast)
     - -0.368 ns
     - -3.1 ns
     - 1

Round 1 sized 32 clock leaf drivers and 17 slew drivers, gave 32 tie cells for 4, buffered 21
far clock sinks, 16 weak drivers and 14 macro outputs, and split 12 wide fanouts. It left four
drivers of slew misses that are neither buffers, inverters nor tie cells, which the stage now
buffers (commit 971bed3). Round 3's hold repair inserted one buffer and four delay cells, and
slow WNS moved from -0.301 to -0.368 ns.

Sign-off
--------

::

    SIGNOFF FAIL granulite (not signed off): 24 passed; failed: clocks; open: routing, antenna,
    slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=-0.13274 hold_slack_ns=-0.011088 power_mw=42.216 cell_area_um2=1.3818e+06

Passed, among others: drc (3 of 3), grid (11 of 11), ir (2 of 2), power (5 of 5), bench (16 of
16; the runs took 51 s), coverage, mutants (2 of 2; survivors 5, 14 and 93), gatesim (22 of
22), equiv (6 of 6), size (2 of 2), crossings, sdc, constrained and exceptions. lvs passes 26 of 26 items. ir reads 0.305% on VDD and 0.293% on VSS, power 42.22 mW on the func workload, and clock slew 124.69 ps at the typical corner (release 1.0: 382.49 ps). The recorded figures are in runs/signoff.csv.

- slack: setup -0.133 ns at the slow corner in func and mbist (5 of 19,572 endpoints,
  0.273 ns in all, the tile decoder's ``state_q[2]`` into the window's ``bits[22]``); output
  hold -0.011 ns at disp_rgb[15] at the fast corner, where the flow's timer reads at least
  0.050 ns; every other hold check passes.
- clocks: every item passes, so the check fails only on its pending row, which is removed
  since.
- electrical: capacitance at the eight bidirectional pads (10.29 pF against 10) and at three
  cells (302 to 303 fF against 300) at the slow corner; slew at six inputs of the scanout
  decoder's macro at the typical and fast corners (0.494 ns against 0.476 at the typical one).
- antenna: one net (net9348 on Metal3 at place38264/A, ratio 372.15).
- routing: top_layer only (the 'tool:' row).

Own scripts
-----------

``make signoff`` then ran the project's scripts on the release's netlist and tables, all of
which pass: ``make scan-shift`` (eight chains of 1,073 or 1,074 flops, 0 mismatches),
``make reset-x``, ``make mbist-gate`` (March C- over the host SPI, 12 of 12 macros in 10,281
cycles against 11,000, and with a stuck bit planted in render buffer 0 that macro alone
fails), ``make clock-report``, ``make top-layer`` (no signal wire, via or port above Metal5
outside the pads' pins) and ``make current-density`` (963,134 segments and vias, worst 0.317 of
the limit on VDD Metal1). ``make handoff`` wrote the 22 hand-off views last (229 s); its
manifest marks the tree as changed, since ``--record`` had written runs/signoff.csv. ``make
signoff`` exits with an error, since sign-off fails. The whole run took 4 h 51 min, from 08:59
to 13:50 on eight threads.
