release-1.4
===========

Release 1.4 is commit 38007cc, the first release of the RTL that commit e91111f repaired
(five faults seen at the chip's ports, run bench-40). It was built by ``make gds
NUM_THREADS=8`` in a fresh clone with an empty build folder and an empty home, started from
the repair's first commit on a branch, whose RTL, constraints and flow files are byte for byte
those of 38007cc. The clone was then moved to 38007cc, and ``make signoff NUM_THREADS=8
SIGNOFF_THREADS=8`` found every stage up to date and ran sign-off, the own scripts and the
hand-off. The commits between change the bench, the documents and the sign-off
configuration only. It is also the first release through the five-round ECO stage and with
the bond pads in the GDS stage. Other runs (CI, a bench check and eco-40) shared the machine.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis to global routing
     - 2,232 s (global placement 678 s, tree stage 661 s, global routing and its repair 536 s)
   * - detailed routing
     - 2,928 s, 2 Metal2 spacing violations at one place, which round 1's route cleared
   * - ECO stage, five rounds
     - 6,938 s: detailed routing of 2,947 nets in 1,970 s (round 1), 240 nets in 594 s,
       108 nets in 463 s, 55 nets in 451 s and 2 nets in 424 s
   * - GDS, with bond pads
     - 1,725 s

Synthesis gave 69,509 cells (69,271 before the repair). Global routing ended with an
overflow of 3 in two gcells, which detailed routing resolved.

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
     - -0.735 ns
     - -11.0 ns
     - 302
   * - round 1 (slow)
     - -0.182 ns
     - -1.3 ns
     - 27
   * - round 2 (slow)
     - -0.318 ns
     - -0.3 ns
     - 4
   * - round 3 (fast)
     - -0.318 ns
     - -0.3 ns
     - 2, none after its diode route
   * - round 4 (slow)
     - -0.014 ns
     - -0.0 ns
     - 0
   * - round 5 (fast)
     - -0.014 ns
     - -0.0 ns
     - 0

Round 2's route left the line decoder's window loop (bits[19] into bits[9]) at -0.318 ns,
and round 4 repaired it, as the second slow round was added to do. Round 1 buffered 14
register clock pins and 84 weak drivers (116 buffers), 21 other drivers and 11 macro outputs,
and split 13 wide fanouts. Rounds 3 and 5 gave 20 and 1 delay cells.

Sign-off
--------

::

    SIGNOFF OPEN granulite (not signed off): 26 passed; open: routing, slack, electrical; not
    applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=69479 cell_area_um2=1.389e+06 power_mw=42.336 setup_slack_ns=0.13831
    hold_slack_ns=-0.33215

Every check that failed is on the pending list, so the verdict is OPEN, not PASS. Passed,
among others: drc (3 of 3, with the bond pads), lvs (26 of 26), grid (11 of 11), ir (2 of 2),
power (5 of 5), bench (16 of 16 with the new tests; the runs took 44 s), coverage, mutants
(2 of 2), gatesim (22 of 22), equiv (6 of 6), rtl (6 of 6), crossings (22 of 22, the new line
end toggle among them), clocks (27 of 27, clock slew 131.9 ps), antenna, sdc, constrained,
exceptions and goals. ir reads 0.283% on VDD and 0.31% on VSS, and power 42.34 mW on the
func workload. The recorded figures are in runs/signoff.csv.

- slack: every setup check passes, +0.138 ns at the slow corner in func and mbist, the first
  release to do so. Hold passes in modes func and shift (+0.049 ns at the fast corner). In
  mode mbist it misses at the line buffer's BIST address inputs of port B::

      fail hold/mbist/slow_1p08V_125C: -0.33215 ns (at least 0),
        u_core/u_scanout_decoder/bist_a_address[6]_reg/Q to
        u_core/u_scanout_decoder/u_sram/u_macro/B_BIST_ADDR[6]; 9 of 19359 endpoints miss
      fail hold/mbist/typ_1p20V_25C: -0.24524 ns ... 11 of 19359 endpoints miss
      fail hold/mbist/fast_1p32V_m40C: -0.18787 ns ... 16 of 19359 endpoints miss

  In mbist port B's clock is clk_core through the line buffer's clock mux (B_BIST_CLK arrives
  at 3.98 ns at the slow corner), and no ECO round times that mode. Release 1.3 passed it by
  its placement. Run eco-40 tried a fast round with mbist as a scene on this database.
- electrical: the eight bidirectional pads at 10.29 pF against 10 pF at every corner and mode.
  Slew, every other capacitance and fanout pass.
- routing: top_layer only (the 'tool:' row, tried again on this database with signoff 1.6d).

Own scripts
-----------

``make signoff`` then ran the project's scripts on the release's netlist and tables, all of
which pass: ``make scan-shift`` (eight chains of 1,074 or 1,075 flops, 0 mismatches, spi_cs_n
held low, 354 s), ``make reset-x``, ``make mbist-gate`` (March C- over the host SPI, 12 of 12
macros in 10,281 cycles against 11,000, BIST_STATUS 0x2002 at the end of the planted run, in
which render buffer 0 alone fails), ``make clock-report`` (modes func, shift and mbist),
``make top-layer`` (38 port shapes above Metal5, all on their pads' own pins, and no signal
wire or via there) and ``make current-density`` (967,631 segments and vias, worst 0.360 of the
limit on VDD Metal1). ``make handoff`` wrote the hand-off views last (247 s), and its Liberty check passes: every model parses and carries the arcs of spi_io, flash_io and flash_cs_n, and 78 board slacks of the SPI pins agree with the chip's within 0.00001 ns. Its manifest notes uncommitted changes, which are runs/signoff.csv as sign-off's --record rewrote it. The floorplan check, run by hand on the final database,
passes: 56 pads against the pad table, eight chains, and scan_en reaching all 8,593 scan
enables and 218 clock gates. ``make signoff`` exits with status 0, since sign-off's verdict is OPEN and every script passes. The flow took 3 h 50 min (15:58 to 19:48) and ``make signoff`` 1 h 8 min (19:49 to 20:57) on eight threads.
