release-1.2
===========

Release 1.2 is commit a8e8b6c, built by ``make signoff NUM_THREADS=8 SIGNOFF_THREADS=8`` in a
fresh clone with an empty build folder and an empty home, beside other runs on the machine.
It is the first release through the ECO stage as it stood after release 1.1: macro inputs near
their limit, buffers for the drivers of slew misses that were left, hold in the fast round by
delay cells on the failing endpoints alone, a second diode round in the fast round, and unique
names for new cells. The RTL and the flow up to detailed routing are those of release 1.1, and
the detailed-route database is the same file, byte for byte.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis to global routing
     - 1,913 s (global placement 493 s, tree stage 608 s, global routing and its repair 463 s)
   * - detailed routing
     - 2,987 s, no violation, 342 nets over the antenna ratio
   * - ECO stage, three rounds
     - 5,720 s: detailed routing of 3,612 nets in 2,627 s (round 1), 309 nets in 488 s
       (round 2), 1,113 nets in 500 s and the diode route in 446 s (round 3)
   * - GDS
     - 1,732 s

The ECO stage took 973 s less than release 1.1's (6,693 s). Its round 2 routed 309 nets and
left none without wires, where release 1.1's needed 494 s more for such nets.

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
     - -0.838 ns
     - -2.9 ns
     - 30
   * - round 2 (slow)
     - -0.281 ns
     - -0.8 ns
     - 1
   * - round 3 (fast)
     - -0.291 ns
     - -0.9 ns
     - 1, after 10 and a diode route

Round 1 sized 32 clock leaf drivers and 42 slew drivers, gave 40 tie cells for 5, buffered 21
far clock sinks, 16 weak drivers, 8 other drivers and 14 macro outputs, and split 12 wide
fanouts. Round 2 buffered 3 clock sinks, one weak driver and 4 other drivers. Round 3 gave 322
endpoints a delay cell in three passes and no endpoint was left for its setup slack.

Sign-off
--------

::

    SIGNOFF FAIL granulite (not signed off): 24 passed; failed: clocks; open: routing, antenna,
    slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=-0.12584 hold_slack_ns=-0.005333 power_mw=42.243 cell_area_um2=1.3853e+06

Passed, among others: drc (3 of 3), lvs (26 of 26), grid (11 of 11), ir (2 of 2), power (5 of
5), bench (16 of 16; the runs took 43 s), coverage, mutants (2 of 2), gatesim (22 of 22), equiv
(6 of 6), crossings, sdc, constrained, exceptions and goals. ir reads 0.304% on VDD and 0.293%
on VSS, and power 42.24 mW on the func workload. The recorded figures are in runs/signoff.csv.

- slack: setup -0.126 ns at the slow corner in func and mbist (2 of 19,572 endpoints,
  0.155 ns in all, the tile decoder's ``state_q[2]`` into the window's ``bits[22]``); output
  hold -0.005 ns at disp_rgb[11] at the fast corner in func and mbist (2 of 28 ports); every
  other hold check passes.
- clocks: slew 154.59 ps against 150 at the typical corner at one pin,
  ``u_core/u_tile_store/capture_data[494]_reg/CLK`` (0.192 ns at the slow corner, under the
  slow rounds' 0.2 ns); every other clock item passes.
- electrical: capacitance at the eight bidirectional pads (10.29 pF against 10), at
  ``place41172/X`` (330 fF against 300) and at bank 1's ``A_DOUT[31]`` (74.0 fF against 64)
  at the slow corner; slew and fanout pass.
- antenna: one net (net43937 on Metal3 at ``_117294__copy1/SCE``, ratio 560.20), left by the
  fast round's single diode round after its route.
- routing: top_layer only (the 'tool:' row, tried again with signoff 1.6d).

The output hold miss is the one that the ECO rounds could not see: in their sessions the pads
drove no board load (run eco-36). The clock pin, the two capacitance pins and the antenna net
were made or left by the last rounds' routes.

Own scripts
-----------

``make signoff`` then ran the project's scripts on the release's netlist and tables, all of
which pass: ``make scan-shift`` (eight chains of 1,073 or 1,074 flops, 0 mismatches, with
spi_cs_n high as the target then had it), ``make reset-x``, ``make mbist-gate`` (March C- over
the host SPI, 12 of 12 macros in 10,281 cycles against 11,000, and with a stuck bit planted in
render buffer 0 that macro alone fails), ``make clock-report`` (modes func, shift and mbist),
``make top-layer`` (38 port shapes above Metal5, all on their pads' own pins, and no signal wire
or via there) and ``make current-density`` (965,010 segments and vias, worst 0.316 of the limit
on VDD Metal4). ``make handoff`` wrote the hand-off views last (215 s). ``make signoff`` exits
with an error, since sign-off fails. The whole run took 4 h 28 min, from 14:43 to 19:12 on
eight threads.
