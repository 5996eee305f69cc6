bench-36
========

The bench's pixel clock process no longer wakes while pclk_in is held low. It used to wake
every half period with nothing to do, once every 10 ns while a display at the fast clock was
off, and each wake-up is a simulation time step of its own. The process now waits for
pixel_run or pixel_ns to change, counts the half periods that it slept from the periods then
in force, and resumes on the edge that a free-running process would have had. Every run's
log is the same as before to the cycle, figures and signoff's clock and reset probes
included, so the runs still have 2,996,312 clk_core cycles. The RTL is that of release 1.1.

With the bench of commit ed75a89 (``signoff run signoff/granulite.toml --only
design,bench,coverage,mutants -j 3``, load average 15 to 22 beside a chip build on eight
threads, one comment of the pixel clock process worded differently)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 370 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 395 s
    PASS  mutants      2 of 2 items passed, 782 s
    figures: bench_tile_cycles=449 bench_lock_tile_cycles=449 bench_mbist_cycles=10281 bench_watchface_tile_cycles=8447

The bench check on ed75a89 alone read 48 s, and on the parent commit a8e8b6c 54 s at a load
average of 2. The note moves by several seconds between runs of one bench, so the run times
below were taken from both binaries in turn.

Where the cycles go
-------------------

The runs have 2,996,312 clk_core cycles, before and after. Each run's long stretches were
timed from its progress lines and read for what they check.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - long stretches (cycles), and what they check
   * - display
     - 789,938
     - 690,453 from the start to the pclk_lost interrupt, of which 669,500 are the scanout
       decoder's PCLK_LOSS_CYCLES (one frame at the stated timing), for the interrupt no
       earlier than 0.95 of a frame. The rest is two Marches and three 32-line images.
   * - pool
     - 464,600
     - 126,566 and 135,491 for the 4-chunk and 1.8:1 screens with the display off, for F, D
       and the tile store walks. 123,256 for the whole frame after the first redraw, for the
       truncation levels of rows 13 and 14. 26,286 and 26,018 for the second redraw with the
       display scanning and its rows 0 to 2.
   * - watchface
     - 395,997
     - 258,817 for the batch at the stated pixel clock (watchface_tile_cycles) and 133,845
       for rows 0 to 2 at 100 ns.
   * - lock
     - 391,323
     - 112,152 for the row 1 to 3 kicks at the stated clock, 152,923 to the row 0 kick on
       line 237 (rows 1 to 3 landing by line 64 at the stated clock, lines 64 to 232 at
       20 ns), 77,740 for the row 0 kicks and their commits by line 16, and 34,222 for the
       image.
   * - workload
     - 391,055
     - 183,044 for the varied screen with the display at the stated clock, 123,408 for its
       whole frame, 45,965 for the full-screen fill at the stated clock (tile_cycles) and
       34,272 for its lines 0 to 63.
   * - draw
     - 234,604
     - 27,208 and 16,760 for the two batches, 66,595 for rows 0 to 7 of the first and
       123,340 for the whole frame of the second.
   * - resets
     - 104,123
     - four 32-line images after the reset pad and the soft resets, 18,841 to 29,180 each
       with the batches before them.
   * - batches
     - 75,024
     - 27,157, 10,372 and 36,878 for the three batch groups, the last with its 64-line image.
   * - mbist
     - 70,841
     - two Marches of 10,281 cycles and two 32-line images of about 17,900.
   * - spi
     - 56,490
     - 31,104 for the refused-word image, 10,968 for the empty kick behind a busy batch.
   * - mbist_stuck
     - 22,317
     - two Marches.

Nearly every stretch is a check at a rate that the chip or the check fixes: the pixel clock
loss count, the figures at the stated clock, the engine's own rebuild work, and images at
20 ns, where a line is 507 cycles and a whole frame 123,000. No frame is shown twice for one
check, and the status polls every 2 us overshoot by about 100 cycles a wait.

Tried and not kept
------------------

* Drawing the workload's varied screen with the display at 20 ns took it from 183,044 to
  291,019 cycles (longest tile 9,310 to 15,944), because the row locks then move five times
  faster and hold more rebuilds back.
* Image checks at a faster pixel clock fail where the scanout falls behind its lines: the
  pool run's first redraw at 18 ns and below (tile lines wrong from tile 100 on), the
  workload's varied screen at 16 ns, and the first line of a row in the batches, lock and
  display runs at 14 ns. At 18 ns without the pool run the others lose 2% of the cycles, and
  timed scenes move, the resets run going from 104,123 to 111,918 cycles.
* Lines 64 to 224 of the lock run at 10 ns, where they hold only blank tiles, took the run
  from 391,323 to 348,491 cycles with the same kick lines and figure. The scanout decodes
  behind the panel there, and its return to the stated lead before the row 0 kicks cannot
  be seen at the pins.
* Status polls every 10 us rather than 2 us added cycles (pool 464,600 to 465,935) and saved
  no time.

Run times
---------

Both bench binaries ran the eleven runs three at a time, as the bench check does, twice
each and in turn, at a load average of 12 to 16. The table gives the mean of Verilator's
wall time for each run.

.. list-table::
   :header-rows: 1

   * - run
     - cycles, before and after
     - before (s)
     - after (s)
   * - workload
     - 391,055
     - 5.48
     - 4.97
   * - draw
     - 234,604
     - 3.18
     - 2.95
   * - pool
     - 464,600
     - 7.22
     - 6.95
   * - resets
     - 104,123
     - 1.60
     - 1.30
   * - lock
     - 391,323
     - 5.05
     - 4.61
   * - batches
     - 75,024
     - 1.03
     - 1.01
   * - display
     - 789,938
     - 10.05
     - 9.30
   * - mbist
     - 70,841
     - 0.94
     - 0.91
   * - mbist_stuck
     - 22,317
     - 0.28
     - 0.26
   * - spi
     - 56,490
     - 0.80
     - 0.69
   * - watchface
     - 395,997
     - 4.87
     - 4.84
   * - all
     - 2,996,312
     - 40.50
     - 37.79

The runs are 7% faster. The gain is largest where the display is off at the fast clock for
long (display 7%, resets 19%), and nil in the watchface run, whose clock is never held. Three
display runs at once took 10.5 and 11.2 s before and 9.7 and 9.9 s after.

Mutants
-------

Mutants 2, 12 and 100 of the sign-off draw were applied by hand to scratch copies of the RTL,
as in bench-23, and each still fails the bench::

    mutant 2    ERROR: mbist: tile 62 over a 2-chunk chain took 436 cycles, the model gives 435
    mutant 12   ERROR: mbist: F 1011 D 895 during a March started in the walk, expected D 895 and F 1002 to 1010
    mutant 100  ERROR: mbist: tile 60 over a 1-chunk chain took 436 cycles, the model gives 435
                ERROR: mbist: tile 62 over a 2-chunk chain took 436 cycles, the model gives 435

Coverage is 99.03% of lines (2,856 of 2,884) and 97.14% of branches (1,119 of 1,152), and
the parent commit gives the same figures and the same uncovered list on this RTL. The
99.02% and 97.16% of bench-23 were counted on the RTL before the line encoder's field
placement (d57b2ea), which changed the totals, with 28 lines and 33 branches uncovered as
now. The draw
over all modules catches 28 of 30 and the control-logic draw 19 of 20, with survivors 5, 14
and 93 as before.

Not reached
-----------

The 40 s budget is not met with margin. The runs took 37.8 s three at a time under a load
of 12 to 16, and the bench check's own note read 41 and 48 s. No idle stretch large enough to matter
was found: the display run's pixel clock loss is 22% of the cycles and is fixed by the RTL,
which the bench may not override, and the other long stretches are checks or figures. The
runs were not timed on an unloaded machine, and gatesim was not run.
