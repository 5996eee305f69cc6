sizing-1
========

The first synthesis of the complete RTL was used to size the design before
placement. Two views were taken at ``RENDER_PIXELS`` = 2 (commit a8f785e plus
the flow's trial netlist).

Per-module size
---------------

Each unit was elaborated alone with Yosys (``read_slang``, ``proc``,
``memory -nomap``, ``techmap``, ``stat``), which counts generic gates before
technology mapping. The generic count overstates mapped cells, mostly through
2-input multiplexers, but shows where the size is.

.. list-table::
   :header-rows: 1

   * - Unit
     - Generic cells
     - Flops
   * - tile_encoder
     - 287,560
     - 1,630
   * - tile_decoder
     - 54,975
     - 1,552
   * - scanout_decoder
     - 32,174
     - 1,291
   * - tile_scheduler
     - 18,581
     - 2,273
   * - chunk_pool
     - 17,523
     - 1,346
   * - tile_store
     - 13,273
     - 1,819
   * - render_engine
     - 7,086
     - 347
   * - control_regs
     - 1,328
     - 134
   * - display_timing
     - 895
     - 98
   * - flash_master
     - 680
     - 119
   * - host_spi_target
     - 573
     - 122
   * - mbist_controller
     - 503
     - 43
   * - display_list
     - 352
     - 118
   * - host_bridge
     - 310
     - 105

Mapped netlist
--------------

The flow's trial synthesis, with the line encoder replaced by a stub because
its ABC mapping had not finished after more than an hour, mapped to 107,145
cells (11,961 flops, 1.78 mm2 of cell area) on the slow-corner library. That is
more than three times the estimate of about 32,000 cells and above the ceiling
of 64,000 in the specification's limits, and the cell area alone exceeds the
1.68 mm2 left for cells in a 2,100 um core. The line codec is most of it: the
line decoder and encoder shift whole 258-bit lines and pack into 512-bit chunk
registers with full-width variable shifts.

Streamed codec
--------------

The line codec was then rebuilt as a streaming design with a 64-bit bit window
(commit 77436d9). Synthesized alone at the slow corner, with ABC's buffering
constraints, the units map as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Worst slack at 9.71 ns
   * - tile_decoder
     - 27,152
     - 376,689
     - +0.996 ns
   * - tile_encoder
     - 33,785
     - 424,254
     - +1.018 ns
   * - line decoder, scanout form
     - 22,561
     - 275,556
     - +0.969 ns

The codec now meets timing alone but is still far too large: about 84,000 cells
against a chip estimate of 32,000. The count at ``RENDER_PIXELS`` = 1 was not
taken, because the codec's size swamps the parameter's effect. No full-chip
synthesis of this codec has been run yet.
