mutants-9
=========

The mutants check on commit 4ad4e51, after the area reductions and three rounds of new
bench checks (``signoff run signoff/granulite.toml --only mutants -j 6``, 578 s)::

    FAIL  mutants      1 of 2 items passed, 578 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - mutants-6
     - ef80654
     - 17
     - passed
   * - mutants-7 (not recorded separately)
     - 2206ef1
     - 22
     - passed
   * - mutants-9
     - 4ad4e51
     - 24
     - passed
   * - ``make test``
     - bf92263
     - 25
     - passed

Checks added since mutants-6, each seen to fail on its mutant and to pass on the RTL:
display timing registers with odd totals read back at the pins, flash_io released during
the command and the dummy clocks, spi_io released after every reply, a test_mode phase
(disp_pclk and flash_sck follow clk_core while rst_n is low), a stuck bit in every odd
and then every even macro with each fail flag and first failing address checked, a walk of
the tile directory and chains after each pool screen against POOL_STATUS, and a single
refused word before a core soft reset.

Survivors of the draw over all modules:

.. list-table::
   :header-rows: 1

   * - number
     - place
     - state
   * - 0
     - tile_decoder, last link reached in mid-chunk
     - open
   * - 4
     - line_decoder, bit 5 of the header size
     - open
   * - 5
     - line_encoder, word_index_q without reset
     - open
   * - 11
     - mbist_controller, bist_active low while settling
     - changes no output: no unit asks for a macro in those cycles
   * - 16
     - tile_encoder, retry_line_q[1] stuck at 0
     - open
   * - 22
     - core reset synchronizer released one edge early
     - changes no output that the specification fixes

After this run the bench gained a check that every all-black tile is stored blank and
every other tile is not, and the pool screen got a truncated tile whose lines differ.
These caught survivors 16 (a truncated line retried at the wrong level) and 103 (the
blank flag set at encode start). In ``make test`` on commit bf92263 (456 s with 8
threads) 25 of 30 are caught. Of the survivors, 4 (bit 5 of a header size that never
exceeds 20), 5 (a word counter cleared at every encode start before use), 11 and 22
were found by reading the RTL to change no output, and 0 only makes a decode end one cycle
later, which no figure of the specification is exact enough to catch. These findings come
from reading the code, not from a proof.

Survivor 110 of the control draw (chunk_pool group 21 never reported free) changes no
output either: the pool rule keeps at least eight chunks free, so the highest group always
has a free chunk. The check fails, is listed in signoff/pending, and runs in CI.
