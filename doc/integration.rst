=================
Integration notes
=================

GRANULITE-TCR is delivered as one flat chip, ``granulite_chip``, in a QFN-56
pad ring with seal ring and fill. It runs a 240x240 RGB565 watch panel from a
quad-SPI host and a quad-SPI flash at a core clock of 103 MHz. These notes give
what the board and the chip integration must provide, and what is still open.
The ports and registers themselves are defined in *GRANULITE-TCR interface*.

Sizes
=====

The die and the core are square. The core side is set by the flow and is the
only size you need to carry. Every other size below follows from it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Quantity
     - Value
   * - Core side
     - 2,200 um in release-19 and route-21, moving to about 2,280 um in the
       next floorplan
   * - Die side
     - Core side plus 780 um, which on each edge holds 70 um of seal ring,
       70 um for the bond pads, 180 um of pad and a 70 um gap to the core
   * - Northeast keep-out
     - A square of a fifth of the core side in the core's northeast corner

Pad ring and supplies
=====================

The ring has 38 signal pads and 18 supply pads, 14 on each side. The core
supply (1.2 V) enters through five VDD and VSS pairs, two on the west side and
three on the north side. The IO supply (3.3 V) has one pair on each side. The
supply pads' pins sit on the chip's supply nets, and each core supply pad is
strapped to the core ring on TopMetal1 or TopMetal2, so the southeast corner of
the core is the farthest from a supply.

Bond pads
---------

Every signal and supply pad has a bond pad outside its outer edge, drawn by the
kit's bond pad cell (square, TopMetal2 only). It is centred on the pad's outer
pin strip and has its width, and it stands 7 um off the pad. A TopMetal2 exit
of that length and width joins it to the strip, because the strip is only 3 um
deep and the kit recommends 7 um of metal from a bond pad (Pad.fR). In the pad
cell's own frame the bond pad spans 5 to 75 um across and -77 to -7 um deep.
The wire never lands over the pad cell, and you place the bond wires on the
bond pads' centres.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Quantity
     - Value
   * - Bond pad metal (TopMetal2)
     - 70 x 70 um
   * - Passivation opening
     - 65.8 x 65.8 um, 2.1 um inside the metal
   * - Exit metal (TopMetal2)
     - 70 x 7 um, from the bond pad to the pad's outer edge
   * - Centre across the side
     - 98 um from the die edge (bond pad from 63 to 133 um)
   * - Centre along the side
     - 446, 619, 792, 965, 1,138, 1,311, 1,484, 1,656, 1,829, 2,002, 2,175,
       2,348, 2,521 and 2,694 um from the side's low end, in the order of
       the pad table below (core side 2,280 um, die side 3,060 um)
   * - Pitch
     - 172 or 173 um, the pad pitch
   * - Opening to the seal ring
     - 28.7 um

No fill is placed within 10 um of a bond pad's metal, on any layer.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Source
     - Period
     - Clocks
   * - clk_core
     - Oscillator on clk_core
     - 9.71 ns (103 MHz)
     - All core logic and every macro except line-buffer port B
   * - clk_spi
     - Host on spi_sck
     - 20 ns or longer (at most 50 MHz)
     - Host SPI target
   * - clk_pix
     - Panel clock source on pclk_in
     - 100 ns or longer (at most 10 MHz)
     - Display timing and line-buffer port B
   * - clk_flash
     - clk_core divided by 4 inside the chip
     - 38.84 ns
     - Flash master, forwarded to the flash on flash_sck
   * - disp_pclk
     - clk_pix through a clock gate
     - As pclk_in
     - Forwarded to the panel
   * - clk_scan
     - Tester on clk_core, test_mode high
     - 40 ns (25 MHz)
     - Every flop during scan

clk_core, spi_sck and pclk_in are asynchronous to each other, and every signal
between their domains passes a synchronizer or is held until a synchronized
toggle shows it. spi_sck runs only during a transfer. clk_core must run
whenever rst_n is released and while the host talks to the chip. It runs at
103 MHz, and the host timing of *GRANULITE-TCR interface* (section Host SPI
protocol) holds only at that frequency. With a slower clk_core, a transfer that
follows a SOFT_RESET write at the least gap can land before the reset and then
be cleared without an error. If no line of the display ends for 669,500
clk_core cycles (6.50 ms at 103 MHz), the chip takes pclk_in as stopped,
disables the display and sets the pixel-clock-lost status (STATUS bit 4,
IRQ_STATUS bit 3). The first line after the display starts (display_enable
written 1, the end of a display soft reset or of an MBIST run) ends within
1,011 pixel clocks of the start, and every later line within 1,005, blanking
lines included, so pclk_in at 156 kHz or more is never taken as lost, whatever
H_TIMING and V_TIMING hold.

Resets
======

rst_n is the only reset pin. It is asserted asynchronously and resets the SPI,
core and display domains. The core and display domains are released through
two-flop reset synchronizers on clk_core and clk_pix, and the flash clock
divider is released by the core synchronizer, so it starts on a known clk_core
edge. The SPI domain has no synchronizer and is released directly by rst_n,
which is why spi_cs_n must be high and spi_sck idle when rst_n rises.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Reset
     - Domains
     - Effect
   * - rst_n low
     - SPI, core, display
     - Every register to its reset value, tile store initialized (every tile
       blank, pool free), pads of spi_io and flash_io at Z
   * - SOFT_RESET bit 0
     - Core, display
     - Core held in reset for 4 cycles, tile store initialized, display
       enable cleared
   * - SOFT_RESET bit 1
     - Display
     - disp_pclk low, syncs inactive, scanning restarts at the next frame
   * - BIST start, pixel clock loss
     - Display
     - Display disabled, as for a display soft reset

After rst_n rises, the core takes transfers from the ninth rising edge of
clk_core on. Until then the status byte (READ_STATUS) shows bit 4, core in
reset, and a write is dropped with the error bit set. With test_mode high every
domain reset comes straight from rst_n and both soft resets are masked.

Power-up sequence
=================

The specification sets no order between the 1.2 V and 3.3 V supplies. Bring
the chip up as follows:

1. Hold rst_n low, test_mode and scan_en low, spi_cs_n high and spi_sck low
   while both supplies ramp.
2. Start clk_core and pclk_in once the supplies are stable.
3. Keep rst_n low for at least 64 cycles of clk_core, the length for which the
   gate-level reset simulation shows every output and pad enable at a known
   level. flash_cs_n, disp_hsync and disp_vsync are then high, flash_sck,
   disp_pclk, disp_de and irq low, and spi_io and flash_io at Z.
4. Release rst_n, and keep spi_cs_n high for at least 100 ns after it rises.
5. Read the status byte until bit 4 (core in reset) is clear.
6. Write H_TIMING and V_TIMING if the panel needs other porches and sync
   widths, then set CONTROL display_enable. Scanning starts at the next frame.

The tile store is initialized by the reset, so the panel shows a black screen
until the host draws.

Board load and port budgets
===========================

Timing is closed for a board load of 10 pF on every output and bidirectional
pin and for 1 ns transitions on every input, in every mode. A larger load is
not covered. All outputs use 16 mA pad cells.

The budgets below are the input and output delays of the timing constraints,
as minimum and maximum from the named clock edge at the pin. A budget against a
forwarded clock (flash_sck, disp_pclk) counts from that clock at its pin.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 22 22

   * - Pins
     - Modes
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - spi_cs_n, spi_io[3:0]
     - func, mbist
     - spi_sck rising
     - 0 to 8
     - 0 to 9 (spi_io)
   * - flash_io[3:0]
     - func, mbist
     - flash_sck falling (in), rising (out)
     - 0 to 18
     - 0 to 15
   * - flash_cs_n
     - func, mbist
     - flash_sck rising
     - none
     - 0 to 15
   * - disp_rgb[15:0], disp_hsync, disp_vsync, disp_de
     - func, mbist
     - disp_pclk rising
     - none
     - -2 to 45
   * - irq
     - func, mbist
     - none
     - none
     - At most 9.71 from its register, no hold
   * - rst_n
     - func, mbist
     - none
     - At most 9.71 to every register it reaches, no hold
     - none
   * - spi_io[3:0], flash_io[3:0], scan_en, spi_cs_n
     - shift
     - clk_scan rising
     - 0 to 10
     - 0 to 10 (spi_io, flash_io)
   * - disp_rgb[7:0]
     - shift
     - clk_scan rising
     - none
     - 0 to 10
   * - All other outputs
     - shift
     - clk_scan rising
     - none
     - 0 (masked by the tester)
   * - rst_n
     - shift
     - none
     - At most 40, no hold
     - none

Flash read data is captured one full flash cycle after the falling flash_sck
edge it is referenced to. Display data leaves on the clk_pix edge that
disp_pclk presents to the panel, and the 2 ns hold is met by the data path at
the fast corner.

The eight bidirectional pads (spi_io and flash_io) load their net with their
own input capacitance besides the board, 0.23 to 0.29 pF depending on the
corner, so their output sees up to 10.29 pF in timing. The pads' delay tables
reach 15 pF, so this stays characterized.

IR drop
=======

The chip's share of the supply tolerance is a static drop of 3% of 1.2 V
(36 mV) on each of VDD and VSS, from the supply pads to the
cells. The package, the bond wires and the board must hold the supply at the
pads to the rest of the tolerance. Measured with the func workload (about
41 mW at the typical corner):

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Power
   * - release-19
     - 0.33%
     - 0.26%
     - 41.219 mW
   * - route-21
     - 0.27% (3.24 mV)
     - 0.25% (3.06 mV)
     - 40.94 mW

Test mode and scan
==================

test_mode and scan_en must be tied low on the board for normal operation. With
test_mode high every clock mux selects clk_core, the flash and pixel clock
gates are open, every domain reset comes from rst_n, and spi_io and flash_io
are inputs. scan_en then selects shift (high) or capture (low). The shift mode
of the timing constraints leaves scan_en free, so both are timed at clk_scan.

Placement replaces every flop by a scan flop and stitches eight chains,
balanced within 2%. Each chain starts at a register that captures its head pin
in operation and ends on the display output register that drives its scan-out
pin. The figures are from route-21's final netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Falling-edge flops
     - Shift stages
   * - 0
     - spi_io[0]
     - disp_rgb[0]
     - 1,074
     - 0
     - 1,074
   * - 1 to 3
     - spi_io[1] to spi_io[3]
     - disp_rgb[1] to disp_rgb[3]
     - 1,073
     - 0
     - 1,073
   * - 4
     - flash_io[0]
     - disp_rgb[4]
     - 1,073
     - 10
     - 1,072
   * - 5 to 7
     - flash_io[1] to flash_io[3]
     - disp_rgb[5] to disp_rgb[7]
     - 1,073
     - 1
     - 1,072

To shift, hold test_mode, scan_en and rst_n high, and clock clk_core at 40 ns.
Drive the scan inputs, scan_en and spi_cs_n 10 ns after the rising edge of
clk_core and strobe disp_rgb[7:0] 10 ns before the next rising edge. Mask every
other output while shifting. The gate-level shift check holds spi_cs_n low, as
the shift constraints do.
Move rst_n only while clk_core is stopped.

The heads of chains 4 to 7 are flash master registers that capture on the
falling edge, and a change from falling to rising edge along a chain takes half
a cycle, so these chains have one shift stage less than they have flops. On
flash_io the tester therefore has 10 ns rather than 30 ns from the input change
to the capture. The scan-chain order is written with the views
(scan_chains.txt, one line per flop with its chain number).

Memory BIST
===========

One controller runs March C- on all 12 macros in parallel at clk_core, with
test_mode low. A run takes fewer than 11,000 core cycles (10,281 in the
bench), about 0.1 ms at 103 MHz.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 58

   * - Address
     - Register
     - Access
     - Use
   * - 0x08
     - BIST_CONTROL
     - WO
     - Write bit 0 to start a run
   * - 0x09
     - BIST_STATUS
     - RO
     - [0] busy, [1] done, [2] refused (sticky), [15:4] fail flag of
       macro m at bit 4+m
   * - 0x0C
     - BIST_CYCLES
     - RO
     - [15:0] core cycles of the last run, from start to done
   * - 0x10+m
     - BIST_FAIL_ADDRESS
     - RO
     - [9:0] first failing address of macro m (0 to 11)

Macros 0 to 7 are tile banks 0 to 7, 8 is the display list, 9 and 10 are
render buffers 0 and 1, and 11 is the line buffer. To run the test:

1. Wait until STATUS engine_idle is set. A start while the engine is busy is
   refused and sets BIST_STATUS refused.
2. Set CONTROL irq_bist_enable if you want irq at the end.
3. Write 1 to BIST_CONTROL. The display stops and the March starts once the
   scanout has finished its reads.
4. Wait for BIST_STATUS done or IRQ_STATUS bist_done, then read the fail
   flags and, for each failing macro, its BIST_FAIL_ADDRESS.
5. Leave CONTROL display_enable as it is. It is kept through the run, and
   scanning resumes at the next frame after the run. The run ends with the same
   tile store initialization as a reset, so the screen must be drawn again.

A kick written while the test runs is ignored.

Northeast keep-out
==================

The northeast corner of the core is reserved for the process monitor of the
next revision. It is a square of a fifth of the core side on each edge, against
the core's north and east edges. It holds no cells and no wiring on Metal1 to
Metal5, and only TopMetal1 and TopMetal2 cross it. The macro check of the flow
stops on a macro that reaches into it.

Hand-off views
==============

``make handoff`` builds the views from the routed database into build/handoff,
which is never committed, and ``make signoff`` runs it at its end. The folder
holds the GDS with seal ring and fill, the netlist with and without supply
pins, a LEF abstract of the chip, the constraints of each mode (func, shift and
mbist) as sign-off reads them, and a Liberty model and a SPEF file at the slow,
typical and fast corners. It also holds a timing report for each mode and
corner. Each Liberty model is written in a session with only its own corner
loaded. The SPEF files come from one extraction of the routed database with the
kit's rules, with capacitance scaled by 1.12 at the slow corner and by 0.88 at
the fast one, as sign-off does. manifest.txt lists each file with its size,
checksum and the commit it was built from, and the target fails when a view is
missing or empty.

Interface arcs
--------------

The timing model writer of OpenSTA gives no arcs for inout pins, and none for
pins whose clock is defined on an internal pin (clk_flash). The arcs of
spi_io, flash_io and flash_cs_n are therefore taken from the corner's own paths
and added to each model after it is written. They follow the writer's
convention: the chip's derates and clock uncertainty are left out, and each
value is measured from the clock edge at the input pin that the clock comes
from. OpenSTA warns on every timing group related to an output pin (warning
1212), so the flash pins are related to clk_core and not to flash_sck.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Pins
     - Related pin
     - Arcs
   * - spi_io[3:0]
     - spi_sck rising
     - setup and hold, clock to output, output enable and disable
   * - flash_io[3:0]
     - clk_core rising
     - setup and hold, clock to output, output enable and disable
   * - flash_cs_n
     - clk_core rising
     - clock to output

Setup and hold are scalar values for a rising and a falling input. The output
arcs are tables over the total net capacitance of the writer's index (1 to
15 pF), which counts the model pin's own capacitance, and carry the late
value of each path. Apply your early derate to them for hold.

The flash arcs refer to the clk_core edge at which clk_flash falls. That edge
launches flash_cs_n and the flash_io outputs, and flash_io is captured on the
clk_core edge one flash cycle (four clk_core cycles) after the flash_sck edge
that its input delay refers to, so a board analysis must give flash_io that
relationship as a multicycle path on clk_core. The model has no arc from
clk_core to flash_sck. The writer relates the flash_sck and disp_pclk arcs to
their own pins, which OpenSTA reads as arcs from each pin to itself, with
warning 1212. Take the flash_sck latency from the timing report of the corner.

``make handoff`` fails when a port ends without its arcs. It then reads every
model back in OpenSTA, places it in a board netlist with the host SPI
constraints of mode func, and checks that each setup and hold slack of spi_io
and spi_cs_n is within 5 ps of the chip's path without derates. The timing
report of each corner lists every added arc next to its derated path.

Open items
==========

The chip is not signed off. Release 1.1 is commit 5973921, rebuilt from a clean
checkout with ``make signoff`` through the ECO stage; the figures below are its
own unless a line names eco-34, a later layout of the same netlist (eco-28's
routing with more ECO rounds of the stage as it stands after the release),
which had a sign-off of its layout checks but is not a release. The README
lists the same items with their runs.

Timing

* Setup misses at the slow corner in func and mbist: -0.133 ns over 5
  endpoints in release 1.1, the tile decoder's state into the line decoder's
  window (release 1.0: -3.543 ns over 477). eco-34 reads -0.056 ns over 3, in
  the window's own loop.
* Hold passes in every mode at every corner in release 1.1 but for output hold
  at disp_rgb[15] at the fast corner (-0.011 ns), and everywhere in eco-34.
  Allow for it when the chip's outputs are timed on the board.
* The final views come from the ECO stage from commit e358848 on.

Electrical and physical

* Release 1.1: clock slew 124.69 ps against 150 ps, one net over the antenna
  ratio (372 against 200), three cells just over their 300 fF and six macro
  inputs over their slew limits at the typical and fast corners. eco-34 has no
  antenna net and two pins over their capacitance (307 fF and 65.7 fF).
* DRC and LVS pass on release 1.1's GDS (the kit's extra rules are not run).
  The grid, power and IR checks pass with the feed points on the supply pads:
  0.305% drop on VDD and 0.293% on VSS.
* The bidirectional pads read their board load as 10.29 pF against 10 pF,
  because their own input capacitance adds to the board's (see Board load and
  port budgets), and the kit characterizes them to 10 pF only.
* The bond pads have not been checked against a bonding diagram for the
  QFN-56 package.

Function and verification

* Mutant 5 survives the bench and is not decided by the formal check.
* Only the watchface image is checked at the panel's 100 ns pixel clock. The
  other image checks run the pixel clock at 20 ns.
* A tile rebuild takes 449 of its 450 cycles, and a deeply truncated tile
  encodes in up to 715 cycles.
* The chip is built at two pixels a cycle only. RENDER_PIXELS is read by no
  module, and the sizing at one pixel a cycle was not taken.
* The bench takes more than its 40 s of simulation under load.

Gate-level checks
=================

Two simulations run on the chip netlist in Icarus Verilog with the PDK's
standard cell and pad models. You start them from the top of the repository.

.. code-block:: sh

   make scan-shift NETLIST=build/flow/final.v CHAINS=build/flow/scan_chains.txt
   make reset-x NETLIST=build/flow/final.v

Both scripts work in build/gate (set GATE_BUILD to move it), print their
progress and figures, and end with a PASS or FAIL line. They exit non-zero on a
failure, a missing file or tool, or a simulator error. The cell models are
copied into build/gate with a 100 ps delay on every flop and latch output,
because with the zero delays of the kit a flop behind more clock buffers samples
data that has already moved. The SRAM macros use the models in tb/gate, whose
read data is unknown until the first read. Fill and antenna cells have no
function.

Icarus is used for both checks because it is four-state, so an unknown output
can be seen. Verilator is two-state and is not used. On the placement netlist
(88,765 instances, 8,838 scan flops) the compile takes 8 s. The shift
simulation takes about 4.5 minutes on one thread, and the reset simulation
about 45 s.

Scan shift
----------

scripts/scan_shift.sh first traces every chain in the netlist from its head pad
to its disp_rgb pad, through buffers, and compares each link with the chain file.
The bench then holds test_mode, scan_en and rst_n high and spi_cs_n low, and
clocks clk_core at 40 ns. A different pseudo-random sequence is driven into each head
pad 10 ns after the rising edge, and each disp_rgb[k] is sampled 35 ns after it.
The first cycles, as many as the longest chain has flops, flush the unknown
start state, and every check applies to the bits driven after them.

The bench reads the clock pin of every flop in both clock phases to find its
capture edge. A chain has one stage per flop, except that a change of capture
edge along the chain adds half a cycle instead of one. The heads of chains 4 to
7 are flops of the flash master that are clocked by the inverted flash clock,
which is clk_core in test mode, and in route-21 chain 4 has nine more of them
after its head. Each of these chains therefore has one stage less than it has flops. A
chain passes when all of the following hold after the flush:

* its output equals its input delayed by the expected stages in every cycle
* no output is unknown
* a search over all delays finds the expected one
* every flop keeps the same clock edge and sees RESET_B and SCE high in every cycle
* the traced links match the chain file

Results on route-21's final netlist (8,585 scan flops, 3,286 cycles):

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Falling edge
     - Stages expected
     - Stages measured
     - Mismatches
     - Unknown samples
   * - 0
     - 1,074
     - 0
     - 1,074
     - 1,074
     - 0
     - 0
   * - 1 to 3
     - 1,073
     - 0
     - 1,073
     - 1,073
     - 0
     - 0
   * - 4
     - 1,073
     - 10
     - 1,072
     - 1,072
     - 0
     - 0
   * - 5 to 7
     - 1,073
     - 1
     - 1,072
     - 1,072
     - 0
     - 0

Those results were taken with spi_cs_n high. With spi_cs_n low the check passes
on release 1.1's final netlist too (3,286 cycles, simulated in 294 s).

An earlier run on a placement netlist of commit e74131f failed chains 4, 5
and 6, because the host SPI target held its transfer registers in reset while
spi_cs_n was high, and showed unknown values while flushing, because the
line-buffer clock mux took its select from a scanned flop. Test mode now
overrides both.

To see the check fail on a bad input, run ``scripts/scan_shift.sh --swap-links
NETLIST CHAINS``. It swaps the scan inputs of flops 300 and 700 of chain 2 in a
copy of the netlist, and chain 2 then measures 705 stages instead of 1,105.

Reset from unknown state
------------------------

scripts/reset_x.sh starts with every flop unknown and test_mode and scan_en low.
rst_n is held low for 64 cycles of clk_core at 9.71 ns, with pclk_in at 100 ns,
spi_sck idle and spi_cs_n high. It is then released for 10,000 cycles. Every
nanosecond after the release the bench samples disp_pclk, disp_hsync,
disp_vsync, disp_de, flash_cs_n, flash_sck and irq, and the enable pin of each
spi_io and flash_io pad cell. Each of them must be 0 or 1. The spi_io and
flash_io pads are not driven by the testbench, so a pad must read 0, 1 or Z,
and a driven unknown value fails as well.

Results on route-21's final netlist:

.. list-table::
   :header-rows: 1

   * - Signal
     - Value after reset
     - Unknown samples
   * - disp_pclk, disp_de, flash_sck, irq
     - 0
     - 0 of 97,099
   * - disp_hsync, disp_vsync, flash_cs_n
     - 1
     - 0 of 97,099
   * - spi_io and flash_io enables
     - 0 (pads at Z)
     - 0 of 97,099

To see the check fail on a bad input, run ``scripts/reset_x.sh --tie-reset
flash_cs_n NETLIST``. It ties high the reset pin of the flop that drives
flash_cs_n in a copy of the netlist. That flop is clocked by the flash clock,
which stays gated after reset, so flash_cs_n stays unknown in every sample and
the check fails.

Supply current density
======================

The ir check of signoff finds the static drop on VDD and VSS and writes, for
each supply net, a table of the current through every resistor of its grid
model, but it does not judge current density. scripts/check_current.py does,
from the top of the repository:

.. code-block:: sh

   make current-density IR_DIR=build/signoff/full/ir SUPPLY_DEF=build/flow/final.def
   make current-density-selftest

Each row of a table gives the layer and place of both ends and the current in
amperes. A row with both ends on one layer is a wire segment, and its width is
the narrow side of the widest supply wire in the DEF that holds both ends. A
segment that no supply wire holds runs through metal that the DEF does not
give, such as cell and macro pins; it is judged at the layer's minimum width
and counted in the column "off wire". A row between two layers is a via on the
cut layer between them, and is taken as one cut, which can only overstate the
current per cut. The DEF must be the one of the database that the ir check
read.

The limits are the DCCURRENTDENSITY AVERAGE values of the kit's technology LEF:
1 mA per um of width on Metal1, 2 on Metal2 to Metal5, 15 on TopMetal1 and 16
on TopMetal2, and 0.4 mA per cut on Via1 to Via4, 1.4 on TopVia1 and 10 on
TopVia2. Cont has no value, and a row on it fails.

The script prints, for each net and layer, the rows read, those off the supply
wires, the worst density and its place, its ratio to the limit and the number of
rows over the limit, and ends with a PASS or FAIL line. It exits 1 when a row is
over its limit, and 2 when the check cannot run: a missing folder, DEF or
column, no table, an unknown layer, a line that does not parse, or DEF wiring
that it does not read.

The self-test runs the script on the hand-written tables and DEF in
tests/cases/current. The good tables must pass, a Metal1 segment at 1.14 times
its limit must give exit 1, and a row with a missing field and a missing folder
must each give exit 2.

Pins and pad order
==================

The chip has 38 signal pins and 18 supply pads. Inputs use sg13g2_IOPadIn,
outputs sg13g2_IOPadOut16mA and the quad data pins sg13g2_IOPadInOut16mA. Every
output is timed for the 10 pF board load of section "Board load and port budgets". An input load
is the pad capacitance at the typical corner.

.. csv-table::
   :header: "Pin", "Side", "Direction", "Drive or load", "Function", "Reset state", "Test-mode use"
   :widths: 13 7 8 12 24 12 24

   "clk_core", "West", "in", "0.22 pF", "Core clock, 9.71 ns", "Running", "Scan clock, 40 ns, clocks every flop"
   "rst_n", "West", "in", "0.22 pF", "Asynchronous reset, active low", "Low", "Resets every domain directly, moved only while clk_core is stopped"
   "spi_sck", "West", "in", "0.22 pF", "Host SPI clock, up to 50 MHz", "Idle", "Not used, clk_core takes its place"
   "spi_cs_n", "West", "in", "0.22 pF", "Host SPI select, active low", "High", "Driven with the chain inputs"
   "spi_io[3:0]", "West", "inout", "16 mA, 0.27 pF", "Host SPI data", "Not driven", "Inputs, scan in of chains 0 to 3"
   "flash_sck", "North", "out", "16 mA", "Flash clock, clk_core/4", "0", "Masked"
   "flash_cs_n", "North", "out", "16 mA", "Flash select, active low", "1", "Masked"
   "flash_io[3:0]", "North", "inout", "16 mA, 0.27 pF", "Flash data", "Not driven", "Inputs, scan in of chains 4 to 7"
   "disp_rgb[7:0]", "South", "out", "16 mA", "Pixel data, RGB565", "0", "Scan out of chains 0 to 7"
   "disp_rgb[8]", "South", "out", "16 mA", "Pixel data, RGB565", "0", "Masked"
   "disp_rgb[15:9]", "East", "out", "16 mA", "Pixel data, RGB565", "0", "Masked"
   "disp_de", "East", "out", "16 mA", "Display data enable", "0", "Masked"
   "disp_vsync", "East", "out", "16 mA", "Frame sync, active low", "1", "Masked"
   "disp_hsync", "East", "out", "16 mA", "Line sync, active low", "1", "Masked"
   "disp_pclk", "East", "out", "16 mA", "Panel clock, pclk_in forwarded", "0", "Masked"
   "pclk_in", "East", "in", "0.22 pF", "Pixel clock, up to 10 MHz", "Any", "Not used, clk_core takes its place"
   "irq", "South", "out", "16 mA", "Interrupt, level, active high", "0", "Masked"
   "test_mode", "South", "in", "0.22 pF", "Test select, tie low in operation", "Low", "High"
   "scan_en", "South", "in", "0.22 pF", "Scan enable, tie low in operation", "Low", "High to shift, low to capture"
   "VDD", "West, North", "supply", "", "Core supply, 1.2 V, five pads", "", ""
   "VSS", "West, North", "supply", "", "Core ground, five pads", "", ""
   "IOVDD", "All", "supply", "", "IO supply, 3.3 V, one pad a side", "", ""
   "IOVSS", "All", "supply", "", "IO ground, one pad a side", "", ""

The reset state of an output is its level while rst_n is low and after the
release, until software changes it. For an input it is the level that you hold
during reset. With test_mode high the tester masks every output but the chain
outputs, as described in *GRANULITE-TCR specification*, section "Scan".

The pads below are numbered from the low coordinate end of each side, west and
east from bottom to top, north and south from left to right. A supply pad is
listed with the supply it feeds. The floorplan check (scripts/check_floorplan.tcl)
compares this table with the pads placed in the database, by side, position,
pad cell and signal, and fails on any difference.

.. csv-table::
   :header: "Side", "Position", "Pad cell", "Signal"
   :widths: 12 12 40 36

   "West", "1", "sg13g2_IOPadIOVss", "IOVSS"
   "West", "2", "sg13g2_IOPadIn", "clk_core"
   "West", "3", "sg13g2_IOPadIn", "rst_n"
   "West", "4", "sg13g2_IOPadVdd", "VDD"
   "West", "5", "sg13g2_IOPadVss", "VSS"
   "West", "6", "sg13g2_IOPadIn", "spi_sck"
   "West", "7", "sg13g2_IOPadIn", "spi_cs_n"
   "West", "8", "sg13g2_IOPadInOut16mA", "spi_io[0]"
   "West", "9", "sg13g2_IOPadInOut16mA", "spi_io[1]"
   "West", "10", "sg13g2_IOPadVdd", "VDD"
   "West", "11", "sg13g2_IOPadVss", "VSS"
   "West", "12", "sg13g2_IOPadInOut16mA", "spi_io[2]"
   "West", "13", "sg13g2_IOPadInOut16mA", "spi_io[3]"
   "West", "14", "sg13g2_IOPadIOVdd", "IOVDD"
   "North", "1", "sg13g2_IOPadIOVss", "IOVSS"
   "North", "2", "sg13g2_IOPadOut16mA", "flash_sck"
   "North", "3", "sg13g2_IOPadOut16mA", "flash_cs_n"
   "North", "4", "sg13g2_IOPadVdd", "VDD"
   "North", "5", "sg13g2_IOPadVss", "VSS"
   "North", "6", "sg13g2_IOPadInOut16mA", "flash_io[0]"
   "North", "7", "sg13g2_IOPadInOut16mA", "flash_io[1]"
   "North", "8", "sg13g2_IOPadVdd", "VDD"
   "North", "9", "sg13g2_IOPadVss", "VSS"
   "North", "10", "sg13g2_IOPadInOut16mA", "flash_io[2]"
   "North", "11", "sg13g2_IOPadInOut16mA", "flash_io[3]"
   "North", "12", "sg13g2_IOPadVdd", "VDD"
   "North", "13", "sg13g2_IOPadVss", "VSS"
   "North", "14", "sg13g2_IOPadIOVdd", "IOVDD"
   "East", "1", "sg13g2_IOPadIOVss", "IOVSS"
   "East", "2", "sg13g2_IOPadOut16mA", "disp_rgb[9]"
   "East", "3", "sg13g2_IOPadOut16mA", "disp_rgb[10]"
   "East", "4", "sg13g2_IOPadOut16mA", "disp_rgb[11]"
   "East", "5", "sg13g2_IOPadOut16mA", "disp_rgb[12]"
   "East", "6", "sg13g2_IOPadOut16mA", "disp_rgb[13]"
   "East", "7", "sg13g2_IOPadOut16mA", "disp_rgb[14]"
   "East", "8", "sg13g2_IOPadOut16mA", "disp_rgb[15]"
   "East", "9", "sg13g2_IOPadOut16mA", "disp_de"
   "East", "10", "sg13g2_IOPadOut16mA", "disp_vsync"
   "East", "11", "sg13g2_IOPadOut16mA", "disp_hsync"
   "East", "12", "sg13g2_IOPadOut16mA", "disp_pclk"
   "East", "13", "sg13g2_IOPadIn", "pclk_in"
   "East", "14", "sg13g2_IOPadIOVdd", "IOVDD"
   "South", "1", "sg13g2_IOPadIOVss", "IOVSS"
   "South", "2", "sg13g2_IOPadOut16mA", "irq"
   "South", "3", "sg13g2_IOPadIn", "test_mode"
   "South", "4", "sg13g2_IOPadIn", "scan_en"
   "South", "5", "sg13g2_IOPadOut16mA", "disp_rgb[0]"
   "South", "6", "sg13g2_IOPadOut16mA", "disp_rgb[1]"
   "South", "7", "sg13g2_IOPadOut16mA", "disp_rgb[2]"
   "South", "8", "sg13g2_IOPadOut16mA", "disp_rgb[3]"
   "South", "9", "sg13g2_IOPadOut16mA", "disp_rgb[4]"
   "South", "10", "sg13g2_IOPadOut16mA", "disp_rgb[5]"
   "South", "11", "sg13g2_IOPadOut16mA", "disp_rgb[6]"
   "South", "12", "sg13g2_IOPadOut16mA", "disp_rgb[7]"
   "South", "13", "sg13g2_IOPadOut16mA", "disp_rgb[8]"
   "South", "14", "sg13g2_IOPadIOVdd", "IOVDD"
