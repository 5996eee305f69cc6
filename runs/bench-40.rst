bench-40
========

Five faults of the RTL were seen at the chip's ports: a running pixel clock taken as lost in
a long vertical blanking, a kick of a half in use taken as a new batch, tiles of row 0 held
after a display soft reset with pclk_in stopped, BIST_STATUS done left over from the last
run, and TILE_CYCLES wrapping at 16 bits. Commit e91111f mends them, and the bench gained a
test for each in its existing runs (no new run).

Tests
-----

.. list-table::
   :header-rows: 1

   * - run
     - test
     - what it checks
   * - display
     - ``test_long_blanking``
     - H_TIMING 1, 1, 1 and a vertical sync of 255 lines with a back porch of 13 at 100 ns
       put the first active line end 6.54 ms after the frame start, past the 669,500-cycle
       loss count. STATUS, CONTROL, IRQ_STATUS and irq are read just after the count would
       end, then the first 32 lines are checked.
   * - batches
     - ``test_busy_kicks``
     - A blend in tile row 4 whose half is kicked again while it renders must be applied
       once. A half kicked again while the other half's kick waits behind it must leave
       both halves busy and both batches drawn, with no error and no early done bit.
   * - resets
     - ``test_row_zero_stopped``
     - Rows 0 and 1 filled with the display disabled give the reference time. With the
       display enabled and pclk_in stopped since the reset pad, and after a display soft
       reset with pclk_in stopped 0.3 frames and 1.3 frames after the display starts (the
       frame start toggle at 1 and at 0), the same batch must finish within 1.25 times the
       reference. The rows are then checked on the panel.
   * - mbist
     - ``test_bist_done``, ``test_tile_cycles_limit``
     - BIST_STATUS reads done alone after a run, busy alone 200 cycles into a second run
       started with IRQ_STATUS bist_done still set, done again after it, and done with
       refused after a refused start. Twelve COPY commands over one tile, each row of each
       waiting for its own flash read, take over 65,535 cycles, and TILE_CYCLES must read
       0xFFFF.

Results
-------

Both results are ``signoff run signoff/granulite.toml --only design,bench`` on a checkout
with the new tests, once with the RTL before e91111f and once with it.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - failing lines (first of each run)
   * - before e91111f (4242c0b)
     - 12 of 16 items, runs display, batches, resets and mbist fail
     - ``display: STATUS 00000014 in a long blanking with pclk_in running``;
       ``batches: status byte 01 right after a kick of the busy half 0, expected both halves
       busy``; ``resets: pclk_in stopped since the reset pad: batch still busy 6209 core
       cycles after its kick`` (and the same for the soft resets in frames 1 and 2);
       ``mbist: BIST_STATUS 00000003 200 cycles into the second run, expected busy only``
       and ``mbist: TILE_CYCLES reads 2424 after a tile of over 65,535 cycles``
   * - e91111f
     - 16 of 16 items
     - none

On the old RTL the batches run also shows the blend applied twice (tiles 60 to 63 read
0x7011) and half 1's fill missing in row 4.

Not tested: a long front porch (V_TIMING 0x0402FF, 255 lines of 260 pixels at 100 ns) gives
the old count's miss in the same way, and a run of it would add about 7.5 ms more. Whole-screen
boxes were not used for the kick tests, since boxes in tile row 4 show both faults.

Bench time
----------

The runs took 55 s in all on the repaired RTL, against 44 s before the new tests (sign-off's
note, under a machine load of about 8). The loss count's 6.5 ms in the display run is the
largest addition, and it cannot be shorter while the test must fail on the old count. The
40 s that sign-off asks of the bench is not met.
