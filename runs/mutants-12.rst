mutants-12
==========

The bench and mutants checks on the RTL of commit 9e59808, with one new check in the mbist
run (``signoff run signoff/granulite.toml --only lock,design,bench,mutants -j 2``, 16 min)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 242 s
    PASS  mutants      2 of 2 items passed, 978 s

The draw over all modules catches 26 of 30, as before, and the control-logic draw now
catches 18 of 20 (17 before). The seven survivors of the previous draw were read in the RTL
against the specification and the interface document. One of them now fails a run, and six
are left for the reasons in the table below.

New check
---------

Survivor 106 inverts the condition under which the tile encoder takes its head chunk, so the
head is taken as soon as an encode starts, before any word is known to be non-zero. A tile
whose pixels are all 0x0000 is still committed blank, but the chunk it took is never written
into a chain or returned, and the pool loses one chunk for every black tile that is rebuilt.
No run read POOL_STATUS after a black tile had been rebuilt.

After MBIST, the mbist run now fills tile 3 black in the same batch as tiles 1 and 17. A blank
tile holds no chunk, so the pool must then read F 1,014 and D 898, which is two tiles of one
chunk each. The mutant was applied by hand to a copy of the RTL, and the run failed with::

    ERROR: mbist: F 1013 D 898 after two filled tiles and a black one, expected F 1014 D 898

The sign-off draw gives the same line for mutant 106 in the mbist run.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - number
     - place
     - reading
   * - 2
     - tile_decoder, last link
     - When the lines end in the first two quarters of the old chain's last chunk, the
       decode ends one cycle later, through the branch that skips the unread quarters. The
       chain and the old entry are the same. One-tile fills over each sprite tile of the
       workload screen, timed in a probe that was not kept, moved only tile 117, from 439 to
       440 cycles. The specification gives the 450-cycle budget, not exact counts, so no
       check follows from it. Read, not proved.
   * - 5
     - line_encoder, word_index_q without reset
     - Without its reset the index keeps its value through a reset, since none of its
       enables is active then. It is read only while a word arrives or a line is retried
       after one, and every encode start clears it two cycles before its first word. Read,
       not proved.
   * - 12
     - mbist_controller, bist_active low during SETTLE
     - In those 32 cycles the engine is idle, kicks are refused and the display is inactive,
       so no unit asks for a macro. The one exception is the tile store's walk of an old
       chain after the last commit, which engine idle does not wait for. On the mutant such a
       walk runs on until the March starts and frees more chunks, which shows only in
       POOL_STATUS read during the March. The specification does not fix that value, and the
       initialization at the end of MBIST sets F and D back. Read, not proved.
   * - 14
     - display_list, render_list_valid without reset
     - The flop keeps loading render_pending, which is 0 in reset. The core reset is released
       through reset_sync, which takes two clk_core edges while the reset still holds, so the
       flop is 0 at the release. Only the renderer's LIST_WAIT state reads it. Read, not
       proved.
   * - 93
     - tile_decoder, chunk tag forced in arriving
     - A tile's only directory read is granted in IDLE or DIRECTORY_REQUEST, and its data
       ends DIRECTORY_WAIT. Reads return in grant order after a fixed latency, so every read
       that returns in DECODE is a chunk read and the tag is always 1 there. Read, not proved.
   * - 100
     - tile_decoder, bypass of an arriving quarter
     - The line decoder takes an arriving quarter one cycle later, from the quarter register.
       The pixels are unchanged. The one-tile fill of the workload run moves from 435 to 436
       cycles (312 to 313 from kick to interrupt), and every probe tile moved by one cycle.
       The longest rebuilds stay at 449. No figure of the specification is exact to the
       cycle. Read, not proved.

Mutants 2 and 100 can be told apart at the pins, by one cycle in TILE_CYCLES and in the time
from kick to batch interrupt. A check on them needs exact rebuild counts in the
specification, which now gives only the budget.

Bench time
----------

Only the mbist run changes, by 332 clk_core cycles (the black tile's rebuild and one register
read). The runs in the sign-off bench check took 30.0 s in all, against 29.0 s in the last CI
run. Timed back to back on the shared machine, the bench before and after took 39.1 s and
35.6 s, so the difference is load and not the check.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - wall before (s)
     - wall after (s)
   * - mbist
     - 55,463
     - 55,795
     - 0.97
     - 0.64
   * - all
     - 2,879,315
     - 2,879,647
     - 39.06
     - 35.65

Coverage and gatesim were not run.
