=================
Integration notes
=================

GRANULITE-TCR is delivered as one flat chip, ``granulite_chip``, in a QFN-56
pad ring with seal ring and fill. This page tells you what the board and the
chip integration must provide.

Pad ring and supplies
=====================

The ring has 38 signal pads and 18 supply pads, 14 on each side. The core
supply (1.2 V) enters through five pairs, two on the west and three on the
north. The IO supply (3.3 V) has one pair on each side. The pad order is given
in *GRANULITE-TCR specification*, section "Pad order".

Clocks
======

.. list-table::
   :header-rows: 1

   * - Pad
     - Source on the board
     - Frequency
   * - clk_core
     - Oscillator
     - 103 MHz
   * - spi_sck
     - Host
     - Up to 50 MHz
   * - pclk_in
     - Panel clock source
     - Up to 10 MHz

The three clocks are asynchronous. flash_sck (clk_core/4) and disp_pclk are
forwarded by the chip.

Reset sequence
==============

Hold rst_n low while clk_core runs, then release it. You must keep spi_cs_n high
for at least 100 ns after rst_n rises. The display stays off until you set
CONTROL display_enable, and scanning starts at the next frame.

Board loads
===========

Timing is closed for 10 pF on every output and 1 ns input transitions. A larger
load is not covered.

Test pins
=========

Tie test_mode and scan_en low for normal operation. With test_mode high,
spi_io and flash_io are inputs and carry scan in, disp_rgb[7:0] carry scan out,
and clk_core clocks every flop.

Hand-off views
==============

``make`` builds the views under build/flow, which is never committed: the
routed database and DEF (final.odb, final.def), the netlist with scan and clock
trees (final.v), the scan chain order (scan_chains.txt) and the GDS with seal
ring and metal fill (final.gds). The SDC files are constraints/func.sdc,
shift.sdc and mbist.sdc. No LEF abstract, Liberty view or SPEF is written yet,
because the chip is delivered flat. Bond pads are not placed yet.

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
The bench then holds test_mode, scan_en, rst_n and spi_cs_n high and clocks
clk_core at 40 ns. A different pseudo-random sequence is driven into each head
pad 10 ns after the rising edge, and each disp_rgb[k] is sampled 35 ns after it.
The first cycles, as many as the longest chain has flops, flush the unknown
start state, and every check applies to the bits driven after them.

The bench reads the clock pin of every flop in both clock phases to find its
capture edge. A chain has one stage per flop, except that a change of capture
edge along the chain adds half a cycle instead of one. The heads of chains 4 to
7 are flops of the flash master that are clocked by the inverted flash clock,
which is clk_core in test mode, and chain 4 has seven more of them after its
head. Each of these chains therefore has one stage less than it has flops. A
chain passes when all of the following hold after the flush:

* its output equals its input delayed by the expected stages in every cycle
* no output is unknown
* a search over all delays finds the expected one
* every flop keeps the same clock edge and sees RESET_B and SCE high in every cycle
* the traced links match the chain file

Results on the netlist after the clock trees of run route-13 (8,415 scan flops,
3,220 cycles, 237 s):

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Falling edge
     - Stages expected
     - Stages measured
     - Mismatches
     - Unknown samples
   * - 0 to 3
     - 1,052
     - 0
     - 1,052
     - 1,052
     - 0
     - 0
   * - 4
     - 1,052
     - 8
     - 1,051
     - 1,051
     - 0
     - 0
   * - 5 and 6
     - 1,052
     - 1
     - 1,051
     - 1,051
     - 0
     - 0
   * - 7
     - 1,051
     - 1
     - 1,050
     - 1,050
     - 0
     - 0

An earlier run on a placement netlist of commit e74131f failed chains 4, 5
and 6, because the host SPI target held its transfer registers in reset while
spi_cs_n was high, and showed unknown values while flushing, because the
line-buffer clock mux took its select from a scanned flop. Test mode now
overrides both.

Note that the heads of chains 4 to 7 capture on the falling edge, so the tester
has 10 ns rather than 30 ns from the input change to the capture on flash_io.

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

Results on the placement netlist:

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
output is timed for the 10 pF board load of section "Board loads". An input load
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
