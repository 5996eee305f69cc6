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

``make`` builds the GDS, LEF, Liberty, netlist, SPEF and SDC under build/flow,
which is never committed. Figures in these views are not measured yet.
