mutants-10
==========

The mutants check in CI on a clean clone of commit 6fe7216 (``make test``, eight threads,
694 s). That commit holds the RTL and bench of 67006ca, with the scanout, scheduler, pool,
renderer and tile store cuts, but not the later crossing fixes and encoder and line decoder
cuts::

    OPEN  mutants      1 of 2 items passed, 694 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The control-logic draw passed. The draw over all modules follows the RTL, so it is not the
draw of mutants-9. Its survivors are listed below. Mutants 5 and 12 were read in the RTL;
the others are described from the check's own text.

.. list-table::
   :header-rows: 1

   * - number
     - place
     - what it changes
   * - 0
     - tile_store, walk grant
     - The tile-store walk may be granted while the store is busy or the scanout requests.
       No bench run made that collision change a pixel or a register.
   * - 2
     - tile_decoder, last link
     - The last link of a tile is found one cycle late, which delays the decode by a cycle.
       The rebuild stays within 450 cycles, and no figure of the specification is exact to
       the cycle.
   * - 5
     - line_encoder, word_index_q without reset
     - Every tile's start clears the index before its first use, so the reset value is
       never read in a two-state simulation. Not proved equivalent.
   * - 6
     - line_decoder, bit 5 of the header size sum
     - The sum of header size and width loses bit 5. The bench's coded lines did not reach
       a sum of 32 or more in a way that changed a pixel.
   * - 12
     - mbist_controller, state bit 1 in bist_active
     - bist_active stays low for the 32 cycles of the SETTLE state (encoding 2). It bars the
       engine from the display list, and the engine is idle while MBIST runs, so no bench
       run sees it.
   * - 22
     - reset_sync, first stage of the core reset
     - The core domain leaves reset one clk_core edge early. The specification gives no
       exact count of edges between rst_n rising and the first accepted transfer.

Mutant 11 (chunk pool search row) hung the spi run and counts as caught.

Not done
--------

None of the six survivors has a new bench check yet. The miss stays in signoff/pending.
