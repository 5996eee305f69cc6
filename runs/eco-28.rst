eco-28
======

The ECO stage on route-27's routed database: first a full sign-off of route-27 itself, then
two rounds of the stage as commit e358848 has them (hold at the fast corner, then setup, hold,
clock leaf drivers and antennas at the slow corner), then a third round with the slow round of
commit 52d8b37 (which adds the slew and capacitance step) and the second detailed route that
commit 52d8b37 adds to the stage. The rounds were run outside ``make``, with the commands of the
stage in flow/flow.mk, on six threads (rounds 1 and 2), four (round 3) and eight (the second
detailed route), beside other runs. So the database that was signed off was made by three
rounds, while ``make eco`` from commit 52d8b37 on runs two, the second of them with the
slew and capacitance step; the two have not been compared.

Timing in the tables is the flow's own on the flow's extraction (the same extraction as
sign-off's, with sign-off's cut resistances and capacitance factors from e358848 on), unless a
line names a sign-off run.

Route-27 signed off in full
---------------------------

``signoff run signoff/granulite.toml -j 8`` (without ``--record``) on route-27's final
database and GDS, with the configuration of commit 3a43a65, took 48 minutes::

    SIGNOFF FAIL granulite (not signed off): 23 passed; failed: record; open: routing, antenna,
    slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

drc (0 violations), lvs (26 of 26 items), grid, ir (0.381% on VDD, 0.339% on VSS), power
(41.92 mW), gatesim (22 of 22), mutants (2 of 2; survivors 5, 14 and 93 are listed as notes),
bench (16 of 16, the runs took 55 s) and the others pass. record fails only because the run was
not recorded and its setup slack and excepted endpoints differ from release 1.0's record. The
open checks, with route-27's figures:

- slack: setup -1.143 ns at the slow corner (25 endpoints, 7.392 ns in all, the tile decoder's
  state into the line decoder's bit window); hold -0.097 ns in func at the fast corner (47
  endpoints) and -0.036 ns at the typical one; hold in shift -0.410 ns (slow), -0.258 ns
  (typical) and -0.183 ns (fast), from the flash master's data bytes into the core's flash data;
  output hold -0.012 ns on disp_rgb[0].
- antenna: 25 nets (worst ratio 954.07 on Metal4).
- clocks: clock slew 314.32 ps at 31 pins at the typical corner.
- electrical: slew at 52 pins at the slow corner (worst 3.428 ns on a clock gate's scan enable),
  capacitance at 25 pins (the bidirectional pads' 10.29 pF among them), fanout 10 in shift.
- routing: top_layer only (the 'tool:' row, signoff 1.6d).

Why the hold in shift moved
---------------------------

The tree stage's shift hold repair (placement parasitics) had left the flash data path at
+0.05 ns. There the flash master's registers were clocked at 3.37 ns, with 0.94 ns through the
flash clock mux; on the routed tree sign-off reads 2.52 ns for them, with 0.47 ns through the
mux, while the core's capture registers came 0.45 ns earlier. The skew between the flash and
core trees in shift mode grew by about 0.4 ns from the estimate to the routed wires, and no
repair after the tree stage looked at mode shift.

One corner a session, two modes a corner
----------------------------------------

OpenROAD 26Q2 defines scenes (``define_scene -mode``), so one session can time modes func and
shift together. On route-27's final database with sign-off's SPEF files:

.. list-table::
   :header-rows: 1

   * - session
     - func slow setup (ns)
     - func fast hold (ns)
     - shift slow hold (ns)
     - shift fast hold (ns)
   * - one corner, one mode, each alone
     - -1.324
     - -0.147
     - -0.462
     - not run
   * - both corners, modes func and shift
     - -4.189
     - -3.734
     - -0.462
     - -0.213
   * - fast corner, modes func and shift
     - not loaded
     - -0.147
     - not loaded
     - -0.213

With both corners loaded, mode func takes the other corner's latency for its divided and
forwarded clocks (as 'signoff help closing' warns), while mode shift, which has one clock, reads
the same. One corner with both modes reads as each mode alone, provided each mode's clocks are
set propagated right after its constraints are read: set once for all modes at the end, func
read -0.006 ns of fast hold where it has -0.147 ns. So each ECO round loads one corner with
the two modes as two scenes.

Rounds
------

.. list-table::
   :header-rows: 1

   * - database
     - changes
     - nets routed again
     - router violations
     - antenna nets
     - slow WNS, TNS (ns)
     - slow hold (ns)
     - detailed routing
   * - route-27, detailed routing
     - none
     - none
     - 0
     - 25
     - -1.324, -13.8
     - 0.009
     - none
   * - round 1, fast corner
     - 350 delay cells for hold in func and shift (one of them by the fallback on an endpoint
       that the repair left under zero); fast hold -0.147 (func) and -0.213 ns (shift) to
       +0.013 ns before legalization
     - 696
     - 0
     - 26
     - -1.321, -24.5
     - 0.131 (shift slow too)
     - 792 s
   * - round 2, slow corner
     - 32 clock leaf drivers to sixteen strength, 137 cells sized up for setup, 51 diodes and one
       jumper on 26 antenna nets
     - 689
     - 0
     - 4
     - -1.372, -9.4
     - 0.114
     - 838 s
   * - round 3, slow corner (code of 52d8b37)
     - 12 buffers and inverters sized up and 28 tie cells added for slew and capacitance (6 macro
       outputs left), 65 cells sized up for setup, 44 diodes on 8 antenna nets
     - 597
     - 0
     - 1
     - -0.734, -6.6
     - 0.126
     - 1,463 s

Signal nets with two or more cell pins and no wire (chip port nets left out): none after round
1, 23 after round 2 and 18 after round 3. They had their wires when detailed routing started
(round 2's placed database) and none after it, their pins unchanged, and the router reported no
violation. Sign-off on round 2's final views (below) found them in its parasitics check. A
second detailed route on round 2's database routed all 23 with no violation (962 s on four
threads), and one on round 3's routed its 18 (below). The stage now routes again while such nets
are left and stops if any is left after two more routes (``route_unwired`` in flow/checks.tcl);
its count found the 23 on round 2's database.

In our timer round 3's step took the slew misses outside the pads from 52 pins to 2 (the
macro pins A_BIST_BM[4] of bank 1 and B_BIST_BM[0] of render buffer 0, each left on the first
load of its tie cell), and the setup repair after it reached -0.734 ns. Which of the round's
changes gave that gain was not traced.

Sign-off on round 2
-------------------

Sign-off ran on round 2's final views and GDS (configuration of commit 3a43a65) and was stopped
after its first 16 checks, since its parasitics check had found the 23 unrouted nets; drc, lvs,
ir, power, gatesim and mutants did not finish on that layout. Against route-27:

- slack: setup -1.187 ns (16 endpoints, 4.82 ns in all; the same line decoder path); hold
  passes at the slow and typical corners in every mode, shift's flash data path included; hold
  -0.050 ns at the fast corner in func and shift on two endpoints (bank 2's BIST write enable
  register into its macro's A_BIST_MEN); output hold -0.003 ns on two disp_rgb ports.
- antenna: 4 nets (worst ratio 630.01).
- clocks: clock slew 299.91 ps at 23 pins at the typical corner.
- electrical: slew at 52 pins at the slow corner, as before (the slew step came in round 3).
- parasitics: fails, 23 nets without parasitics.

The flow timed the fast corner last in round 1 (at least +0.013 ns), before round 2 changed
the clock leaf drivers. The flow reads the kit's Liberty files, while sign-off reads the flow
platform's standard-cell Liberty and its own copies of two SRAM views. The SRAM copy gives
A_BIST_MEN the same tables as the kit's view, but the two standard-cell files are different
revisions (0.1.3 in the flow platform, 0.1.4 in the kit; 6,984 lines of difference at the fast
corner).

Sign-off on round 3
-------------------

Round 3's routed database was routed a second time, with eight threads: its 18 nets without
wires were routed in 723 s, with no violation. The final views, the GDS (seal ring, the kit's
fill and the gap fill, 29 minutes) and a full sign-off (configuration of commit 3a43a65,
without ``--record``, 47 minutes) followed::

    SIGNOFF FAIL granulite (not signed off): 20 passed; failed: gatesim, size, equiv, record;
    open: routing, antenna, slack, clocks, electrical

size, equiv and gatesim stopped because the run's folder had no synthesized netlist (the ECO
rounds were run in a folder of their own); with route-27's ``synth.v`` linked there, a second
run, ``signoff run signoff/granulite.toml --only size,equiv,gatesim -j 6``, gave
``SIGNOFF PARTIAL``, with size (2 of 2 items), equiv (6 of 6) and gatesim (22 of 22, 1,141 s) passing. record fails because the run was not recorded: its setup, hold and excepted endpoints
differ from release 1.0's record, and the synthesized cell count was not measured. Against route-27's sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - route-27
     - eco-28
   * - setup, slow corner, func and mbist
     - -1.143 ns, 25 endpoints, 7.392 ns
     - -0.626 ns, 12 endpoints, 3.711 ns (the tile decoder's state into the line decoder's
       bits[21])
   * - hold, func, fast and typical corners
     - -0.097 ns (47 endpoints), -0.036 ns
     - -0.048 ns at the fast corner (2 endpoints, bank 2's BIST write enable into A_BIST_MEN),
       typical passes
   * - hold, shift, every corner
     - -0.410 ns slow, -0.258 typical, -0.183 fast
     - passes at the slow and typical corners; -0.048 ns at the fast corner on the same two
       endpoints as func
   * - output hold, fast corner
     - -0.012 ns, 1 port
     - -0.004 ns, 2 ports (disp_rgb[11] and one more)
   * - slew, slow corner
     - 52 pins, worst 3.428 ns
     - 2 macro pins, worst 1.183 ns (bank 1's A_BIST_BM[4])
   * - capacitance, slow corner
     - 25 pins
     - 21 pins, the bidirectional pads among them
   * - clock slew, typical corner
     - 314.32 ps, 31 pins
     - 304.39 ps, 23 pins
   * - clk_scan port skew, slow corner
     - 1.130 ns
     - 1.090 ns
   * - antenna
     - 25 nets, worst ratio 954.07
     - 1 net, ratio 210.05 (net32067 on Metal4)
   * - parasitics
     - passes
     - passes
   * - drc, lvs
     - pass
     - pass (0 DRC violations, 26 of 26 LVS items)
   * - grid, ir
     - pass; 0.381% VDD, 0.339% VSS
     - pass; 0.285% VDD, 0.293% VSS
   * - power
     - 41.92 mW
     - 42.16 mW
   * - cells, cell area
     - 82,916, 1,374,187 um2
     - 83,389, 1,382,152 um2
   * - wire
     - 6,684,865 um
     - 6,694,639 um

The project's own scripts on eco-28's views: ``make current-density`` on the run's ir tables
and final DEF passes (962,872 segments and vias, worst 0.316 of the limit on VDD Metal4); the
gate-level scan shift through all eight chains (315 s), the four-state reset (31 s) and March
C- over the host SPI (12 of 12 macros in 10,281 cycles, and with a stuck bit planted in macro 9
only macro 9 fails, 60 s) pass on its netlist. The scan shift read route-27's chain list, since
the ECO does not stitch chains again.

The fast-corner hold miss was timed afterwards on eco-28's final views with sign-off's
fast-corner SPEF, in mode func, once with each standard-cell Liberty: the kit's revision reads
hold -0.074 ns (bank 2's A_BIST_MEN) and setup 2.181 ns, the flow platform's -0.048 ns and
2.195 ns, as sign-off does. So the flow's timer sees the miss. The flow times the fast corner only in round 1, before
that round's routing and rounds 2 and 3, and the miss came after that point.

The routed chip is in runs/eco-28.png.
