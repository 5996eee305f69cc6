mutants-11
==========

The mutants check on the RTL of commit 558d489 with the reset-release check added to the
bench's resets run (``signoff run signoff/granulite.toml --only bench,mutants -j 4``,
1,183 s)::

    PASS  bench        16 of 16 items passed, 206 s
    FAIL  mutants      2 of 3 items passed, 1183 s
            fail pending/all: nothing fails under the pending row granulite:mutants:all: remove the row

Both draws meet their bars: 26 of 30 over all modules (bar 26) and 17 of 20 in control
logic (bar 14). The only failing item is the pending row of mutants-10, which is removed
with this commit. CI on 558d489 before the new check gave 25 of 30 with two mutants
proved equivalent (the header-size bit 5 of mutants-10's survivor 6, and a constant bit
of the line decoder's item offset).

New check
---------

Survivor 22 of mutants-10 releases the core reset one clk_core edge early. With clk_core
running and the 100 ns that the interface asks after rst_n, no host transfer sees it. The
resets run now stops clk_core, releases rst_n and steps the clock an edge at a time. After
eight edges a register write must be refused, with the status byte showing the core in
reset and the error bit set. After the ninth, the status byte must show the core out of
reset and no error, and CONTROL must still read 0. The specification now states that the
core domain takes transfers from the ninth rising edge of clk_core after rst_n rises (two
synchronizer flops, the reset register and the host bridge's settle count). On the
mutant, applied by hand, the run fails with::

    ERROR: resets: status byte 04 after 8 clk_core edges from rst_n rising and a write, expected in reset and error

Survivors
---------

.. list-table::
   :header-rows: 1

   * - number
     - place
     - reading
   * - 2
     - tile_decoder, last link one cycle late
     - Applied by hand, every cycle count that the bench prints is unchanged (tile_cycles
       449, full-screen fill 56,581 cycles). The specification gives budgets, not exact
       counts, so no check follows from it.
   * - 5
     - line_encoder, word_index_q without reset
     - The index is read only while a word arrives, and every word arrives at least two
       cycles after an encode start, which clears it. Read in the RTL, not proved.
   * - 12
     - mbist_controller, bist_active low during SETTLE
     - Nothing uses a memory in those 32 cycles: the engine is idle, kicks are refused and
       the display is in reset. Read in the RTL, not proved.
   * - 14
     - display_list, render_list_valid without reset
     - Proved equivalent in mutants-10's draw, left undecided here. Not read further.

Control-draw survivors 93 and 100 (tile decoder) and 106 (tile encoder) were not read.
Mutants 2, 5 and 12 were read by applying them by hand to the RTL of 7e26180, whose
modules for them match 558d489.

The bench's runs took 72 s of simulation in all on a loaded machine (56 s at 7e26180 on
a similar load), against a target of 40 s.
