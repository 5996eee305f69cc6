bench-18
========

The bench's eleven runs were timed against the 40 s that the sign-off bench check allows
them, on commit 9e59808 and again after the lock and resets changes of e6cda8e
(``signoff run signoff/granulite.toml --only lock,design,bench -j 4``). Both passed 16 of
16 items with the same figures (tile_cycles 449, lock_tile_cycles 449, mbist_cycles 10,281,
watchface_tile_cycles 8,447)::

    before  PASS  bench        16 of 16 items passed, 114 s
    after   PASS  bench        16 of 16 items passed, 125 s
                  note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

The runs took 30.1 s before and 42.5 s after. The machine is shared, and the first binary
took 36.8 s and 44.4 s of CPU time in two repeats a few minutes apart, so the table below
counts clk_core cycles, which do not move with the load.

Cause
-----

A run's wall time follows its clk_core cycles, at 9 to 15 us a cycle depending on the
load. Nearly all of that is the RTL. The scanout decoder's combinational block and the line
decoder's at_least array, which Verilator settles as a loop, are evaluated at every rising
clk_core edge whether the engine is busy or not, at 70,000 to 95,000 instructions a cycle.
The bench's clocks, SPI host, panel monitor and flash and SRAM models add a few percent.
Holding pclk_in low while the display is off changed the pool run by under 1%, so it was
not kept. Only fewer clk_core cycles make a run faster.

Most cycles cannot be removed without losing a check. The display run waits 669,500
cycles for the pixel clock loss, which is PCLK_LOSS_CYCLES of the scanout decoder (one
frame at the stated timing). The workload and watchface batches set their figures at the
stated pixel clock. Every image check runs at 20 ns, where a line is 507 cycles and a
whole frame 124,000, and each checked line is still needed.

Fix
---

The lock run waited at the stated pixel clock where no kick or commit was near. It now
runs the first frame's blanking and lines 0 to 5 at 20 ns, returns to 100 ns five lines
before the first kick, and changes to 20 ns once rows 1 to 3 are committed (line 64)
rather than at line 72. After the row 0 kicks it stops at line 16, where the last commit
has landed, rather than line 24. Every kick lands on the same panel line, and the engine
and lock states seen at the stated clock are unchanged.

The resets run gave the display soft reset on line 100, when the batch it was meant to
cross had finished on line 46. It now resets on line 40, with the batch still rendering.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - wall before (s)
     - wall after (s)
   * - workload
     - 399,616
     - 399,616
     - 4.01
     - 4.11
   * - draw
     - 234,604
     - 234,604
     - 2.47
     - 3.98
   * - pool
     - 464,600
     - 464,600
     - 6.77
     - 10.32
   * - resets
     - 134,008
     - 104,123
     - 1.27
     - 1.50
   * - lock
     - 455,641
     - 391,323
     - 3.87
     - 5.58
   * - batches
     - 75,024
     - 75,024
     - 0.75
     - 1.15
   * - display
     - 789,938
     - 789,938
     - 6.90
     - 10.24
   * - mbist
     - 55,463
     - 55,463
     - 0.51
     - 0.93
   * - mbist_stuck
     - 22,317
     - 22,317
     - 0.33
     - 0.34
   * - spi
     - 56,490
     - 56,490
     - 0.70
     - 1.08
   * - watchface
     - 285,817
     - 285,817
     - 2.57
     - 3.28
   * - all
     - 2,973,518
     - 2,879,315
     - 30.14
     - 42.50

The runs lost 3.2% of their cycles (28.9 to 28.0 ms simulated). At the 10.1 us a cycle of
the first timing they would take 29.2 s, and at the 14.8 us of the second 42.5 s.

Coverage and mutants
--------------------

On e6cda8e (``signoff run signoff/granulite.toml --only coverage,mutants -j 4``, 13 min)
coverage reached 99.02% of lines (2,822 of 2,850) and 97.16% of branches (1,130 of 1,163).
The mutants caught 26 of 30 over all modules and 17 of 20 in control logic. The survivors
are 2, 5, 12 and 14 over all modules and 93, 100 and 106 in control logic, the same as in
mutants-11.

Not reached
-----------

The 40 s target was met in the first timing and missed in the second, on the same machine
with the same cycles. What remains is set by the pixel clock loss count, the figure
batches and the image checks, so no change to the bench alone keeps the runs under 40 s
under load. Gatesim was not run.
