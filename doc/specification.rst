===========================
GRANULITE-TCR specification
===========================

GRANULITE-TCR drives a 240x240 RGB565 watch panel without a framebuffer. The
image is held only as 225 compressed tiles of 16x16 pixels in a 64 KB tile
store. You draw through a quad-SPI target, sprites and fonts are read from a
quad-SPI flash, and a tile pipeline rebuilds every dirty tile (decode, render,
encode, commit) while the scanout decoder streams the stored tiles to the
panel.

The chip is one flat level named ``granulite`` on IHP SG13G2. The top module
``granulite_chip`` contains the 56-pad QFN ring and ``granulite_core``. The
core runs at 103 MHz (9.71 ns), contains 12 SRAM macros with memory BIST and
eight scan chains, and is estimated at about 32,000 cells.

The bit formats, ports, registers and protocols are given in the companion
document *GRANULITE-TCR interface*. This document does not repeat them.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 48

   * - Unit
     - Module
     - Clock
     - Function
   * - Host SPI target
     - ``host_spi_target``
     - clk_spi
     - Quad-SPI register write and read, display-list write, status
   * - Host bridge
     - ``host_bridge``
     - clk_spi, clk_core
     - Asynchronous FIFO of writes into the core, read request and response
   * - Registers
     - ``control_regs``
     - clk_core
     - Control, status, interrupts, display timing, BIST control and results
   * - Display list
     - ``display_list``
     - clk_core
     - 512x64 SRAM used as two batch halves of 256 words
   * - Flash master
     - ``flash_master``
     - clk_core, clk_flash
     - Quad fast read of sprite and glyph data
   * - Scheduler
     - ``tile_scheduler``
     - clk_core
     - Dirty map of 225 tiles, command range per tile row, issue in beam order
   * - Tile store
     - ``tile_store``
     - clk_core
     - Eight 1024x64 banks as 1,024 chunks of 512 bits, arbiter
   * - Chunk pool
     - ``chunk_pool``
     - clk_core
     - Free-chunk bitmap, allocator, free count and deficit
   * - Tile decoder
     - ``tile_decoder``
     - clk_core
     - Walks the old chain and unpacks it into a render buffer
   * - Renderer
     - ``render_engine``
     - clk_core
     - Clip, fill, copy, blend and glyph expansion with write forwarding
   * - Encoder
     - ``tile_encoder``
     - clk_core
     - Line coding, truncation fallback, chunk allocation and commit
   * - Scanout decoder
     - ``scanout_decoder``, ``scanout_reader``
     - clk_core
     - Decodes one display line ahead into the line buffer, holds the row lock
   * - Display timing
     - ``display_timing``
     - clk_pix
     - Sync generation, line-buffer read, RGB565 output
   * - Memory BIST
     - ``mbist_controller``, ``mbist_collar``
     - clk_core
     - March C- on all 12 macros in parallel
   * - Clocks and resets
     - ``clock_reset``
     - all
     - Test clock muxes, reset synchronizers, soft resets, pixel clock loss

The chip is built at 2 pixels per cycle for the decoder, renderer and encoder.
The width is not a working parameter (see Sizes and margins).

The tile decoder does not hold whole chunks. It reads every chunk of the old
chain as four quarters of 128 payload bits, one tile-store read each, into two
quarter buffers, and asks for the next quarter in the cycle a buffer is
emptied, which makes up to four reads per chunk. Once the last line is
decoded, the quarters still unread are skipped and only the chain links are
followed. With every read granted at once, a tile decodes in as many cycles as
with whole-chunk reads.

The line decoder holds its 192-bit window as a 32-bit front and a 160-bit
upper part. Only the front is shifted in the cycle a step takes its bits. The
upper part follows one cycle later by the same amount, which keeps the wide
shift off the path through the Rice quotient count. A quotient step reads the
front and takes up to ten complete codes. With k chosen for the least total, no
quotient is larger than 31, because k = 0 only wins when the halves of the z
values, rounded up, sum to at most 15, and z >> k is at most 31 for k of 1 or
more. Every code of a valid line therefore fits in the front, and a front of 32
ones is skipped as an invalid stream.

The line decoder holds the remainders of a Rice line in a 180-bit buffer. A
Rice line is only chosen when it is no longer than the RAW coding of the same
line, and 15 x (kR + kG + kB) + W + 54 bits must then fit in 16 x W bits, so
kR + kG + kB is at most 12. A stream that breaks this bound is not a valid
tile. The quotient step reads the remainders of up to four pixels from one
48-bit slice of the buffer. Decoded pixels wait in a 16-entry queue in front of
the render buffer writes. With fewer entries a Rice line with wide remainders
leaves the queue empty for a few cycles, and the slowest lossless tile decodes
in 150 rather than 143 cycles.

The scanout decoder does not use the line decoder. It decodes one pixel per
cycle, or one channel per cycle in a Rice line, from two 64-bit readers
(``scanout_reader``). One follows the line stream, and the other follows the
Rice quotients, which start 15 x (kR + kG + kB) bits after the k fields. A
reader reads its chunk again whenever fewer than 48 of its bits are left, and
it stops at the end of the chain. Both readers take their bits through one
shared path, which selects the two bank words around the first wanted bit and
shifts them straight to the reader's fill. The scanout holds no chunk payload.
For each tile of the locked row it keeps the chunk and bit position where the
tile's next line starts and whether the tile is truncated, 20 bits in all.
Positions count chunk bits from 10 to 511, and a blank tile is kept as chunk 0.
It reads the directory entry of a tile when it decodes that tile on the first
line of its row. Each pixel is written alone into its half of a line-buffer
word through the write mask. The worst line (15 tiles of worst lossless data,
with no read held back) takes 1,130 of the 2,470 cycles of a display line. When
the display is disabled, the scanout abandons its line, waits for the reads in
flight and drops the lock.

A tile passes through decode, render and encode using two render buffers of
256x32 bits. Each buffer holds two tile slots of 128 words, two pixels a word.
Tile n (its issue sequence number) uses buffer n mod 2 and slot (n div 2) mod 2.
The renderer owns both ports of its buffer. In the other buffer the decoder
writes tile n+1 through port A while the encoder reads tile n-1 through port B.

Rebuild budget
--------------

The rebuild time of a tile is measured from issue to commit. For a tile covered
by one full-tile fill at 2 pixels per cycle, the budget is as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Directory read
     - 10
   * - Decode (128 words and chain walk)
     - 140
   * - Render
     - 140
   * - Encode
     - 140
   * - Commit
     - 10
   * - Total
     - 440 of 450

The decode step is set by the 2-pixel output, not by the tile store. The tile
decoder's quarter reads and the scanout's refill reads take more tile-store
cycles than whole-chunk reads, and because the scanout is served first, they
can hold back an encoder or decoder request by a cycle.

Exact rebuild time
~~~~~~~~~~~~~~~~~~

Verification checks the rebuild time of a full-tile fill to the cycle, for an old
tile whose lines are all RUN lines of at most 64 bits. The display is disabled,
the batch holds the one fill, and no other tile is in flight. Such lines keep the
line decoder at 2 pixels a cycle, so the time does not depend on the length of
the old chain. The decode ends with its last word, because by then either the
last quarter of the chain has been requested or the last link has arrived.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Decode start, the cycle after the issue
     - 1
   * - Directory read
     - 4
   * - First quarter read and line decoder start, up to the first word
     - 8
   * - The other 127 words of the tile
     - 127
   * - Hand-off to the renderer
     - 2
   * - Render, 16 rows of one start cycle and 8 words
     - 144
   * - Render, command read and clip test, and the last write
     - 8
   * - Hand-off to the encoder
     - 2
   * - Encode, one run a line
     - 138
   * - Commit
     - 1
   * - Total, issue to commit (TILE_CYCLES)
     - 435

The reference model gives this figure for the fixed tiles of the testbench, and
TILE_CYCLES must match it exactly.

The renderer reads only the commands in its tile row's range and clip-tests
each one as it is read, so a command that misses the tile is skipped without
drawing. The plan's queue of commands ahead of drawing, which would overlap
those tests with the drawing, is not built. The testbench reports the largest
issue-to-commit time as ``FIGURE tile_cycles N`` in its sustained workload run.

A copy row is written into the render buffer a word at a time as its flash
bytes arrive, so the renderer holds only four bytes of the row. The bytes come
eight cycles apart, so a word is never overwritten before its write. A glyph
row spans at most three bytes and is drawn once all of them have arrived.

Tile store
==========

A chunk is one row across the eight banks (512 bits), read or written in one
cycle. The low 10 bits hold the next chunk of the chain, so a chunk carries 502
payload bits. Chunks 0 to 7 hold the directory of 225 entries. Chunks 8 to 1023
(1,016 chunks) form the pool.

Capacity
--------

A raw screen is 240 x 240 x 16 = 921,600 bits. The pool holds 1,016 x 512 =
520,192 bits, so the raw compression needed is 1.77:1. The usable figure is
worse, because only 502 bits of a chunk are payload, every tile rounds up to
whole chunks and a reserve of 17 chunks is held back by the pool rule.

The 999 chunks left after the reserve give 999 / 225 = 4.44 chunks a tile. A
screen stays lossless only while its tiles average about 4.4 chunks, which is
about 2.05:1 once the partly filled last chunk of every tile is counted. A tile
of 4 chunks holds at most 2,008 bits (2.04:1 on its 4,096 raw bits), and a
uniform screen of such tiles needs 900 chunks, so it fits. At 1.8:1 a tile needs
2,276 bits, which is 5 chunks, and the screen would need 1,125 chunks. Such a
screen is stored partly truncated.

A lossless tile needs at most 9 chunks (16 raw lines of 258 bits). A truncated
tile needs at most 4 chunks, because every line fits in 125 bits.

Read latency
------------

A read takes exactly 4 cycles from the replicated address register to the
decoder input:

1. The address register is loaded (edge 0).
2. The macro is accessed (edge 1).
3. The register beside the bank captures the row (edge 2).
4. The row crosses the spine with one register on the way (edges 3 and 4).

The macro access is about 7.35 ns at the slow corner with 5% OCV. With 0.29 ns
of setup uncertainty (3% of 9.71 ns) it leaves about 2 ns for the capture
register setup and the local wiring, so the bank-side register is placed in the
bank channel. The arbiter serves the scanout decoder first, then commits, then
the tile decoder, then the encoder, and last the walk of an old chain (see Pool
rule).

Write path
----------

The encoder packs its bitstream straight into the write registers beside the
banks, so the spine holds no copy of a chunk. Payload word w (64 bits, the last
one 54) is loaded into bits [63:10] of bank w and bits [9:0] of bank w+1 as
soon as it is complete, and the link to the next chunk is loaded into bits
[9:0] of bank 0 with the write grant. The macros take the registers at the edge
after the grant, and every register that receives no new word at that edge is
cleared, so the words after the end of a tile's last chunk are written as
zeros.

The encoder packs its pieces into a 64-bit window and drives a payload word
onto the word bus in the cycle the word is completed, so the window holds only
the bits behind it. The word bus has no register on the encoder side. Its path
starts at the encoder's piece register and passes the packing shifter, so you
must keep the encoder close to the bank write registers in placement. A piece
waits while the bits it would leave behind do not fit the window, which can
happen only at the end of a chunk.

Directory writes and the initialization load the same registers through the
same 64-bit word bus. A directory entry is repeated in every 16-bit slot and
the bit mask selects the one written. Neither can fall inside an encode,
because the encoder issues its commit only after its last chunk write, and
MBIST with its closing initialization runs only while the engine is idle. A new
writer of the tile store must keep to this rule, or it will corrupt the chunk
being packed.

Line codec and truncation
-------------------------

Every line of a tile is coded separately as run-length, delta, adaptive Rice or
raw, whichever is shortest. When the pool runs low a tile is coded truncated,
and each line then drops the fewest LSBs of each channel that make it fit in
125 bits. The bit formats, the length formulas and the tie order are defined in
*GRANULITE-TCR interface*, section "Line codec".

The encoder measures a line at one truncation level while it reads the line,
and it decides the line about two cycles after the last word, while the next
line is read. In a truncated tile a line that does not fit is read again from
the render buffer at the next level, and the read of the following line is
dropped and started again afterwards. A truncated tile in which every line
fits at level 0 therefore takes as long as a lossless one, and every further
level costs a line about 12 cycles. The slowest tile, every line at level 3,
takes about 720 cycles to encode. No tile of the sustained workload is stored
truncated.

The encoder holds two lines besides the one it sends. A fill register takes
the words of the line being read, with the truncated bits already dropped,
because a line tried at another level is read again anyway. The whole line
moves into a held register once the held line has been taken, so a decided
line is always taken from the held register. A taken line is copied into a row
of 16 pixel registers, a delta line as wrapped differences and a Rice line as
zigzags. The line is then sent in pieces of at most 64 bits, one piece a
cycle.

.. list-table::
   :header-rows: 1

   * - Part of the line
     - Per piece
   * - Mode, level, pixel 0 and the widths or k values
     - 1 head
   * - Run records
     - 2
   * - Raw, delta or remainder fields wider than 8 bits
     - 4
   * - Fields of at most 8 bits
     - 8
   * - Rice quotients
     - Up to 5 whole pixels that fit in 64 bits, else one code

The code lengths of the five front pixels are held in registers, because
summing them from the zigzags in the same cycle is too slow. The registers hold
the lengths of the first, third and fifth of them and the sums of the first two
and of the first four, so every group end takes at most one add. A filled tile,
with one run a line, encodes in 138 cycles, and the slowest lossless tile
measured so far in 144.

Pool rule
---------

The pool keeps the free count F and the deficit D, the sum over tiles of
max(0, 4 - chunk count), where a blank tile counts 4. After reset F = 1,016 and
D = 900. At the start of every encode the margin M = F - D is taken, and the
tile is coded lossless when either condition holds:

* the tile is stored lossless now and M is at least ``POOL_LOW_MARK`` (17)
* M is at least ``POOL_HIGH_MARK`` (27)

Otherwise it is coded truncated. The low mark is derived from the need to hold
the worst lossless tile (9 chunks) plus 4 chunks for each of the P = 2 tiles
that can sit between encode start and commit: 9 + 4 x 2 = 17. Every tile can
then still be stored truncated, so allocation never finds the pool empty. The
gap up to the high mark stops identical redraws from moving tiles between modes.
Note that near the low mark the first identical redraw can still store a tile
truncated, because the margin is taken before the tile's old chain is freed.
The redraw after it is stable.

The tile-protocol model (see *GRANULITE-TCR protocol models*) scales this rule
down. With two tiles between encode start and commit the scaled low mark fails
by one chunk, which at full size means 18 rather than 17. The scheduler starts
an encode only after the previous tile has committed, so at most one tile is in
that window (P = 1 in effect), and for that case the model shows the mark of 17
to be safe. Any high mark above the low mark keeps the pool from running empty, so
27 is set by the hysteresis case of design review finding R8, not by the
model.

Chunks are allocated lowest number first. The new chain is written before the
commit, the directory entry write is the commit, and the old chain is freed
from the commit on.

After every change of its map the pool finds the lowest group of 32 chunks that
holds a free chunk, and in the next cycle the lowest free chunk of that group.
Its offer is therefore withdrawn for the two cycles after every change. A chunk
holds eight payload words, so the encoder takes its links at least eight cycles
apart.

The tile store frees the old chain itself. At the commit it keeps the old head
and chunk count, reads the chain one chunk at a time at the lowest arbiter
priority and passes each chunk to the pool once its link has been read, so a
chunk cannot be taken again before its link is known. Every read takes 5
cycles from the grant, so a chain of 9 chunks is freed in about 45 cycles,
well within the encode of the next tile. A commit waits while the previous
chain is still being freed. A take in the same cycle as a free goes first, and
the pool holds the free for one cycle.

Scheduler
---------

The scheduler reads a kicked batch from the display list only once every tile
of the previous batch has been issued. It then reads one word a cycle while the
list is free and marks the dirty map and the row ranges directly, and it issues
no tile until marking ends. A batch of 256 words is marked in about 260 cycles,
which is less than the work of the tiles still in the pipeline, so the renderer
does not wait for it.

At most three tiles are in the pipeline, one each in decode, render and encode.
The scheduler keeps their rows and columns instead of a map of tiles in flight.
For the tile in render it uses the row, column, buffer, slot and half that the
renderer holds from its start until its next start. A box that covers one of
them sets its dirty bit like any other tile. When marking ends the scheduler
clears those bits again, one stage a cycle, and sets each bit once more when
its tile commits, so the tile is rebuilt after its commit. A new batch is not
marked while such a tile waits.

The old entry of a tile is taken from the decoder at render start, because the
decoder holds it until its next start. It is carried to the commit, where the
tile store takes the old head and chunk count to free the chain. Each stage
counts the age of its tile from the issue, and the age at the commit is the
tile's issue-to-commit time.

The rows are not rotated to find the first row in beam order. The lowest
eligible row at or after the start row is taken, or the lowest eligible row if
there is none, and the lowest dirty column of that row is selected from the
lowest columns of all rows, which are found in parallel.

Ordering rules
==============

The following rules hold for every interleaving. The tile-protocol and
render-pipeline Murphi models (``make model``) check them.

* A tile is in the pipeline at most once. A batch that marks a tile in flight
  marks it again, and it is rebuilt after its commit.
* A kick's marks join the dirty map only once every tile of the previous batch
  has been issued. No tile is issued while a batch is marked.
* Every issued tile carries its batch half and its row's command range (first
  and last word). Both are latched at issue, so a later batch cannot change the
  range of a tile already in flight.
* A half is returned, and its done bit raised, when its last tile leaves the
  renderer. A kick that marks no tile returns its half once marking ends and
  every earlier batch has been issued.
* The scanout decoder locks a tile row from the cycle it reads the row's
  directory entries until it has decoded the row's last line. A tile commits
  only while its row is unlocked.
* The scheduler never issues a tile of the locked row, nor of the next row from
  the start of the line before that row locks. Beam order starts at the first
  row the scanout reaches after those two. One line (at least 2,470 cycles) is
  far longer than the 450-cycle rebuild, so a commit does not wait on a lock in
  normal operation.
* With the display disabled the scanout decoder finishes its reads, drops the
  lock and stops, and commits ignore the lock.
* While the display is enabled but has not started a frame (with no pixel
  clock, for example), the scanout decoder locks and announces no row, so
  tiles of every row, row 0 included, are issued and committed. Row 0 is
  announced from the frame start on.
* The renderer compares every read address with every write still in flight and
  takes the youngest match.
* MBIST starts only while the engine is idle. It stops the display, waits
  until the scanout has finished its reads and dropped its row lock, and only
  then takes the macros. It ends with the same tile store initialization as a
  reset. A kick written while MBIST runs is ignored.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - clk_core
     - pad clk_core
     - 9.71 ns
     - All core logic, every macro except line-buffer port B
   * - clk_flash
     - clk_core/4 through a clock gate
     - 38.84 ns
     - Flash master, forwarded as flash_sck
   * - clk_spi
     - pad spi_sck
     - 20 ns
     - Host SPI target
   * - clk_pix
     - pad pclk_in
     - 100 ns (at most 10 MHz)
     - Display timing, line-buffer port B, forwarded as disp_pclk
   * - clk_scan
     - pad clk_core
     - 40 ns
     - Every flop in mode ``shift``

clk_core, clk_spi and clk_pix are asynchronous to each other. clk_flash is
divided from clk_core and is timed with it. The signals that pass between the
three asynchronous domains are listed under Crossings.

Besides the two clock gates of the RTL (the flash clock and disp_pclk),
synthesis puts a clock gate (sg13g2_slgcp_1) in front of every group of four or
more flops that share an enable, because the kit's flops have no enable. The
gates' test enables follow scan_en, so every flop shifts in mode ``shift``.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - Clocking
   * - ``func``
     - 0
     - All four functional clocks from their own sources
   * - ``shift``
     - 1
     - clk_core at 25 MHz clocks every flop through the clock muxes
   * - ``mbist``
     - 0
     - clk_core at 9.71 ns, line-buffer port B switched to clk_core

Clock plan
----------

clk_core enters at the second pad from the bottom of the west side, beside bank
0. A sg13g2_buf_16 in channel W1 repeats the pad's output, and the trunk runs
from there to the tree roots near the middle of the spine, at about (1,000,
1,100) um in core coordinates, just below channels W2 and E2. The positions in
this section are those of run route-21 at the 2,200 um core.

From the roots the tree builder makes two trees, one for the registers and one
for the clock gates and the clock mux inputs. Their buffers (sg13g2_buf_8,
sg13g2_buf_16 at the roots) repeat every 100 um, and a leaf of the second tree
drives at most four gates within 150 um. The register tree's first level runs
along the spine from y 530 to 1,660 um. The second crosses the spine at the
height of banks 1 and 5 and climbs into the band, up to y 2,030 um, and the
third reaches both channel levels on either side of the spine and the render
channel. The lower levels enter the channels, where a leaf clocks at most eight
registers within 60 um. The memories' clock pins are hung on the nearest
register leaf with room, so that a memory shares the latency of the registers
beside it.

The clock gates stand with their registers. Of the 209 gates, 104 are in the
render channel, 62 in the spine, 16 in the band's lower row and 27 in the bank
channels (3 in W1, 11 in W2, 5 in E1 and 8 in E2). A gate whose registers fall
into groups more than 150 um apart is given a copy for each further group,
placed at the group's centre, with the same clock, enable and test enable. 34
gates are such copies, 15 of them in the spine, 9 in the render channel, 8 in
the bank channels and 2 in the band.

spi_sck and its clock mux feed the SPI target and host bridge at the west end
of the render channel. The flash divider, the flash clock gate and the flash
clock mux sit there too. pclk_in comes in on the east side, its mux stands in
the render channel at x 1,320 um, and the disp_pclk gate stands at the east
edge just below the keep-out. In mode ``shift`` each of the three muxes passes
clk_core into its domain's tree. Each mux's clk_core input has a buffer of its
own, connected to the level of the clk_core tree that brings the middle of the
domain's register latencies to the mean latency of the clk_core registers. The
flow picks that level from functional timing once the trees are built.

The insertion delay is counted from the clock's pad to the active edge at every
sink: registers, clock gates and memory clock pins. It is held to 30% of the
period, because the 5% early and late derates act on the part of the clock
paths that launch and capture do not share, and at 30% they cost at most the 3%
of the period that the setup uncertainty holds. In every mode each register is
to lie within 3% of the period of the mean of its clock's registers, the limit
that sign-off applies to the registers on port paths. clk_flash is timed with
clk_core, so its registers aim at the mean of clk_core's. The clock slew at
every clock pin is at most 150 ps at the typical corner. ``make clock-report``
prints these figures for each mode at the corner you name.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 20 36

   * - Clock
     - Period
     - Insertion delay
     - Registers from the mean
     - route-21, slow corner, extracted
   * - clk_core
     - 9.71 ns
     - At most 2.9 ns
     - 0.29 ns
     - 2.23 to 4.70 ns, mean 3.27 ns, 1.43 ns from the mean
   * - clk_flash
     - 38.84 ns
     - That of clk_core
     - 0.29 ns from clk_core's mean
     - 3.89 to 6.18 ns, mean 6.11 ns, 2.84 ns after clk_core's mean
   * - clk_spi
     - 20 ns
     - At most 6.0 ns
     - 0.60 ns
     - 1.08 to 2.03 ns, mean 1.79 ns, 0.25 ns from the mean
   * - clk_pix
     - 100 ns
     - At most 30 ns
     - 3.0 ns
     - 1.50 to 2.27 ns, mean 2.09 ns, 0.18 ns from the mean
   * - clk_scan
     - 40 ns
     - That of clk_core
     - 1.2 ns
     - 2.23 to 5.17 ns, mean 3.31 ns, 1.85 ns from the mean

In route-21 the latest clk_core registers are 64 tile-store bank registers in
channel W1. Their gates hang on one leaf whose net spans about 1,300 um, at the
end of a branch that comes 1,300 um down from the render channel. In mode
``shift`` the flash registers that take the falling edge came last, because
their mux input hung on a clk_core leaf and, at the slow corner, the clock pad
passes a falling edge 1.1 ns later than a rising one. The clock slew reached
162.7 ps at the typical corner (347.1 ps in release-19). With the mux taps and
the 150 um gate leaves, the trees built on route-21's placement put every
clk_scan register within 0.74 ns of the registers' mean and every clk_core
register within 0.64 ns of theirs, at the slow corner with estimated parasitics
(run clocks-21).

Resets
------

Each domain can be reset alone. No port accepts a transfer while the logic
behind it is in reset. A host transfer into such a domain is dropped and the
error bit is set. After rst_n rises, the core domain takes transfers from the
ninth rising edge of clk_core on, and until then the status byte shows it in
reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Source
     - Domains reset
     - Effect
   * - Reset pad (rst_n low)
     - SPI, core, display
     - Every register returns to its reset value. The tile store is
       initialized (every tile blank, pool free). The SPI domain reset is
       released while spi_cs_n is high without a synchronizer.
   * - Core soft reset (SOFT_RESET bit 0)
     - Core and display
     - The core domain is held in reset for 4 cycles. Every register of the
       core domain returns to its reset value (display_enable 0), an MBIST run
       stops and the tile store is initialized. The display domain is held in
       reset with the scanout reset, so the display never scans chains that
       the initialization freed. Scanning restarts at a new frame after you
       enable the display again.
   * - Display soft reset (SOFT_RESET bit 1)
     - Display
     - The display domain is held in reset with disp_pclk low and the syncs
       inactive. The scanout drains, drops its lock and restarts at the next
       frame. The engine keeps running and commits ignore the lock. Until
       that frame starts, no row is locked or announced.
   * - MBIST start
     - Display
     - The display domain is held in reset for the run, as for a display soft
       reset. display_enable is kept, and scanning resumes at the next frame
       after the run.
   * - Pixel clock loss
     - Display
     - No line end of the display timing for 669,500 clk_core cycles (6.50 ms,
       one frame at the reset timing and 10 MHz) disables the display and
       sets the pixel-clock-lost status. The count starts when the display
       starts (display_enable written 1, the end of a display soft reset or
       of an MBIST run). The first line then ends within 1,011 pixel clocks,
       since the display domain first leaves its reset synchronizer and takes
       the timing through its request synchronizer, and every later line
       within 1,005, blanking lines included. A pixel clock of 156 kHz or
       more is therefore never taken as lost, at any porch and sync width.

Note that the SPI domain is reset only by the pad. With test_mode high every
domain reset comes straight from rst_n and the soft resets are masked. The
clock muxes then put the pixel domain on clk_core and the clock gates are
enabled through their test pins, so disp_pclk and flash_sck follow clk_core
even while rst_n is low. The tester moves rst_n only while clk_scan is stopped.

The core and display resets are asserted asynchronously and released through
``reset_sync``. The flash clock divider is released by the core reset
synchronizer too, so it starts on a known clk_core edge. The SPI domain has no
reset synchronizer, because rst_n rises while spi_cs_n is high and spi_sck is
idle (*GRANULITE-TCR interface*, section Host SPI protocol).

Crossings
---------

A signal passes between clk_core, clk_spi and clk_pix in one of two ways. A
control signal goes through ``sync_2ff``, whose first stage must be fed by a
single register of the sending domain and never by logic, because a decode of
several registers can glitch into it. Data is held stable in its own domain and
is used on the other side only after a synchronized pointer or toggle shows
that it is ready.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Signals
     - Direction
     - Scheme
   * - Host bridge write pointer and read pointer (2-bit Gray)
     - SPI to core, core to SPI
     - Synchronizer
   * - Read request, read response, dropped-write toggle and its echo, core
       ready
     - Both ways
     - Synchronizer
   * - Half busy, engine idle, display active (status byte)
     - Core to SPI
     - Synchronizer, engine idle and display active registered in clk_core
       first
   * - Frame start, line done and line end toggles
     - Display to core
     - Synchronizer
   * - Timing request and acknowledge
     - Core to display, display to core
     - Synchronizer
   * - Host bridge FIFO entries (list flag, address, data)
     - SPI to core
     - Held, used after the write pointer shows them
   * - Register read address
     - SPI to core
     - Held, used after the read request toggle
   * - Register read data
     - Core to SPI
     - Held until the next read, used after the read response toggle
   * - H_TIMING and V_TIMING shadow copy
     - Core to display
     - Held while the timing request is open
   * - rst_n and the display run bit
     - Pad and core to core and display
     - Reset synchronizer
   * - rst_n
     - Pad to SPI
     - Released while spi_cs_n is high

The display domain never samples H_TIMING and V_TIMING themselves. The core
keeps a shadow copy of both and changes it only while no timing request is
open. After a write the shadow is updated and the request toggle flips. The
display domain copies the shadow into its next-frame registers once the
synchronized request differs from its acknowledge, and then returns the
acknowledge. The new values take effect at the first frame start after this
exchange, which takes about three pixel clocks. A later write waits in the
register until the acknowledge has come back. While the display domain is in
reset, the shadow follows the registers and the request is held open, so the
display starts its first frame only after it has taken the current values,
four pixel clocks after its reset is released.

Port B of the line buffer and its capture register run on clk_pix, or on
clk_core while the BIST controller selects it. The select changes only while
the display domain is held in reset, before the March starts and after it has
drained. Port B therefore sees one clock at a time, and its BIST memory enable
is raised only while it runs on clk_core.

Timing exceptions
-----------------

Every exception of the three modes' timing constraints is listed below with the
endpoints it reaches. The counts are generated by ``make exception-endpoints``
on the placement database of run route-21 and are not edited by hand. A path
exception (a bound or a dropped hold check) is counted alone, with the mode's
clocks, delays, case analysis and disabled arcs, and an endpoint counts once if
any path that the exception names ends there. A constant or a cut arc counts the
endpoints in the fanout of its pin up to the first register or port, register
clock pins included. The target stops on an exception that reaches nothing.

.. list-table::
   :header-rows: 1
   :widths: 28 36 12 12 12

   * - Exception
     - Reason
     - func
     - mbist
     - shift
   * - test_mode constant (0, 1 in shift)
     - Resets, pad enables, clock muxes and scan flops take the mode's paths
     - 5,570
     - 5,570
     - 5,570
   * - scan_en constant 0
     - Scan flops and clock-gate test enables take their functional paths
     - 8,758
     - 8,758
     -
   * - clk_core arc of the flash clock mux cut
     - The timer keeps a mux arc whose select is constant
     - 77
     - 77
     -
   * - clk_core arc of the SPI clock mux cut
     - As above
     - 306
     - 306
     -
   * - clk_core arc of the pixel clock mux cut
     - As above
     - 187
     - 187
     -
   * - One arc of the line-buffer read clock mux cut (clk_core in func, clk_pix
       in mbist)
     - The BIST select moves only in mbist and holds clk_core for the whole run
     - 34
     - 34
     -
   * - irq bounded to one core cycle
     - The host reads irq without a clock of this chip
     - 1
     - 1
     -
   * - irq hold check dropped
     - As above
     - 1
     - 1
     -
   * - rst_n bounded to one core cycle (one scan cycle in shift)
     - Released through the core and display synchronizers, and in the SPI
       domain while spi_cs_n is high. In shift it reaches every flop and moves
       only while clk_scan is stopped
     - 106
     - 106
     - 4,988
   * - rst_n hold check dropped
     - As above
     - 106
     - 106
     - 4,988
   * - Removal check of the core reset into clk_flash dropped
     - The first clk_flash edge comes at least one core cycle after the release
     - 76
     - 76
     -
   * - clk_spi to clk_core and clk_flash bounded to 9.71 ns
     - Synchronizer, Gray-coded pointer or data held behind a synchronized
       toggle
     - 263
     - 263
     -
   * - clk_core and clk_flash to clk_spi bounded
     - As above
     - 101
     - 101
     -
   * - clk_pix to clk_core and clk_flash bounded
     - As above
     - 34
     - 36
     -
   * - clk_core and clk_flash to clk_pix bounded
     - As above
     - 99
     - 100
     -
   * - Hold checks from clk_spi and clk_pix to clk_core and clk_flash dropped
     - As above
     - 297
     - 299
     -
   * - Hold checks from clk_core and clk_flash to clk_spi and clk_pix dropped
     - As above
     - 200
     - 201
     -

test_mode reaches 4,948 register resets, 568 clock pins behind the clock muxes
(two of them on line-buffer port B), the eight bidirectional ports through their
pad enables, disp_pclk, flash_sck, and 44 data, scan and clock-gate pins. scan_en
reaches the scan enables of 8,585 flops and 173 clock gates. A cut mux arc
reaches the clock pins of its domain, and the forwarded clock port where there
is one.

In func and mbist, rst_n reaches the resets of the SPI domain and of the core and
display reset synchronizers (102 pins) and the rst_n inputs of the four
test-mode reset muxes, where case analysis ends the path. In shift it reaches
4,987 register resets and the enable of the disp_pclk clock gate. The core reset
reaches the resets of 76 flash-domain registers.

The crossing bounds end on synchronizer first stages, on the registers and
display-list pins that take held data (host register writes, list writes, read
data and the display timing shadow copy), on the display reset synchronizer
and on line-buffer port B, whose BIST pins (func) or address (mbist) stay
constant in that mode. They also end on the scan inputs of flops
whose scan predecessor lies in the other domain: in the order of the table
64, 60, 30 and 38 in func, and 64, 60, 25 and 33 in mbist. These carry no data
while scan_en is low and are timed at clk_scan in shift.

The path exceptions reach 1,284 endpoints in func, 1,290 in mbist and 9,976 in
shift, 12,550 in all, the excepted-endpoint figure that sign-off recorded for
route-21 (12,362 in release-19).

Memory BIST
===========

One controller runs March C- on all 12 macros in lockstep through their BIST
ports at clk_core. The six elements are up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0) and up(r0) over addresses 0 to 1023, 10 x 1,024 =
10,240 operations. Smaller macros idle past their depth. With the element
changes and the collar pipeline the March takes fewer than 10,400 cycles. A run
started while the display scans first waits for the scanout to abandon its line,
take the reads in flight and drop its row lock, which takes a few cycles. BIST_CYCLES counts from the start write to
done, and the testbench prints it as ``FIGURE mbist_cycles N``.

Each collar compares the macro's functional capture register, so no logic is
placed between a macro's read data and that register. On two-port macros the
March writes go through port A and the reads through port B. Results are
reported per macro as a fail flag and the first failing address.

Scan
====

Every flop is replaced by a scan flop before the power grid is built, and the
flops are stitched after global placement into eight chains, balanced within 2%
(the netlist of run route-17 has 8,542 flops, 1,067 or 1,068 a chain). Chain k (0 to 3)
starts at spi_io[k], chain 4+k starts at flash_io[k], and chain k ends at
disp_rgb[k] on the display output register that drives that pad. The first flop
of each chain is a register that captures its head pad in operation, so the
pad's path to the scan input is no longer than a functional input path of the
same domain. The heads of chains 4 to 7 capture on the falling edge of
clk_flash, and the other falling-edge flops follow the head of chain 4, so no
falling-edge flop is fed by a rising-edge one. Along a chain the flops follow placement in
strips of 20 um, and scan_en reaches every scan enable through a buffer tree.
The chains shift at 25 MHz with 10 ns input and output delay against clk_scan.
The tester drives the chain inputs, scan_en and spi_cs_n 10 ns after the rising
edge of clk_scan and strobes the chain outputs (disp_rgb[0] to disp_rgb[7]) 10 ns
before it. It masks every other output during shift, so these need only be
stable at the end of the scan cycle. flash_cs_n, flash_sck and disp_pclk leave
falling-edge flops or the falling clock in test mode, half a scan cycle after
the rising edge, and with a 10 ns strobe they missed by up to 2.2 ns at the slow
corner (run route-15).

Floorplan
=========

The die is square with a core of 2,200 um, the largest that the specification
allows, because the cells need it. The table gives coordinates at a 2,100 um
core. At 2,200 um the east column of banks moves 100 um east, which widens the
spine, the band's upper row stands on the core's top margin (display list at
y 1,998.7, render buffer 1 at y 2,053.0, both ending at 2,190 um), so that the
extra 100 um of height goes into the render channel, and the keep-out grows to
440 um. With the upper row kept at the render channel's least height (110 um),
a strip of rows 166 to 220 um tall stayed north of it, the placer filled it
with line encoder cells, and their nets had to go round render buffer 1 to reach
the render channel, at -6.6 ns after global routing (run route-15). No macro is rotated. A macro has all
its pins on one long edge, so the macros face each other in pairs across
channels (the lower one MX with pins up, the upper one R0 with pins down). Only
Metal5 is free over a macro and it runs horizontally, so all vertical wiring
passes through the spine.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West column
     - 10 to 794.5
     - 10 to 1566
     - Banks 0 (MX), 1 (R0), 2 (MX), 3 (R0), channels W1 at 346 to 446 and
       W2 at 1129 to 1229
   * - East column
     - 1305.5 to 2090
     - 10 to 1566
     - Banks 4 (MX), 5 (R0), 6 (MX), 7 (R0), channels E1 and E2 at the same
       heights
   * - Spine
     - 794.5 to 1305.5
     - 10 to 1576
     - Arbiter, decoders, encoder and pool between the channel levels, BIST
       controller below, scheduler above
   * - Band, lower row
     - 50 to 1513
     - 1586 to 1723
     - Render buffer 0 (MX, x 50), line buffer (MX, x 810 at a 2,100 um
       core, at the east end at 2,200 um)
   * - Render channel
     - 10 to 1680
     - 1723 to 1833
     - Renderer, scanout row state, SPI target and host bridge at the west end
   * - Band, upper row
     - 10 to 1553
     - 1833 to 2024
     - Display list (R0, x 10), render buffer 1 (R0, x 850)
   * - East strip
     - 1305.5 to 2090
     - 1576 to 1680
     - Flash master and pixel-domain output registers
   * - Keep-out
     - 1680 to 2100
     - 1680 to 2100
     - No cells and no Metal1 to Metal5

At the 2,200 um core the line buffer is placed at the east end of the lower
row (x 1,487), over bank 7, and not over the spine. Placed over the spine, it
left the wires from the spine to the render channel only a 57 um gap beside it,
and global routing overflowed 2,938 times, nearly all over the line buffer
(run route-14). At the east end the spine opens straight up to the render
channel, and the overflow fell to 656 (run route-15). Its top edge (1,723 um)
stays below the keep-out, which starts at 1,760 um at this core size.

The keep-out is the northeast corner, a fifth of the core side on each edge
(2,100 / 5 = 420 um), reserved for a process monitor. It carries only
TopMetal1 and TopMetal2.

Each bank channel holds the capture and write registers of both its banks,
their address copy and their collars. The 512-bit read bus leaves the bank
channels into the spine and stays between the channel levels, which keeps the
spine's vertical tracks under about 60%. Write data reaches the bank channels
as one 64-bit word bus. Only 32-bit buses rise to the render channel.

Every signal input of a macro has an antenna diode (sg13g2_antennanp) beside it,
in the rows just outside the macro's 10 um halo, and so has every cell input that
a macro output drives. On the layout the antenna ratio counts the macro's own
metal and gates, of which the macro views give only part, and a driver protects
a gate only from the metal layer that first joins them, so the router's antenna
check alone can pass a macro net that the layout fails. The diodes go in at
placement and again after the clock trees and in each ECO round, wherever a
repair has made a macro net with no diode within 60 um of the pin (15 um of a
driven cell); pins of one net within that reach share a diode. In an ECO round a
macro diode on a net beyond the reach of every place of that net, where the
legalization among locked cells took it, stands for one place of the net, which
gets no second diode. The check on the
GDS is ``make antenna-layout``: the kit's antenna deck, with a driver's or a
diode's diffusion counted on a layer only when the metal up to that layer joins
it to the gate, and every net held to the ratio without a diode.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Quantity
     - Derivation
     - Status
   * - Core side
     - At least the macro stack height (about 2,050 um with 100 um bank
       channels), at most 2,200 um
     - 2,200 um chosen (run place-8)
   * - Area for cells
     - 4.41 mm2 core, less 2.55 mm2 of macros and 0.18 mm2 of keep-out,
       leaves 1.68 mm2
     - 1.81 mm2 of rows at 2,200 um, from the floorplan stage (run place-8)
   * - Utilization
     - Target 53% of the area left for cells. The cell estimate of 0.70 mm2
       (7,000 scan flops at 63.5 um2, 25,000 others at about 10 um2) gives
       about 42% at 2,100 um
     - Missed. After scan replacement the cells fill 77.5% of the rows at
       2,200 um (run place-8)
   * - Static IR drop
     - 3% of 1.2 V is 36 mV per rail. About 95 mA gives an estimated 18 mV.
       The southeast corner is farthest from the supply pads
     - Estimate, not measured
   * - Clock period
     - 103 MHz is 9.71 ns, with 0.29 ns setup uncertainty and 50 ps hold
       uncertainty
     - Target
   * - Tile-store read
     - 7.35 ns access plus 0.29 ns uncertainty within 9.71 ns, 4 cycles
       end to end
     - Estimate from the macro model
   * - Pixels per cycle
     - 2. ``RENDER_PIXELS`` in ``granulite_pkg`` is read by no module. The
       line decoder alone has a pixel count (its ``PIXELS`` parameter, which
       the tile decoder sets to 2), and the renderer and encoder datapaths
       are written for 2 pixels
     - Built at 2 only. The sizing at 1 pixel per cycle was not taken for the
       whole datapath, and is open

Core supply pads are only on the west and north sides. The grid uses Metal1
rails, Metal5 straps over and between the macros, and a TopMetal1 and TopMetal2
mesh fed from the core ring.

Pad order
=========

Every side holds 14 pads, listed from the low coordinate end of the side (west
and east from bottom to top, north and south from left to right). Bus bits are
written as they appear in the instance names (``u_pad_spi_io_0``).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Pads in order
   * - West
     - iovss_w, clk_core, rst_n, vdd_w0, vss_w0, spi_sck, spi_cs_n, spi_io_0,
       spi_io_1, vdd_w1, vss_w1, spi_io_2, spi_io_3, iovdd_w
   * - North
     - iovss_n, flash_sck, flash_cs_n, vdd_n0, vss_n0, flash_io_0,
       flash_io_1, vdd_n1, vss_n1, flash_io_2, flash_io_3, vdd_n2, vss_n2,
       iovdd_n
   * - East
     - iovss_e, disp_rgb_9 to disp_rgb_15, disp_de, disp_vsync, disp_hsync,
       disp_pclk, pclk_in, iovdd_e
   * - South
     - iovss_s, irq, test_mode, scan_en, disp_rgb_0 to disp_rgb_8, iovdd_s

The ring has 38 signal pads, five core supply pairs (two west, three north) and
one IO supply pair on each side.

RTL freeze
==========

The RTL is frozen at commit 9e59808, whose last change registers the render engine's flash
row address a cycle ahead of the flash request. The bench, coverage and mutants checks pass on
it in CI. After this commit an RTL change needs a reason from a report, a review or a failing
test, and the commit that makes it names that reason. The timing misses left after routing
lie in the layout (weak cells on long routed nets, hold at the tile-store bank registers), so
they are closed in the flow and do not by themselves reopen the RTL.

Changes after the freeze are listed below.

.. list-table::
   :header-rows: 1

   * - commit
     - unit
     - reason
     - change and proof
   * - 4db190d
     - line_decoder
     - The placement reports of runs route-23 and route-24 fail setup in the bit window's
       loop from bits to bits (-1.39 and -2.25 ns), about 40 cells deep.
     - Each take is decoded onto window-position selects, and the remainder shifts use
       decoded offset digits, in place of binary shifters. The loop falls from 8.39 to
       6.67 ns of logic on the synthesized netlist without wires, for 12.6% more line
       decoder area. ``make line-decoder-equiv`` proves the module equivalent to the frozen
       one at its ports, cycle for cycle from reset, with the registers unchanged.
   * - d57b2ea
     - line_encoder
     - The slow-corner placement report fails setup from line_mode_q to piece_data
       (-0.87, -0.53, -0.52 and -0.44 ns), about 30 cells deep through the field piece's
       chain of binary shifters.
     - The fields are placed at j times the field size by decoded size selects, and a raw
       line joins its fields with the constant sizes of its level. On the synthesized netlist
       without wires, the path from line_mode_q falls from 6.87 to 3.59 ns and the worst path
       into piece_data from 9.30 to 7.94 ns, for 4.8% more line encoder area.
       ``make line-encoder-equiv`` proves the module equivalent to the frozen one at its
       ports, cycle for cycle from reset, with the registers unchanged.
   * - e91111f
     - scanout_decoder, display_timing, tile_scheduler, control_regs
     - Tests at the chip's ports fail: a running pixel clock is taken as lost in a vertical
       blanking over 6.5 ms, a kick of a half in use is taken as a new batch, tiles of row 0
       wait for the loss count after a display soft reset with pclk_in stopped, BIST_STATUS
       done of the last run stays set in the next, and TILE_CYCLES wraps at 16 bits.
     - The loss count restarts at the end of every line, a kick is queued only for a free
       half, the scanout ignores its toggles for four cycles after a display reset and
       announces no row before a frame starts, BIST_STATUS done is its own bit, and the tile
       ages hold at 0xFFFF. The bench's runs display, batches, resets and mbist test each
       fault, and all four fail on the RTL before this commit.
