diode-42
========

diode-42 runs the ECO stage again, with the macro diodes of run diode-41 (runs/diode-41.rst),
after two repairs of the stage that made diode-41 stop in its fifth round:

- Commit d737179: an ECO round gives no second macro diode to a place whose net already holds
  a macro diode beyond the reach of every place of that net, since a legalization among the
  round's locked cells took that diode out of reach and a new one would land as far again.
  Each such diode stands for one place of its net. New cells are put on the site grid before
  the round's legalization.
- Commit cef3009: repair_antennas that stops in its own legalization (DPL-0036) leaves every
  cell FIRM. On diode-41's round-4 database, 87,504 cells were FIRM after it against 356
  before, so the round's legalizations moved only the cells added after it and left 5 hold
  delay cells, added before it, where insert_buffer had put them, off the site grid
  (DPL-0033): the cause of diode-41's stop. The cells that it made FIRM are now set back to
  placed.

Two runs were made, both from commit cef3009's files, on this machine:

- A probe: ECO round 5 alone (``ECO_CORNER=fast ECO_FROM=eco_4 ECO_TO=eco``, 4 threads), on
  diode-41's round-4 database, whose rounds 1 to 4 ran before these repairs, in a build folder
  of its own; then flow/final.tcl, flow/stream_gds.py and ``scripts/antenna_layout.py`` (4
  threads) on the stream GDS, which has no fill and no bond pads, since neither joins a gate.
- The main run: ``make gds NUM_THREADS=8`` at commit cef3009 in diode-41's build folder. The
  stages up to detailed routing were up to date, since none of their inputs had changed since
  diode-41 built them, so the ECO stage and the stages after it ran.

The probe: round 5 on diode-41's round-4 database
--------------------------------------------------

- The fast round gave 8 hold delay cells (hold WNS from -0.008 ns to +0.023 ns before
  legalization, func), found 2 nets over the ratio, and repair_antennas stopped in its
  legalization with DPL-0036 as in diode-41. 87,156 cells were set back to placed.
- 133 places kept the macro diode that an earlier legalization had taken out of reach, and
  the round added 2 macro diodes, where diode-41's try of the same round added 98.
- The round's legalization failed around the locked cells and with every cell free, on one
  diode of repair_antennas (ANTENNA_1001) with no free site within 240 by 378 um of its gate;
  the try with 2,000 by 400 um placed it 249.1 um away, and check_placement passed.
- Detailed routing of the 17 changed nets took 697 s and left no violation; check_antennas
  gave 1 net over the ratio. The extra diode round stopped in repair_antennas' legalization
  again, was legalized with every cell free, and its route (884 s) left that net and every
  other under the ratio, with **1 router violation**: a Metal5 short between net43115 and
  net36210 at (2271.3, 2187.7) um. The stage ends there and does not fail on it.
- The stricter deck on the probe's stream GDS (4 threads, 24 min) found **24 items on 6
  gates of three standard-cell nets**, each reported on Metal4, Metal5, TopMetal1 and
  TopMetal2 as the cumulative ratio carries up: the same three cells of the spine as on
  diode-41's round-3 layout, the AND gate ``_118282_`` and the scan flops
  ``u_core/read_data[457]_reg`` and ``u_core/read_data[440]_reg``, at 200.23, 200.46 and
  200.80 against 200 from Metal4 up (cells found by their place on the probe's final database). No macro input, no gate inside
  a macro and no cell that a macro drives is over the ratio. check_antennas reads these nets
  under 200, so no stage repairs them.

The main run
------------

- The ECO stage took 7,599 s (detailed routes of 2,423, 850 + 493, 474 + 458, 851 and 379 s;
  round 2 routed 9 nets again that its first pass had left without wires). No round's
  repair_antennas stopped, and every round's first legalization, around the locked cells,
  passed. Round 4 left 1 router violation, which round 5's route cleared; round 5 ended with
  no router violation and no net over the ratio in check_antennas, so its extra diode round
  did not run.
- The final stage took 6 s: 86,766 cells without fill, 1,404,794 um2.

Slow timing in the flow's own extraction, with the kit's Liberty, and check_antennas after
each round's route:

.. list-table::
   :header-rows: 1

   * - database
     - slow WNS
     - slow TNS
     - slow hold
     - check_antennas
   * - detailed routing (diode-41)
     - -0.884 ns
     - -14.6 ns
     - +0.004 ns
     - 277 nets (diode-41)
   * - round 1 (slow)
     - -0.407 ns
     - -2.5 ns
     - +0.024 ns
     - 17 nets
   * - round 2 (slow)
     - -0.175 ns
     - -0.9 ns
     - -0.023 ns
     - 2 nets
   * - round 3 (fast)
     - -0.170 ns
     - -0.9 ns
     - +0.104 ns
     - 2 nets, none after its diode route
   * - round 4 (slow)
     - -0.068 ns
     - -0.2 ns
     - +0.101 ns
     - 2 nets
   * - round 5 (fast), the final database
     - -0.068 ns
     - -0.2 ns
     - +0.102 ns
     - none

The macro diodes in the ECO rounds. A round's own count of macro inputs and driven cells
leaves out the places that keep their earlier diode, which is why it falls from 4,168 places.

.. list-table::
   :header-rows: 1

   * - round
     - places keeping a diode out of reach
     - diodes added (diode-41)
     - places without a diode within reach after legalization
     - farthest nearest diode
   * - 1
     - 90
     - 52 (135)
     - 132
     - 178.0 um (bank 6, A_DIN[62])
   * - 2
     - 105
     - 17 (105)
     - 138
     - 183.0 um (bank 6, A_BM[63])
   * - 3
     - 119
     - 50 (144)
     - 141
     - 183.0 um
   * - 4
     - 128
     - 17 (109)
     - 143
     - 183.0 um
   * - 5
     - 138
     - 8 (98, the try that stopped)
     - 143
     - 183.0 um

The places without a diode within reach stay at 132 to 143: the repair stops the repeats but
does not bring those diodes nearer their pins, in the full rows of the bank channels and of
the line buffer strip. Whether each such pin is joined to its diode below the layer where the
ratio builds up is shown only by the layout check below.

Layout check
------------

``make antenna-layout ANTENNA_THREADS=7`` on the final GDS, with fill and bond pads (48 min)
ended with exit 1: **16 items on 4 gates of two standard-cell nets**, each reported on Metal4,
Metal5, TopMetal1 and TopMetal2: the scan flops ``u_core/read_data[457]_reg`` (two gates,
200.46) and ``u_core/read_data[440]_reg`` (two gates, 200.80), against 200, with no diode
on either net. No macro input, no gate inside a macro and no cell that a macro drives is over
the ratio, so the four macro input nets at 223 to 230 of the GDS from commit eaef67d have
none like them here. The AND gate ``_118282_``, at 200.23 on the probe's layout and on
diode-41's round 3, is under the ratio here. check_antennas reads both nets under 200, so no
stage repairs them; they are a miss of 0.2% and 0.4% against the deck's 200.

Stray file
----------

Round 3's extra diode route wrote its congestion report (one gcell with an overflow of 1, on
net358) into the working folder under a file name of unreadable bytes, not the name that
eco.tcl gives, as in diode-41; the file was deleted.

Sign-off
--------

``signoff run signoff/granulite.toml --record -j 8 --out build/signoff/full`` on the build,
after the GDS, took 3,268 s and ended ``SIGNOFF OPEN granulite (not signed off): 26 passed;
open: routing, slack, electrical``. The own scripts that ``make signoff`` runs after it were
not run, save ``make antenna-layout`` above. The figures that ``--record`` wrote to
runs/signoff.csv were not kept there, since that file holds release 1.4's.

- slack: every setup check passes (worst +0.101 ns), and so does every hold check of modes
  func and shift. Hold misses only in mode mbist: -0.044 ns at the slow corner (1 endpoint,
  the line buffer's ``bist_a_address[2]`` register into its port B), -0.040 ns at the
  typical (3) and -0.055 ns at the fast (10, worst into ``linebuf_read_data[31]_reg``'s scan
  input), against -0.332, -0.245 and -0.188 ns in release 1.4.
- electrical: only the eight bidirectional pads, at 10.29 pF against 10, as in release 1.4.
- routing: top_layer, the 38 chip ports on the pads' own TopMetal2 pins, the 'tool:' row.
- antenna (check_antennas), drc (3 of 3), lvs (26 of 26), clocks, ir, power, gatesim, bench,
  coverage and mutants pass.
