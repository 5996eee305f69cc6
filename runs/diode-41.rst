diode-41
========

The kit's antenna deck, made stricter so that a driver's or a diode's diffusion counts on a
layer only when the metal up to that layer joins it to the gate, finds four macro input nets
over the ratio on the GDS built from commit eaef67d (release 1.4's flow): render buffer 1's
B_ADDR[1], A_ADDR[0] and B_ADDR[4] and bank 6's A_BIST_ADDR[5], at 223 to 230 against 200 on
Metal3 and Metal4. That run is not one of this project's records. The flow's check_antennas
passes these nets, because the macros' LEF gives only part of their own wire as partial metal
area.

diode-41 is the first flow run with a diode beside every macro input and every cell input
that a macro output drives (flow/macro_diodes.tcl, commit 1e737bf), built by ``make gds
NUM_THREADS=8`` from an empty build folder on this machine. The project's own layout check
(``make antenna-layout``, scripts/antenna_layout.py) makes the same stricter deck from the
installed one at each run.

runs/diode-41.png is the placement stage's picture (flow/place.tcl writes it), a density map
of the placed cells with the diodes in.

How it ran
----------

- Synthesis to placement ran under make from commit 1e737bf's files. The placement stage took
  209 s and the tree stage 574 s.
- The global route stage stopped the first time with GRT-0232 in repair_design's route update:
  the stage's first route ended with an overflow of 4 in three gcells above the line buffer's
  east end, at the keep-out, and ``global_route -start_incremental`` had cleared the
  congestion flag of the first route. With ``-allow_congestion`` on the incremental start
  (commit 0676cc8) the stage took 1,153 s.
- Detailed routing took 3,037 s and left no violation; check_antennas gave 277 nets over the
  ratio, which the ECO rounds repair.
- ECO rounds 1 and 2 ran under make (detailed routes of 1,455 s and 1,088 + 523 s; round 2
  left 4 router violations, which round 3's route cleared). Round 3 routed with no violation
  and then stopped in its extra diode round: repair_antennas gave 8 diodes to the one net over
  the ratio, and detailed routing would not take the guides of its route (DRT-0352), as in
  eco-40. Commit 26c02e2 routes those diodes as the round routes its own cells (an
  incremental global route that allows congestion after the changed nets' wires are dropped);
  rounds 3 to 5 were then run by hand from round 2's database with the stage's own commands
  and files of commit d25b816, whose eco.tcl differs from round 2's only in that fast-round
  loop and in one shared procedure. Round 3 then took 614 s for its route and 408 s for the
  diode route, and ended with no router violation and no net over the ratio. Round 4 routed in
  484 s with no router violation and left 2 nets over the ratio, as a slow round may.
- Round 5 stopped before its route: repair_antennas gave diodes to those 2 nets and then
  stopped in its own legalization with DPL-0036, finding no free site near one gate
  (ANTENNA_1001). Commit 9e8e44b leaves such diodes to the round's legalization, which
  follows with wider fallbacks, and round 5 was started again from round 4's database with
  that commit's eco.tcl. It stopped again: repair_antennas stopped as before, the round's
  legalization found no site for the diodes around the locked cells, nor with every cell
  free, and the try with a reach of 2,000 by 400 um placed its 100 cells but left 5 of the
  round's hold delay cells off the site grid (``eco_hold_3`` at x 1,756 um, y 1,430 um among
  them), so check_placement failed (DPL-0033). Main's flow therefore stops in ECO round 5.
- The congestion report of round 3's extra diode round was written to the working folder
  under a file name of unreadable bytes, not the name that eco.tcl gives; the file was
  deleted.

Slow timing in the flow's own extraction, with the kit's Liberty:

.. list-table::
   :header-rows: 1

   * - database
     - slow WNS
     - slow TNS
     - check_antennas
   * - detailed routing
     - -0.884 ns
     - -14.6 ns
     - 277 nets
   * - round 1 (slow)
     - -0.387 ns
     - -2.9 ns
     - 17 nets
   * - round 2 (slow)
     - -0.161 ns
     - -0.9 ns
     - 4 nets
   * - round 3 (fast)
     - -0.159 ns
     - -0.8 ns
     - 1 net, none after its diode route
   * - round 4 (slow)
     - -0.083 ns
     - -0.3 ns
     - 2 nets

The macro diodes
----------------

Each stage's call gives a diode to every macro input with none on its net within 60 um and to
every cell input driven by a macro with none within 15 um, places it one row outside the halo
or on the driven cell, and leaves it to the legalization. The count after the legalization
is the stage's report (``report_macro_diodes``); pins of one net share a diode within reach.

.. list-table::
   :header-rows: 1

   * - stage
     - diodes added
     - places without a diode within reach after legalization
     - farthest nearest diode
   * - placement (clock pins left out)
     - 2,360 for 3,466 macro inputs and 672 driven cell inputs
     - 19
     - 72.7 um (bank 4, A_BIST_BM[5])
   * - global route stage
     - 353
     - 95
     - 178.0 um (bank 6, A_DIN[62])
   * - ECO round 1
     - 135
     - 126
     - 178.0 um
   * - ECO round 2
     - 105
     - 138
     - 223.0 um (a buffer that the round put at a macro output)
   * - ECO round 3
     - 144
     - 140
     - 181.6 um (bank 6, A_BM[63])
   * - ECO round 4
     - 109
     - 134
     - 181.6 um (bank 6, A_BM[63])

After the placement stage the bank channels and the strip between the line buffer and the
keep-out are full enough that a diode added later often finds its nearest free site far from
its pin: the legalization moves new cells only, into free sites. A diode that far is still on
the net, but whether its wire joins the pin below the layer where the ratio builds up is the
router's choice, which only the layout check shows. Each later call counts such a place as
without a diode and adds one more, which lands as far again, so most of the 105 to 144 diodes
that each ECO round adds are repeats for the same 130 or so places. This is a weakness of the
stage as it stands, not repaired here.

Layout checks
-------------

The stricter deck was run by scripts/antenna_layout.py on layouts streamed from the run's
databases with the kit's cell and macro layouts, without fill and bond pads, which join no
gate.

- Detailed routing's database, before any ECO round (3 threads, 27 min): 755 gates over 200
  up to TopMetal2 (264 of them already on Metal3), every one of them in a standard cell's
  row and none inside a macro. They are the nets that check_antennas also finds there (277),
  which the ECO rounds repair. No macro input is over the ratio.
- Round 3's database (6 threads, 29 min): 6 gates over 200, from Metal4 up, in three
  standard cells of the spine: the scan flops ``u_core/read_data[457]_reg`` and
  ``u_core/read_data[440]_reg`` and the AND gate ``_118282_``, at cumulative ratios of 200.23
  to 200.80 against 200. check_antennas finds no net over the ratio on that database, so no
  stage repairs them. No macro input, no gate inside a macro and no cell driven by a macro is
  over the ratio. Rounds 4 and 5 change the layout after this database.

Not run
-------

Round 5 did not complete, so the final views, the GDS with fill and bond pads, ``make
antenna-layout`` on that GDS, sign-off and the own scripts did not run, and the run's figures
stop at round 4's extraction and round 3's layout check.
