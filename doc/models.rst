=============================
GRANULITE-TCR protocol models
=============================

Two Murphi models check the rules of *GRANULITE-TCR specification*, section
"Ordering rules". The tile-protocol model (``models/tile_protocol.m``) follows
tiles and chunks from the scheduler through decode, render, encode and commit
while the scanout decoder holds its row lock. The render-pipeline model
(``models/render_pipeline.m``) follows the renderer's read-modify-write
pipeline cycle by cycle. Both are checked with rumur, an explicit-state model
checker.

Running the models
==================

You need the Debian package ``rumur`` and a C compiler. From the top of the
checkout, run:

.. code-block:: sh

   make model

This runs ``make -C models``. Each model is translated to C, compiled with
``cc -O2 -mcx16`` and run with 2 threads under a limit of 300 s. The build
files and logs are written to ``build/models``. You can change the thread
count, the limit and the folder with ``THREADS``, ``TIME_LIMIT`` and
``BUILD``.

A design run passes only when the verifier explores every state and reports
no error. A run that stops on an error, a deadlock or a liveness failure, or
that reaches the limit, fails ``make``. After the design runs, every seeded
fault (below) is run and must stop on its own expected error. Use
``make -k model`` to see every result when one run fails.

The following figures were measured with 2 threads.

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 28

   * - Run
     - States
     - Time
     - Result
   * - Render pipeline
     - 3,600
     - below 1 s
     - No error
   * - Tile protocol, MBIST taking the macros at once (earlier RTL)
     - about 12,000
     - below 1 s
     - Fails, see "MBIST and the scanout"
   * - Tile protocol, MBIST waits for the scanout (RTL now)
     - 339,628
     - 13.7 s
     - No error, liveness proved
   * - 3 render and 9 tile fault runs
     - 63 to 852,190
     - 1 to 28 s each
     - Each stops on its expected error

The whole ``make -k model`` takes about 2 minutes. The design run now sets
``MBIST_WAITS_FOR_SCANOUT`` to ``true``, as the RTL does since the MBIST
finding was fixed. The fault runs set it themselves.

Tile-protocol model
===================

Contents
--------

The model contains the directory, the free-chunk map, the scheduler's dirty
map, command range per row and two batch halves, the tiles in flight, the
display enable bit, the scanout decoder and MBIST. Its rules are the
following steps:

* a host kick into a free half, marking any set of tiles
* the join of the marks once every tile of the previous batch is issued
* the return of a half when no tile of it is left before the renderer end
* issue of a dirty tile that is not in flight and not in the locked or
  pending row, latching its half, batch and row range
* the decode walk of the old chain, one chunk per step
* render, which applies the carried batch
* encode start, which picks the mode from the pool margin, and allocation of
  the lowest free chunk, one per step
* commit, which writes the entry and frees the chain that the decoder walked,
  unless the tile's row is locked
* display enable and disable, the frame start, the row lock (a copy of the
  row's chains), one scanout read per chunk, the unlock and the stop at a line
  boundary
* MBIST start from an idle engine, then the run with the tile store
  initialization
* the core soft reset

A step that finds a state it does not expect (a returned half, a range of
another batch, a free chunk in a chain being read or freed) stops the run with
an error.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Quantity
     - Chip
     - Model
     - Reason
   * - Tile rows, tiles a row
     - 15, 15
     - 2, 1
     - A commit in one row while the other is locked
   * - Pool chunks
     - 1,016
     - 8
     - Smallest pool that reaches the high mark from blank
   * - Largest lossless chain
     - 9
     - 3
     - Keeps the gap between the two derivations below
   * - Largest truncated chain
     - 4
     - 1
     - One deficit unit a tile
   * - Tiles in flight
     - up to 5
     - 2
     - At most one per tile
   * - Tiles between encode start and commit
     - 1
     - 1
     - The encoder commits before its next tile
   * - Batches, halves
     - unbounded, 2
     - 2, 2
     - Two batches on one tile, a half reused
   * - Low and high mark
     - 17, 27
     - 5, 6
     - Low mark scaled as 3 + 1 x 2

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Ownership
     - Every chunk is either free or in exactly one chain (a stored chain or a
       chain being encoded). A commit never frees a free chunk.
   * - Data
     - The decoder and the scanout read only chunks of the committed chain of
       their tile. A commit never frees a chunk that the scanout still has to
       read.
   * - Order
     - A tile applies its batches in kick order, each batch it was marked by
       exactly once, on top of every earlier one. It uses the half and the row
       range of the batch it carries. Once the engine is idle, every batch is
       committed.
   * - Pool
     - Allocation never finds the pool empty.
   * - Deadlock
     - From every state the engine can drain and return both halves (a rumur
       liveness property). A plain deadlock check is also on, but it cannot
       fail by itself because the display rules are always enabled.

Decisions
---------

The model follows the RTL wherever the specification leaves a choice:

* The encoder raises encode_done only after its commit grant, so one tile sits
  between encode start and commit. The specification allows two (P = 2). The
  model uses one, and the case of two is fault 9.
* A commit waits while the scanout holds its row, whatever the display enable
  bit says. In the model the scanout drops the lock at its next line boundary
  once the display is disabled, and commits proceed from then on. The RTL
  drops it earlier, once the reads in flight of the abandoned line have
  returned. That earlier stop has not been model-checked. The reading in which
  commits ignore the lock as soon as the bit is cleared is fault 2, and it
  fails.
* A half is held while its batch waits to join, while it is the current batch
  and any tile is dirty, and while one of its tiles is in decode or render.
* At a join, a row that the batch does not touch gets an empty range.
* The core soft reset is applied only when the engine is idle and both halves
  are returned. A reset in mid-batch clears the engine together with the
  store, and allowing it would let a reset rescue a stuck batch in the
  liveness check.
* The host kicks only into a returned half and never during MBIST.

Left out
--------

The model does not contain the following, so none of it is checked:

* pixel data, line coding and chain lengths (the length is chosen freely up to
  the mode's limit)
* chunk next pointers (chains are arrays, and the scanout copies them at the
  lock)
* timing of any kind, so the rebuild budget, the arbiter priorities, the
  4-cycle read and the case of a commit waiting for a whole row are not
  checked
* beam order (any dirty tile outside the blocked rows can be issued)
* two tiles in one row, or more than two tiles and two batches
* the tile store's walk of the old chain after the commit, which frees one
  chunk each time it has read that chunk's link (about 5 cycles a chunk). The
  model frees the whole chain at the commit, so in the RTL the free count is
  lower for a while, never higher, and the walk's reads against the scanout's
  are not checked
* render buffer slots, display list words, the kick queue and host errors
* the display soft reset and pixel clock loss as separate events (both are the
  display enable going low)
* the MBIST march itself (the run is one step)

A third batch gave 7,451,952 states in 347 s, and a third tile (two tiles in
row 0) did not finish in 405 s, so both were dropped.

Render-pipeline model
=====================

A read issued in cycle t samples the render buffer at the end of cycle t. The
capture register presents the word in cycle t+2, where it is modified and
written back through port A. The renderer keeps the last two writes and
forwards the youngest one whose address matches. The model has exactly these
stages (``LATENCY`` is 2) over 2 words. Every cycle it can issue a read to
either word or none, and the modify step adds one modulo 4. A read of the word
that is written back in the same cycle returns an undefined value.

Every read must see the value of the latest earlier write to its word. Reads
can be issued back to back, because the specification states no stall. The
RTL drains the pipeline at the end of every span, and the words of one span
differ, so it never reads a word whose write is still in flight. The
forwarding is not used in practice. The model checks the general case. Deadlock is checked
by rumur, and the model has no stall that could cause one.

The model leaves out the pixel arithmetic, the command walk, the flash fetch
and the port sharing with the decoder and encoder.

Seeded faults
=============

Each fault is a constant ``FAULT`` in the model. The Makefile sets it with
``sed`` and checks the first error of the run.

.. list-table::
   :header-rows: 1
   :widths: 12 50 14 24

   * - Fault
     - Bug
     - Property
     - First error
   * - Render 1
     - Forward the oldest matching write
     - Data
     - Read misses the latest earlier write
   * - Render 2
     - No forwarding
     - Data
     - Read misses the latest earlier write
   * - Render 3
     - Compare only the youngest write
     - Data
     - Read misses the latest earlier write
   * - Tile 1
     - Free the walked chain at encode start instead of at the commit
     - Ownership
     - Chunk free and in a chain
   * - Tile 2
     - Commits ignore the lock as soon as the display is disabled
     - Data
     - Commit frees a chunk the scanout is reading
   * - Tile 3
     - Core soft reset leaves the scanout running (S4)
     - Data
     - Scanout reads a freed chunk
   * - Tile 4
     - Marks join before the previous batch is issued (R2)
     - Order
     - Tile rendered for a batch that did not mark it
   * - Tile 5
     - A tile is issued again while in flight
     - Order
     - Batch applied out of order
   * - Tile 6
     - Row range read at render instead of latched at issue (S3)
     - Order
     - Row command range from another batch
   * - Tile 7
     - A half returns only with its last rendered tile (S2)
     - Deadlock
     - Liveness fails after an empty kick
   * - Tile 8
     - Low mark below the largest lossless chain
     - Pool
     - Pool empty at allocation
   * - Tile 9
     - Two tiles between encode start and commit (P = 2)
     - Pool
     - Pool empty at allocation

Findings
========

MBIST and the scanout
---------------------

The design run fails. The shortest trace is: enable the display, kick and
commit a one-chunk tile in row 0, let the scanout lock row 0, start MBIST, run
it, then let the scanout read its next chunk. The chunk is free, because the
initialization at the end of MBIST freed every chain while the scanout held
the row and its copy of the chain.

In the RTL of that time the scanout decoder took display_enable from the
CONTROL register, which MBIST does not clear, so the scanout kept its lock and
its chunk pointers across the run. The specification's wording (the display is
disabled for the run) failed as well, because the scanout cannot finish its
reads while MBIST owns the tile store. The fix chosen is the first of two
candidates: MBIST disables the display and waits until display_active is low
before it takes the macros. The RTL and the specification were changed so, and
with that setting the model passes.

Pool marks with two tiles in encode
-----------------------------------

Fault 9 fails with the low mark from the specification's derivation (9 + 4 x
2, scaled to 3 + 1 x 2 = 5). Two tiles that are stored lossless start their
encode at the same margin before either one allocates, and together they need
2 x 3 chunks while only 5 are free. With two tiles between encode start and
commit, a low mark of 2 x 3 = 6 passes (4,108,020 states in 225 s, pool of 9).
At full size the same argument gives 2 x 9 = 18, which was not run. With one
tile between encode start and commit, as the RTL is built, a low mark equal to
the largest lossless chain (3) already passes (408,996 states in 18 s), so 17
is safe for the RTL. The high mark is not constrained by safety. The model
only confirms that lossless coding above it never empties the pool.

Display disable
---------------

The RTL is safe. Its commit gate uses display_active, which falls only when
the scanout is idle and has dropped the lock. Fault 2 shows the failing
reading: with a commit waiting on the locked row, clearing display_enable lets
the commit free the chain that the scanout is still reading.

Display soft reset
------------------

The display soft reset holds the display domain in reset and takes the
scanout decoder's enable low for one cycle. The scanout drains, drops its lock
and waits for the next frame start, and until then it locks and announces no
row. This is the model's stopped scanout with display_enable set, which the
rule "frame start" leaves at any time. The reset also clears the display
domain's frame start, line done and line end toggles, so the scanout decoder
ignores its synchronized toggles for four cycles after its enable was low, and
such a change is not taken as an event.

Counterexamples and the testbench
=================================

Bench runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Counterexample
     - Bench run
   * - Empty kick never returns its half (tile 7)
     - ``batches`` (empty batch)
   * - Marks join early, tile issued twice (tiles 4 and 5)
     - ``batches`` (second kick during the first batch, checked against
       the expected frame)
   * - Row range replaced while a tile is in flight (tile 6)
     - ``batches`` reaches it only by chance. A directed run that joins the
       second batch while a tile of the first one is between issue and
       render is to be added to the testbench.
   * - Display disabled while a commit waits on the locked row (tile 2)
     - To be added to the testbench: kick a tile of a row just before it
       locks, clear display_enable while the commit waits, and check that the
       commit follows the fall of display_active and that the next frame is
       correct.
   * - Core soft reset while scanning (tile 3)
     - ``display`` (core soft reset mid-frame) and ``resets``
   * - MBIST while the scanout holds a row (design run)
     - ``display`` (MBIST while scanning) checks only the frame after MBIST.
       A tile-store monitor that fails when the scanout reads a chunk outside
       the committed chain of its tile is to be added to the testbench.
   * - Chain freed early (tile 1)
     - To be added to the testbench with the same monitor, failing when an
       encoder write or a free hits a chunk of a committed chain.
   * - Pool empty (tiles 8 and 9)
     - ``pool`` (a 1.8:1 screen in which no allocation fails). Tile 9 cannot
       occur in the RTL.
   * - Forwarding (render 1 to 3)
     - Not reachable through the RTL, because the renderer drains between
       spans.
