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
