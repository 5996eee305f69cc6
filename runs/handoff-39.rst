handoff-39
==========

Run handoff-39 built the hand-off views with ``make handoff`` (two jobs) from release 1.2's
routed database (commit a8e8b6c), through links to its final.odb, final.gds and final.v, once
at 80bca6a and once with the interface arcs. It adds the timing arcs of spi_io, flash_io and
flash_cs_n to the three Liberty models.

Cause
-----

write_timing_model builds its setup and hold arcs for ports whose direction is input and its
output arcs for ports whose direction is output, so the eight inout pins got none. It relates an
arc to the pin on which the launching or capturing clock is defined. The flash master runs on
clk_flash, which is defined on the clock pin of the flash clock gate, so flash_cs_n got no arc
either. The writer also leaves the chip's derates and clock uncertainty out of its arcs: its
spi_cs_n arcs are reproduced to 0.00001 ns by the same path without derates, and are 0.288 ns
(setup) and 0.208 ns (hold) away from the derated one at the slow corner.

Fix
---

flow/handoff_arcs.tcl runs in each corner's func session after the writer. It reports the
setup and hold paths from each input edge, and the paths to each output edge through the pad's
c2p (clock to output), rising c2p_en (enable) and falling c2p_en (disable) pins, once with the
derates and then without them at the constraint load and at each load of the writer's index.
scripts/handoff_arcs.py refers each value to the edge of the root clock at its input pin
(spi_sck, or clk_core for the flash pins, because OpenSTA warns on a timing group related to
the flash_sck output), adds the timing groups to the model, and fails when a port ends without
an arc. The Liberty check of ``make handoff`` reads every model back in OpenSTA and times the host
SPI pins in a board netlist.

::

    handoff: spi_cs_n setup fall 2.59865 ns against the writer's 2.59865 ns
    handoff: 132 interface values against their paths, tables within 0.00066 ns, derated paths within 99% of their bound
    handoff: added 41 timing groups to .../handoff/lib/granulite_chip_slow_1p08V_125C.lib
    handoff check: slow_1p08V_125C flash_io[0]: clk_core Reg Clk to Q, clk_core hold, clk_core setup, clk_core tristate disable, clk_core tristate enable
    handoff check: 78 board slacks of spi_io and spi_cs_n against the chip's, worst difference 0.00001 ns
    handoff check: PASS, every model parses and carries the arcs of spi_io, flash_io and flash_cs_n

.. list-table::
   :header-rows: 1

   * - item
     - 80bca6a
     - handoff-39
   * - timing groups in each model
     - 37
     - 78
   * - arcs of spi_io, flash_io and flash_cs_n
     - none
     - 41 timing groups at each corner
   * - models read back in OpenSTA
     - not checked
     - all three, 78 board slacks within 0.00001 ns
   * - time of make handoff
     - 211 s
     - 222 s

Arcs
----

The figures are the values at the constraint load (10 pF on the board, 10.29 pF with the pad),
without derates, over the four bits of a bus. Every arc refers to the rising edge of its
related pin. Output arcs carry the late value.

Slow corner (slow_1p08V_125C)
-----------------------------

.. csv-table::
   :header: "Pins", "Arc", "Related pin", "Rise (ns)", "Fall (ns)"
   :widths: 18 22 16 22 22

   "spi_io[3:0]", "setup", "spi_sck", "3.973 to 5.229", "5.337 to 6.627"
   "spi_io[3:0]", "hold", "spi_sck", "-4.394 to -3.368", "-5.736 to -4.684"
   "spi_io[3:0]", "clock to output", "spi_sck", "7.012 to 7.134", "6.818 to 6.940"
   "spi_io[3:0]", "output enable", "spi_sck", "8.189 to 8.666", "7.889 to 8.364"
   "spi_io[3:0]", "output disable", "spi_sck", "5.420 to 5.763", "6.014 to 6.355"
   "flash_io[3:0]", "setup", "clk_core", "-4.898 to -4.622", "-3.726 to -3.457"
   "flash_io[3:0]", "hold", "clk_core", "4.662 to 4.924", "3.529 to 3.786"
   "flash_io[3:0]", "clock to output", "clk_core", "10.536 to 10.858", "10.341 to 10.661"
   "flash_io[3:0]", "output enable", "clk_core", "11.110 to 11.789", "10.814 to 11.495"
   "flash_io[3:0]", "output disable", "clk_core", "8.616 to 9.242", "9.204 to 9.821"
   "flash_cs_n", "clock to output", "clk_core", "11.287", "10.928"

Typical corner (typ_1p20V_25C)
------------------------------

.. csv-table::
   :header: "Pins", "Arc", "Related pin", "Rise (ns)", "Fall (ns)"
   :widths: 18 22 16 22 22

   "spi_io[3:0]", "setup", "spi_sck", "2.441 to 3.222", "3.542 to 4.346"
   "spi_io[3:0]", "hold", "spi_sck", "-2.691 to -2.075", "-3.774 to -3.145"
   "spi_io[3:0]", "clock to output", "spi_sck", "4.298 to 4.371", "3.977 to 4.040"
   "spi_io[3:0]", "output enable", "spi_sck", "5.034 to 5.303", "4.659 to 4.928"
   "spi_io[3:0]", "output disable", "spi_sck", "3.172 to 3.358", "3.402 to 3.588"
   "flash_io[3:0]", "setup", "clk_core", "-3.088 to -2.932", "-2.070 to -1.911"
   "flash_io[3:0]", "hold", "clk_core", "2.940 to 3.089", "1.939 to 2.092"
   "flash_io[3:0]", "clock to output", "clk_core", "6.520 to 6.707", "6.199 to 6.373"
   "flash_io[3:0]", "output enable", "clk_core", "6.904 to 7.286", "6.532 to 6.918"
   "flash_io[3:0]", "output disable", "clk_core", "5.230 to 5.579", "5.455 to 5.798"
   "flash_cs_n", "clock to output", "clk_core", "6.942", "6.536"

Fast corner (fast_1p32V_m40C)
-----------------------------

.. csv-table::
   :header: "Pins", "Arc", "Related pin", "Rise (ns)", "Fall (ns)"
   :widths: 18 22 16 22 22

   "spi_io[3:0]", "setup", "spi_sck", "1.642 to 2.158", "2.566 to 3.092"
   "spi_io[3:0]", "hold", "spi_sck", "-1.790 to -1.400", "-2.707 to -2.305"
   "spi_io[3:0]", "clock to output", "spi_sck", "2.927 to 2.966", "2.609 to 2.645"
   "spi_io[3:0]", "output enable", "spi_sck", "3.370 to 3.518", "3.015 to 3.163"
   "spi_io[3:0]", "output disable", "spi_sck", "2.096 to 2.203", "2.171 to 2.278"
   "flash_io[3:0]", "setup", "clk_core", "-2.074 to -1.976", "-1.189 to -1.086"
   "flash_io[3:0]", "hold", "clk_core", "1.973 to 2.066", "1.094 to 1.192"
   "flash_io[3:0]", "clock to output", "clk_core", "4.443 to 4.548", "4.123 to 4.227"
   "flash_io[3:0]", "output enable", "clk_core", "4.674 to 4.901", "4.323 to 4.552"
   "flash_io[3:0]", "output disable", "clk_core", "3.512 to 3.724", "3.584 to 3.791"
   "flash_cs_n", "clock to output", "clk_core", "4.689", "4.315"

Comparison
----------

Each corner's timing report (timing/func_<corner>.rpt) ends with a table of every added value
next to the derated path of that report. A table read at the constraint load must be within
5 ps of its path, and a derated path may differ from the arc by no more than 5% (the derate) of
its delay and capture latency plus 5 ps.

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - typical
     - fast
   * - worst table against its path
     - 0.00066 ns
     - 0.00042 ns
     - 0.00035 ns
   * - largest derated difference, share of its bound
     - 99%
     - 98%
     - 98%
   * - spi_cs_n setup and hold, here and from the writer
     - 2.59865 and -0.94013 ns
     - 1.83185 and -0.79166 ns
     - 1.36410 and -0.69372 ns
   * - largest early value below the late arc
     - 0.216 ns
     - 0.147 ns
     - 0.114 ns
   * - board slacks of spi_io and spi_cs_n
     - 26 within 0.00001 ns
     - 26 within 0.00001 ns
     - 26 within 0.00001 ns

The derated differences reach 99% of their bound on spi_io, whose values are nearly all
derated delay. The early values of the output paths lie below the late arcs by at most 3.0%
of the arc, which a 5% early derate on the model covers.

Failures seen on bad inputs
---------------------------

* With flash_cs_n taken out of the flash output delays, the typical-corner session stops with
  ``FAIL, flash_cs_n has no edge arc`` and leaves the model without the arcs.
* The Liberty check on 80bca6a's slow model reports 41 missing arcs and exits 1.
* With one spi_io[0] setup value raised by 0.1 ns, the board check fails on that edge (board
  6.93047 ns, chip 7.03047 ns).

Not checked or still open
-------------------------

* The flash arcs are not timed in a board netlist. The model has no clk_core to flash_sck arc:
  the writer relates the flash_sck and disp_pclk arcs to their own pins, which OpenSTA reads
  as arcs from each pin to itself, with warning 1212.
* Without propagated clocks OpenSTA subtracts the min_clock_tree_path arc of spi_sck (1.363 ns
  at the slow corner) as macro clock tree delay in the board's checks, for the writer's arcs and
  the added ones alike. The board check sets propagated clocks, as the constraints do.
* The arcs are taken with the kit's standard-cell Liberty, as the rest of the hand-off timing.
* The bidirectional pads' output transition does not fall below about 2.1 ns at 1 and 3 pF,
  as the kit's tables give it.
