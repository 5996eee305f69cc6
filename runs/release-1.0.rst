release-1.0
===========

Release 1.0: commit 9e317a4 cloned into an empty folder beside the locked limits, with an
empty build folder and an empty home, and run as::

    make signoff NUM_THREADS=8 SIGNOFF_THREADS=8

It started at 21:44 and built every stage, the GDS, sign-off with ``--record`` and the
project's own scripts. Two experiments on four to six threads ran beside it (runs eco-27 and
route-27), so its times are those of a loaded machine.

Verdict
-------

**Not signed off.** The command's last line::

    SIGNOFF FAIL granulite (not signed off): 22 passed; failed: drc, lvs; open: routing,
    antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

drc and lvs failed only on their item ``pending/*``: their pending rows, written for earlier
layouts, had nothing left to cover. Every rule of the deck that ran passed on this GDS (3 of 4
items; the kit's extra rules were not run, since ``decks.extra_rules`` is false above 10,000
cells), and LVS passed 26 of 27 items, with no short and no open. Both rows were removed
after this run, so the release commit still carries them. routing is open only on its
top_layer item (a 'tool:' row): detailed routing and the antenna round ended with no
violation.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, power grid
     - 76 s, 7 s, 34 s
     - 69,271 cells synthesized; 53.1% of the rows at global placement
   * - global placement, scan chains
     - 420 s, 19 s
     - slow WNS -1.625 ns
   * - placement
     - 233 s
     - slow WNS -0.248 ns, TNS -0.5 ns, fast hold 0.028 ns
   * - clock trees, hold in func (slow, fast) and shift (slow, fast)
     - 704 s
     - slow WNS 0.206 ns; shift hold -1.460 ns at the slow corner before its repair (157 buffers),
       -0.023 ns after; 0.050 ns at the fast corner after 195 more
   * - global routing
     - 169 s
     - 11 overflowed edges, slow WNS -3.771 ns, TNS -876.9 ns
   * - detailed routing
     - 2,849 s
     - 0 violations after 7 rounds, 324 nets over the antenna ratio
   * - antenna round (diodes, reroute of up to 20 rounds)
     - 2,499 s
     - 22 nets left, 0 violations
   * - final views, GDS with seal ring and fill
     - 9 s, 2,006 s
     -
   * - sign-off
     - about an hour (lvs 3,580 s)
     - as below

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -3.543 ns at the slow corner in func and mbist (477 endpoints, 192.1 ns in all),
       led by the line decoder's truncated flag into its bit window; hold -0.400 ns in shift at
       the slow corner (121 endpoints into the display list's A_DIN; route-25 -0.588 ns),
       -0.177 ns in func at the slow corner (9 endpoints), output hold -0.075 ns on disp_rgb at the
       fast corner
   * - electrical
     - slew over the limit at 155 pins at the slow corner (worst 7.21 ns), capacitance at 68
       pins (among them the eight bidirectional pads at 10.29 pF), fanout 10 at one buffer
   * - clocks
     - clock slew 382.49 ps at 27 tile-store register clock pins (typical corner); port skew
       passes
   * - antenna
     - 22 nets (worst ratio 351.5 on Metal4)
   * - routing
     - all items pass but top_layer (38 chip ports on the pads' TopMetal2 pins)
   * - drc, lvs
     - every rule and every item pass; stale pending rows (above)
   * - grid, power, ir
     - pass; power 42.17 mW on the func workload at the typical corner; static drop 0.329% on
       VDD and 0.297% on VSS (3.94 and 3.56 mV), fed at the supply pads
   * - bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, sdc, constrained,
       exceptions, corners, parasitics, placement, macros, size, design, lock, goals
     - pass
   * - figures recorded
     - runs/signoff.csv, written by ``--record`` in this run (setup -3.543 ns, hold -0.400 ns,
       die 9,363,600 um2, cells 1,369,150 um2, wire 6,813,970 um, 37 exceptions reaching 12,628
       endpoints)

Own scripts
-----------

The ``make signoff`` recipe runs these after the command, whatever its verdict.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan-shift``
     - PASS, every chain on build/flow/final.v (simulated in 409 s)
   * - ``make reset-x``
     - PASS: four-state reset in func mode, 0 unknown samples on every output and pad enable over
       10,000 core cycles after the release (97,099 samples)
   * - ``make mbist-gate``
     - PASS: March C- over the host SPI on all 12 macros in 10,281 cycles (limit 11,000), clean;
       with a stuck bit planted in render buffer 0 (macro 9) that macro alone fails, first at
       address 37
   * - ``make clock-report``
     - ran for func, shift and mbist at the slow corner on sign-off's extracted parasitics; in
       func clk_core reaches 8,229 sinks in 2.989 to 4.378 ns (skew 1.389 ns, largest slew 657 ps
       at a tile bank's A_BIST_CLK), clk_pix 1.792 to 2.621 ns, clk_spi 1.109 to 2.058 ns,
       clk_flash 4.275 to 5.974 ns
   * - ``make top-layer``
     - PASS: no signal wire, via or port above Metal5 outside the pads' pins
   * - ``make current-density``
     - **FAIL**: 26 of 952,471 supply segments and vias over the technology LEF's DC limit,
       worst 2.09 times the limit on VDD Metal3 at (309.0, 792.0) um; all 26 on Metal3 to Metal5
       inside the west pad cells (x 287 to 310 um), where the ir check's current runs through the
       pads' own supply pins. The DEF does not give those pins, so the check judged them at the
       layer's minimum width (0.2 um), while they are 15.8 to 18 um wide; every other layer and
       the core grid stayed below 0.35 of the limit. After this run the check learnt to read the
       pads' pin shapes from the pad LEF; run again on this run's tables and DEF, it passes with
       a worst of 0.337 of the limit on VSS Metal1 in the core and 0.023 on the pads' Metal3
   * - ``make handoff``
     - 22 views and a manifest in build/handoff in 263 s: GDS, both netlists, LEF, constraints
       by mode, Liberty and SPEF at three corners, timing reports by mode and corner. The
       manifest says "with uncommitted changes", because ``--record`` had just rewritten
       runs/signoff.csv in the clone

Report excerpts
---------------

Timing by mode and corner, from the hand-off's own sessions (``flow/handoff_timing.tcl``, the
kit's Liberty files and the hand-off SPEF; sign-off's figures above differ a little, since
sign-off reads its own views):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - func, mbist
     - slow
     - -3.759
     - -309.175
     - -0.233
     - -1.485
   * - func, mbist
     - typical
     - 1.568
     - 0
     - -0.168
     - -1.625
   * - func, mbist
     - fast
     - 2.301
     - 0
     - -0.125
     - -2.759
   * - shift
     - slow
     - 2.612
     - 0
     - -0.453
     - -33.732
   * - shift
     - typical
     - 5.333
     - 0
     - -0.269
     - -20.201
   * - shift
     - fast
     - 6.675
     - 0
     - -0.201
     - -16.143

IR (sign-off's ir check): VDD 0.32867% (3.94 mV) at clkbuf_7_109_0_core_clk_core_regs
(1,944.44, 2,045.43) um; VSS 0.29658% (3.56 mV) at clkbuf_leaf_576_core_clk_core_regs
(1,858.04, 983.10) um; limit 3% per rail.

BIST (``make mbist-gate`` on build/flow/final.v): macros 0 to 7 (tile banks 0 to 7), 8
(display list), 9 and 10 (render buffers), 11 (line buffer) pass; BIST_STATUS 00002002;
10,281 March cycles, 10,288 core cycles from the start write to the interrupt. With the stuck
bit planted, macro 9 alone fails, first at address 37.

What is open
------------

Every miss of the command stands in signoff/pending with this run's figures and its cause:
slack, electrical, clocks, antenna, and the top_layer item. The project's current-density
check fails (above); it is listed in the README's open items. route-27 has the next changes (routability
passes in global placement and a repair on the global routes), judged at global routing and
not yet part of a release.
