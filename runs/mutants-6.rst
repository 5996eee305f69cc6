mutants-6
=========

This run is the first mutants check to get past its baseline (commit ef80654, ``signoff
run signoff/granulite.toml --only mutants -j 8``, 937 s).

Baseline mismatch
-----------------

Before this commit the baseline, which simulates the RTL as Yosys writes it, failed 10 of
the 12 bench runs, with the tiles of columns 1 to 14 blank in every image check. Verilator
warned at six places of the written RTL::

    %Warning-SELRANGE: mutated.v:31728:27: Extracting 288 bits from only 64 bit number
    31728 |   assign _18860_ = _54397_[$signed(_18859_) +: 288];

Yosys writes a write through a variable part-select (``vector[64*piece +: 64] <= bits``) as
a part-select of the narrow source at a negative offset. Icarus gives the expected result
for such a select, while Verilator 5.046 returns zeros or the wrong bits, as a ten-line
test of the construct showed. The six places were the directory slot of a commit in
``tile_store``, the remainder buffer of ``line_decoder`` (two instances), the old chain in
``tile_decoder`` and the payload word in ``tile_encoder``. Each is now written as a loop of
constant part-selects under a slot compare, which is the same logic. With that change all
12 runs of the baseline pass, and no SELRANGE warning is left.

Result
------

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
     - survivors
   * - all modules
     - 17 of 30 (3 more proved equivalent, 1 set aside)
     - 26
     - 13
   * - control logic
     - passed
     - 14 of 20
     - 4

Nine survivors lie in the line codec and the tile decoder and encoder, which are being
rewritten for area, so new tests for them wait for the new RTL. The others are in the
MBIST controller and collar, the display timing totals, the flash output enables, the
core reset synchronizer, the test-mode pins of the pixel clock gate and mux, and the SPI
data pin driver. The check fails, and CI does not run it yet.
