=======================
GRANULITE-TCR interface
=======================

This document gives what you see at the chip ports and registers of
GRANULITE-TCR. The design and its budgets are described in *GRANULITE-TCR
specification*.

Chip ports
==========

The board is taken as 10 pF on every output and 1 ns input transitions.

.. csv-table::
   :header: "Pad", "Direction", "Pad cell", "Side", "Clock", "Budget"
   :widths: 14 9 22 8 12 35

   "clk_core", "in", "sg13g2_IOPadIn", "west", "clk_core", "Clock source, 9.71 ns"
   "rst_n", "in", "sg13g2_IOPadIn", "west", "none", "Asynchronous, active low"
   "spi_sck", "in", "sg13g2_IOPadIn", "west", "clk_spi", "Clock source, 20 ns"
   "spi_cs_n", "in", "sg13g2_IOPadIn", "west", "clk_spi", "Input delay 8 ns"
   "spi_io[0]", "inout", "sg13g2_IOPadInOut16mA", "west", "clk_spi", "Input delay 8 ns, output delay 9 ns, scan in of chain 0"
   "spi_io[1]", "inout", "sg13g2_IOPadInOut16mA", "west", "clk_spi", "Input delay 8 ns, output delay 9 ns, scan in of chain 1"
   "spi_io[2]", "inout", "sg13g2_IOPadInOut16mA", "west", "clk_spi", "Input delay 8 ns, output delay 9 ns, scan in of chain 2"
   "spi_io[3]", "inout", "sg13g2_IOPadInOut16mA", "west", "clk_spi", "Input delay 8 ns, output delay 9 ns, scan in of chain 3"
   "flash_sck", "out", "sg13g2_IOPadOut16mA", "north", "clk_flash", "Forwarded clock"
   "flash_cs_n", "out", "sg13g2_IOPadOut16mA", "north", "flash_sck", "Output delay 15 ns"
   "flash_io[0]", "inout", "sg13g2_IOPadInOut16mA", "north", "flash_sck", "Input delay 18 ns, output delay 15 ns, scan in of chain 4"
   "flash_io[1]", "inout", "sg13g2_IOPadInOut16mA", "north", "flash_sck", "Input delay 18 ns, output delay 15 ns, scan in of chain 5"
   "flash_io[2]", "inout", "sg13g2_IOPadInOut16mA", "north", "flash_sck", "Input delay 18 ns, output delay 15 ns, scan in of chain 6"
   "flash_io[3]", "inout", "sg13g2_IOPadInOut16mA", "north", "flash_sck", "Input delay 18 ns, output delay 15 ns, scan in of chain 7"
   "disp_rgb[0]", "out", "sg13g2_IOPadOut16mA", "south", "disp_pclk", "Output delay 45 ns, hold 2 ns, scan out of chain 0"
   "disp_rgb[1]", "out", "sg13g2_IOPadOut16mA", "south", "disp_pclk", "Output delay 45 ns, hold 2 ns, scan out of chain 1"
   "disp_rgb[2]", "out", "sg13g2_IOPadOut16mA", "south", "disp_pclk", "Output delay 45 ns, hold 2 ns, scan out of chain 2"
   "disp_rgb[3]", "out", "sg13g2_IOPadOut16mA", "south", "disp_pclk", "Output delay 45 ns, hold 2 ns, scan out of chain 3"
   "disp_rgb[4]", "out", "sg13g2_IOPadOut16mA", "south", "disp_pclk", "Output delay 45 ns, hold 2 ns, scan out of chain 4"
   "disp_rgb[5]", "out", "sg13g2_IOPadOut16mA", "south", "disp_pclk", "Output delay 45 ns, hold 2 ns, scan out of chain 5"
   "disp_rgb[6]", "out", "sg13g2_IOPadOut16mA", "south", "disp_pclk", "Output delay 45 ns, hold 2 ns, scan out of chain 6"
   "disp_rgb[7]", "out", "sg13g2_IOPadOut16mA", "south", "disp_pclk", "Output delay 45 ns, hold 2 ns, scan out of chain 7"
   "disp_rgb[8]", "out", "sg13g2_IOPadOut16mA", "south", "disp_pclk", "Output delay 45 ns, hold 2 ns"
   "disp_rgb[9]", "out", "sg13g2_IOPadOut16mA", "east", "disp_pclk", "Output delay 45 ns, hold 2 ns"
   "disp_rgb[10]", "out", "sg13g2_IOPadOut16mA", "east", "disp_pclk", "Output delay 45 ns, hold 2 ns"
   "disp_rgb[11]", "out", "sg13g2_IOPadOut16mA", "east", "disp_pclk", "Output delay 45 ns, hold 2 ns"
   "disp_rgb[12]", "out", "sg13g2_IOPadOut16mA", "east", "disp_pclk", "Output delay 45 ns, hold 2 ns"
   "disp_rgb[13]", "out", "sg13g2_IOPadOut16mA", "east", "disp_pclk", "Output delay 45 ns, hold 2 ns"
   "disp_rgb[14]", "out", "sg13g2_IOPadOut16mA", "east", "disp_pclk", "Output delay 45 ns, hold 2 ns"
   "disp_rgb[15]", "out", "sg13g2_IOPadOut16mA", "east", "disp_pclk", "Output delay 45 ns, hold 2 ns"
   "disp_de", "out", "sg13g2_IOPadOut16mA", "east", "disp_pclk", "Output delay 45 ns, hold 2 ns"
   "disp_vsync", "out", "sg13g2_IOPadOut16mA", "east", "disp_pclk", "Output delay 45 ns, hold 2 ns"
   "disp_hsync", "out", "sg13g2_IOPadOut16mA", "east", "disp_pclk", "Output delay 45 ns, hold 2 ns"
   "disp_pclk", "out", "sg13g2_IOPadOut16mA", "east", "clk_pix", "Forwarded clock"
   "pclk_in", "in", "sg13g2_IOPadIn", "east", "clk_pix", "Clock source, at most 10 MHz"
   "irq", "out", "sg13g2_IOPadOut16mA", "south", "clk_core", "Level, no budget"
   "test_mode", "in", "sg13g2_IOPadIn", "south", "none", "Static"
   "scan_en", "in", "sg13g2_IOPadIn", "south", "clk_scan", "Input delay 10 ns in shift"

Display data is launched on the rising edge of clk_pix, the same edge that
disp_pclk presents to the panel, and the panel samples at the next rising edge.
The 2 ns hold is met by data-path delay at the fast corner. Flash read data is
captured one full flash cycle after the flash_sck edge it is referenced to. SPI
read data is launched on the rising edge of spi_sck.

Host SPI protocol
=================

The target uses SPI mode 0 with every phase quad and the most significant
nibble first. You drive on the falling edge and the target samples on the
rising edge. The target launches its data on the rising edge, and you sample at
the next rising edge. spi_io is driven by the target only in its data phase.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Clocks after the 2-clock opcode
   * - 0x01
     - WRITE_REG
     - Address 8 bits (2), data 32 bits (8)
   * - 0x02
     - READ_REG
     - Address 8 bits (2), 8 dummy, data 32 bits (8) from the target
   * - 0x03
     - WRITE_LIST
     - Word address 9 bits in a 16-bit field (4), then 64-bit words (16 each)
       with the address incremented
   * - 0x05
     - READ_STATUS
     - 2 dummy, status byte (2) from the target

Other opcodes are ignored. The target does not drive spi_io for them and sets
no error. A transfer cut short by spi_cs_n writes only the list words completed
before the cut, and it sets no error.

The status byte holds: bit 0 half 0 busy, bit 1 half 1 busy, bit 2 engine idle,
bit 3 error (a dropped transfer), bit 4 core domain in reset, bit 5 display
active. An error is reported by exactly one READ_STATUS, the first that starts
after the transfer that caused it. spi_cs_n must stay high for at least 4
spi_sck periods (80 ns) between transfers and 100 ns after rst_n rises. It may
change only while spi_sck is low, and it must fall at least 10 ns before the
first rising edge of spi_sck in a transfer and at least 20 ns after the last
rising edge of the transfer before.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4752_4E31
   * - 0x01
     - CONTROL
     - RW
     - [0] display_enable (reset 0, cleared by a pixel clock loss), [1]
       irq_batch_enable, [2] irq_bist_enable, [3] irq_pclk_lost_enable
   * - 0x02
     - STATUS
     - RO
     - [0] half0_busy, [1] half1_busy, [2] engine_idle, [3] display_active,
       [4] pclk_lost (held until display_enable is written 1), [5] bist_busy,
       [6] error (set when a chunk is taken from an empty pool or a freed chunk
       is lost, held until a reset). A dropped host transfer is shown only in
       the status byte
   * - 0x03
     - IRQ_STATUS
     - W1C
     - [0] batch0_done, [1] batch1_done, [2] bist_done, [3] pclk_lost
   * - 0x04
     - KICK
     - WO
     - [8:0] word count (1 to 256, 0 is an empty batch), [15] half
   * - 0x05
     - SOFT_RESET
     - WO
     - [0] core, [1] display (self-clearing)
   * - 0x06
     - H_TIMING
     - RW
     - [7:0] front porch, [15:8] sync width, [23:16] back porch in pixels
       (reset 8, 4, 8). A sync width of 0 gives no sync pulse
   * - 0x07
     - V_TIMING
     - RW
     - [7:0] front porch, [15:8] sync width, [23:16] back porch in lines
       (reset 4, 2, 4). A sync width of 0 gives no sync pulse
   * - 0x08
     - BIST_CONTROL
     - WO
     - [0] start
   * - 0x09
     - BIST_STATUS
     - RO
     - [0] busy, [1] done (set when a run ends, cleared when the next run
       starts), [2] refused (held until the next accepted start), [15:4] fail
       flag of macro m at bit 4+m
   * - 0x0A
     - POOL_STATUS
     - RO
     - [10:0] free chunks F, [26:16] deficit D
   * - 0x0B
     - TILE_CYCLES
     - RO
     - [15:0] longest issue-to-commit time of any tile since reset, in core
       cycles, held at 0xFFFF when the time does not fit. A write of any value
       clears it
   * - 0x0C
     - BIST_CYCLES
     - RO
     - [15:0] core cycles of the last MBIST run, from start to done (reset 0)
   * - 0x10+m
     - BIST_FAIL_ADDRESS
     - RO
     - [9:0] first failing address of macro m, for m from 0 to 11 (reset 0)

Bits and addresses that the map does not list read 0, and writes to them are
ignored. Macros are numbered 0 to 7 for tile banks 0 to 7, 8 for the display
list, 9 and 10 for render buffers 0 and 1, and 11 for the line buffer.

Draw commands
=============

A command word has [63:60] opcode, [59:52] x0, [51:44] y0, [43:36] x1 and
[35:28] y1. The box is inclusive, clipped to 0 to 239, and empty when x0 > x1
or y0 > y1. Commands apply in list order, and the second word of a two-word
command follows it.

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Word 0 [27:0]
     - Word 1
   * - 0x0
     - NOP
     - unused
     - none
   * - 0x1
     - FILL
     - [15:0] color
     - none
   * - 0x2
     - BLEND
     - [15:0] color, [21:16] alpha 0 to 32 (above 32 is 32)
     - none
   * - 0x3
     - COPY
     - unused
     - [23:0] flash byte address of pixel (x0, y0), row stride (x1-x0+1)*2
       bytes, pixels little-endian
   * - 0x4
     - GLYPH
     - [15:0] foreground color
     - [23:0] flash address, [39:24] background color, [40] opaque
       background, row stride ceil((x1-x0+1)/8) bytes, bit 7 leftmost

Blending is done per channel as out = (src*a + dst*(32-a) + 16) >> 5.

Flash protocol
==============

Flash reads use opcode 0xEB in SPI mode 0: 8 command bits on flash_io[0], 24
address bits quad (6 clocks), mode byte 0x00 quad (2 clocks), 4 dummy clocks,
then data quad with the most significant nibble first. flash_sck is clk_core/4.
During the command the chip drives flash_io[0] with the command bits and holds
flash_io[2] and flash_io[3] high, so that WP# and HOLD# stay inactive. It does
not drive flash_io[1] then, and it releases all four lines from the first dummy
clock until the end of the read.

flash_sck also runs for half a cycle before flash_cs_n falls and for one cycle
after it rises. flash_cs_n changes only on a falling edge of flash_sck.

Display timing
==============

The active region is 240x240. Each line is sync, back porch, 240 active pixels
and front porch, and each frame is built the same way from lines. disp_hsync and
disp_vsync are active low and disp_de is active high. disp_vsync changes at the
start of a line, together with disp_hsync.

While display_enable is 0 the display domain is held in reset as in a display
soft reset (disp_pclk low, disp_hsync and disp_vsync high, disp_de low and
disp_rgb 0).

Tile store format
=================

Chunk c (0 to 1023) is row c of the eight banks, and chunk bit 64*b+i is bit i
of bank b. Bits [9:0] hold the next chunk (0 ends the chain) and the payload is
chunk bits [511:10]. The directory is chunks 0 to 7. Tile t = row*15 + column
has its entry in chunk t/32 at bits [16*(t%32)+15 : 16*(t%32)]: [9:0] head
chunk, [13:10] chunk count, [15:14] mode (0 blank, 1 lossless, 2 truncated). A
blank tile has every pixel 0x0000 and no chunks, and every tile whose pixels
are all 0x0000 is stored blank.

Line codec
==========

A tile bitstream is lines 0 to 15 concatenated, every field written LSB first,
packed into payloads in chain order. Truncation level L (0 to 3) drops L LSBs
of every channel, so a pixel is W = 16-3L bits, and decoding fills zeros. A
line is mode (2 bits), then level L (2 bits) only in a truncated tile, then:

* mode 0 RAW: 16 pixels of W bits
* mode 1 RUN: maximal runs, each length-1 (4 bits) and color (W bits)
* mode 2 DELTA: pixel 0, widths wR, wG, wB (3 bits each), then for pixels 1 to
  15 the differences modulo 2^n as two's complement of the least width
* mode 3 RICE: pixel 0, kR, kG, kB (3 bits each), the remainders of pixels 1
  to 15, then the quotients in unary (q ones and a zero), zigzag
  z = 2d or -2d-1, k chosen for the least total with ties to the smaller k

Channels are taken at widths 5-L, 6-L and 5-L, and a difference d is the
channel difference to the previous pixel, wrapped to the channel width as two's
complement. The width of a difference is the least signed width that holds it (0
for d = 0). With a header of h bits (2 lossless, 4 truncated) a line costs:

.. list-table::
   :header-rows: 1

   * - Mode
     - Bits
   * - RUN
     - h + runs x (4 + W)
   * - DELTA
     - h + W + 9 + 15 x (wR + wG + wB), w the largest difference width of the
       channel
   * - RICE
     - h + W + 9 + 15 x (kR + kG + kB) + 45 + sum of the quotients z >> k
   * - RAW
     - h + 16 x W

For each channel k runs from 0 to the channel width and is the least total of
15 x k + sum(z >> k). The encoder picks the shortest mode, with ties in the
order RUN, DELTA, RICE, RAW. A truncated line takes the least L whose shortest coding is at most 125
bits. Pixels in a render buffer word are {pixel x+1, pixel x} with x even.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Host write to a timing register the display reads
     - Crosses to the display by a handshake of about three pixel clocks and
       takes effect at the first frame start after it. A later write waits in
       the register until the display has taken the earlier one
   * - Two draw commands on one render buffer word
     - Applied in list order, the later read takes the forwarded write
   * - Commit against the scanout on one tile row
     - The commit waits for the unlock. With the display disabled it ignores
       the lock
   * - Kick while the previous batch renders
     - Its marks join once every tile of the previous batch is issued
   * - Kick of a half in use
     - Ignored, no error set. No batch is added, replaced or lost
   * - Host write into a display-list half in use
     - Words dropped, error set
   * - MBIST start while the engine is busy
     - Refused, BIST_STATUS refused set
   * - MBIST start while the display scans
     - The display stops, and the March starts once the scanout has
       finished its reads and dropped its row lock
   * - Kick while MBIST runs
     - Ignored, the half stays free
   * - Host list write while MBIST runs
     - Dropped, error not set. The display list holds no defined words after a
       run
   * - MBIST start while the old chain of the last commit is still freed
     - The walk of the old chain stops when MBIST takes the macros, three cycles
       after the start. Until the end of the run POOL_STATUS holds F and D as they
       were then, so F leaves out the chunks not yet freed. The initialization at
       the end of the run sets F to 1,016 and D to 900
   * - Host transfer into a domain in reset
     - Data dropped (a register read returns 0), error set
   * - Reads of status and registers during any of the above
     - Order is free
