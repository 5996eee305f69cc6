bench-23
========

The mbist run now checks the rebuild time of two fixed tiles exactly against the reference
model, POOL_STATUS during a March, and a March started while an old chain is still freed. The
watchface image is checked at the panel's own timing and 100 ns pixel clock. The RTL is that
of mutants-12. On commit dbcd894 (``signoff run signoff/granulite.toml --only
lock,design,bench,coverage,mutants -j 3``, 20 min on a loaded machine)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 379 s
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 405 s
    PASS  mutants      2 of 2 items passed, 831 s
    figures: bench_tile_cycles=449 bench_lock_tile_cycles=449 bench_mbist_cycles=10281 bench_watchface_tile_cycles=8447

Coverage is unchanged at 99.02% of lines (2,822 of 2,850) and 97.16% of branches (1,130 of
1,163). The draw over all modules catches 28 of 30 (26 before) and the control-logic draw 19
of 20 (18 before). The sign-off draw fails mutants 2, 12 and 100 in the mbist run.

Rebuild time
------------

Mutants 2 and 100 of tile_decoder move a tile's rebuild by one cycle, and no figure of the
specification was exact to the cycle. The specification's rebuild budget now gives the exact
time of a full-tile fill over an old tile of short RUN lines, with the display off and no
other tile in flight. Each step was read in the RTL and timed at the decoder, renderer and
encoder ports in a probe build that was not kept. The directory read takes 5 cycles from the
issue, the decode 8 cycles to its first word and 127 more, the render 152 (16 rows of 9 cycles
and 8 for the command), the encode and commit 139, and the two hand-offs 2 each, which makes
435. The model holds these steps (``fill_rebuild_cycles``) and refuses an old tile whose lines
do not keep the line decoder at 2 pixels a cycle.

The new ``rebuild`` case draws tile 60 solid (352 bits, one chunk), tile 62 with two colours
in its upper half (512 bits, so the lines end 10 bits into its second chunk) and tile 64 as 13
stripes (RAW lines, 9 chunks). ``make cases`` writes the model's times to
``tests/cases/rebuild/timing.txt``, and the mbist run covers tiles 60 and 62 with one fill each
and reads TILE_CYCLES. A first two-chunk tile with its lines ending 170 bits into the last
chunk did not catch mutant 2, because the line decoder had taken its pieces so far ahead that
all four quarters were requested before the last line. Each mutant was applied by hand to a
scratch copy of the RTL::

    mutant 2    ERROR: mbist: tile 62 over a 2-chunk chain took 436 cycles, the model gives 435
    mutant 100  ERROR: mbist: tile 60 over a 1-chunk chain took 436 cycles, the model gives 435
                ERROR: mbist: tile 62 over a 2-chunk chain took 436 cycles, the model gives 435

POOL_STATUS during a March
--------------------------

The interface document now gives the rule (section "Requests that meet"). The walk of the last
commit's old chain stops when MBIST takes the macros, three cycles after the start, and
POOL_STATUS then holds F and D until the end of the run. The mbist run reads POOL_STATUS
during its first March, where no walk is pending, and expects the value read before the
start. After the rebuild times it fills tile 64 and writes the start 124 cycles after the
batch interrupt. The start then reaches the controller 9 cycles after the commit, the walk has
freed 3 of the 9 chunks, and D must read its value after the commit with F below its value
after a whole walk. Mutant 12, applied by hand, lets the walk run through SETTLE::

    mutant 12   ERROR: mbist: F 1011 D 895 during a March started in the walk, expected D 895 and F 1002 to 1010

A scratch copy of control_regs that adds one to F while bist_busy is high fails the first
check::

    ERROR: mbist: POOL_STATUS during the March reads 036503da, expected 036503d9 under mask 07ff07ff

Image at the stated pixel clock
-------------------------------

The watchface run scans at the stated timing while its batch is drawn, and now restarts the
display at that timing and compares rows 0 to 2 there, instead of at 20 ns. A copy of the
expected frame with one pixel changed in line 40 made the run fail::

    ERROR: watchface at the stated pixel clock, rows 0 to 2: 1 tile lines differ from the expected image

Bench time
----------

A display started at the stated clock now runs its vertical sync and back porch at the fast
pixel clock, and the stated clock returns one line before line 0. This took 8,561 cycles off
the workload run and 8,041 off the watchface run, and left the figures unchanged (tile_cycles
449, watchface_tile_cycles 8,447). The first version also waited for the back porch in
displays started at the fast clock, which moved the draw, lock, resets and spi runs and cost
the spi run 17,096 cycles (its timing read back has 255 lines of sync and back porch), so it
was limited to stated-clock starts. Other idle stretches were read and kept. The lock run's
stated-clock lines hold commits that wait for the row lock, and the display run's pixel clock
loss waits 669,500 cycles by design. A fast pixel clock of 15 ns rather than 20 was tried and
dropped, because the scanout fell behind on the pool case's dense rows (757 tile lines wrong
in its first redraw).

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
   * - workload
     - 399,616
     - 391,055
   * - mbist
     - 55,795
     - 70,841
   * - watchface
     - 285,817
     - 395,997
   * - other eight
     - 2,138,419
     - 2,138,419
   * - all
     - 2,879,647
     - 2,996,312

The new checks cost more than was saved. The 100 ns image check adds 48 lines of about
2,680 cycles, and the mbist run adds a second March and four batches. The runs have 4.1%
more cycles (28.0 to 29.1 ms simulated). In the sign-off run above, with the machine's load
average between 8 and 14, they took 52 s, so the 40 s budget is not met under load and no
margin was gained.

Survivors
---------

Three mutants survive, all read in the RTL in mutants-12 and not proved.

.. list-table::
   :header-rows: 1

   * - number
     - place
     - reading
   * - 5
     - line_encoder, word_index_q without reset
     - Read only while a word arrives or a line is retried after one, and cleared by every
       encode start two cycles before its first word.
   * - 14
     - display_list, render_list_valid without reset
     - Loads render_pending, which is 0 in reset, and the core reset is released two clk_core
       edges after the flop has taken it.
   * - 93
     - tile_decoder, chunk tag forced in arriving
     - Every read that returns in DECODE is a chunk read, since the directory read is granted
       only in IDLE or DIRECTORY_REQUEST and ends DIRECTORY_WAIT.

Gatesim was not run.
