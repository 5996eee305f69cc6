full-4
======

This is the first run of the complete RTL (commit a8f785e, before the streamed line codec),
with ``make synth floorplan`` at the specified core of 2,100 um. Synthesis finished in 330 s.
The floorplan stage stopped, because the cells need more than twice the rows that the
floorplan leaves::

    floorplan: 12222 scan flops from 12222 flops, 0 left
    floorplan: rows 1390852 um2, cells 3246709 um2, utilisation 233.4% (target 53%)
    floorplan: ERROR the cells need 233% of the rows at a core of 2100 um

Synthesis
---------

The netlist has 241,424 cells and 3.07 mm2 of cells (3.25 mm2 after scan replacement), against
an estimate of about 32,000 cells and 0.70 mm2 and a ceiling of 64,000 cells in the limits.
The largest modules before flattening:

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - area (um2)
   * - line_encoder (in tile_encoder)
     - 123,609
     - 1,220,000
   * - line_decoder (in tile_decoder)
     - 28,770
     - 384,000
   * - line_decoder (in scanout_decoder)
     - 15,677
     - 210,000
   * - scanout_decoder, without its line decoder
     - 12,492
     - 228,000
   * - tile_decoder, without its line decoder
     - 12,685
     - 213,000
   * - tile_scheduler
     - 9,468
     - 196,000
   * - chunk_pool
     - 8,234
     - 124,000

The line encoder codes a whole 16-pixel line at every truncation level in one cycle, as one
combinational function. 8,104 tie cells hold the reset pins of flops that have no reset in
the RTL, because the kit has no flop without a reset pin. Yosys warns 42 times of an
asynchronous load value missing (tile_encoder 18, tile_scheduler 15, tile_decoder 6,
scanout_decoder 3).

ABC's default delay script ran for more than two hours on the line encoder alone without
finishing, so the flow maps with a short script (``strash; dc2; &nf; buffer; upsize;
dnsize``). With it the whole chip maps in 5.5 minutes. Its effect on timing was not compared
with the default script.

Size needed
-----------

At 53% the cells need about 6.1 mm2 of rows, which is a core of about 3,060 um. The
specification bounds the core at 2,200 um, where the rows hold about 1.6 mm2. A placement at
3,060 um was started and stopped after 46 minutes inside the timing-driven global placement,
when the streamed line codec replaced this RTL.

Streamed codec
--------------

The synthesis was repeated on the RTL with the streamed line codec. It maps to 137,411 cells
and 2.07 mm2 of cells, and the floorplan stage stops again::

    floorplan: rows 1390852 um2, cells 2278511 um2, utilisation 163.8% (target 53%)
    floorplan: ERROR the cells need 164% of the rows at a core of 2100 um

No placement of this netlist was run.
