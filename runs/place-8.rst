place-8
=======

This is the first placement of the complete RTL inside the specified core bounds. It ran
on commit 2206ef1 (decoders, encoder, scheduler, pool, bridge and renderer reduced for
area) with ``CORE_SIDE=2200``, the largest core that the specification allows, and six
threads. The placement stage was a copy of ``flow/place.tcl`` of that commit with one line
changed::

    global_placement -timing_driven -density 0.86 -pad_left 0 -pad_right 0

The committed settings (density 0.62, one padding site on each side) stopped the placer,
because padding raised the cells' area above the rows::

    [INFO GPL-0018] Movable instances area:     1885038.368 um^2
    [INFO GPL-0019] Utilization:                   104.380 %
    [ERROR GPL-0301] Utilization 104.380 % exceeds 100%.

The global placement stage now derives the density from the rows and leaves out the
padding above 60% utilization (commit ea92a43).

Size
----

Synthesis gave 85,666 cells and 1.27 mm2 of cells (was 137,411 and 2.07 mm2 in full-5),
of which 4,921 are tie cells and 8,948 are flip-flops. After scan replacement the cells
fill 77.5% of the rows::

    floorplan: rows 1805947 um2, cells 1399908 um2, utilisation 77.5% (target 53%)

Global placement ended at an overflow of 0.098. After timing repair the design has 98,438 cells and 1.52 mm2, 84% of the rows. The
utilization target of 53% is missed, and the miss is listed in signoff/pending.

Timing
------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - slow WNS (ns)
     - slow TNS (ns)
     - hold WNS slow / fast (ns)
   * - global placement
     - 604 s
     - -3.612
     - -611.3
     - -0.656 / -0.272
   * - repair_design
     - 32 s
     - -3.505
     - -670.0
     - -0.657 / -0.272
   * - repair_timing, setup and hold
     - 400 s
     - -2.788
     - -321.4
     - 0.053 / 0.030

The fast corner has a setup WNS of +0.612 ns and no hold miss. Only 18 groups of
endpoints fail at the slow corner (one path per endpoint, grouped by register name)::

    path -2.788    4 u_core/flash_master_oe[*]_reg/Q -> flash_io[*]
    path -2.618   10 u_core/u_scanout_decoder/quotient_bits[*]_reg/Q -> .../u_quotient_reader/previous_q[*]_reg/D
    path -1.870   64 u_core/u_tile_decoder/u_line_decoder/bits[*]_reg/Q -> .../bits[*]_reg/D
    path -1.759    1 _089898_/Q -> flash_cs_n
    path -1.643  128 u_core/u_tile_decoder/u_line_decoder/bits[*]_reg/Q -> .../window_q[*]_reg/D
    path -0.271   22 u_core/u_tile_encoder/u_line_encoder/run_end_q[*]_reg/Q -> u_core/u_tile_encoder/piece_data[*]_reg/D

The scanout paths ran from the priority encoder of the unary code through the reader's
refill arithmetic (11.7 ns, two ripple chains). The reader now holds its consumer in the
cycle a read arrives, so the refill no longer waits on the bits consumed, and the unary
end is found per byte (commit ea92a43). The flash outputs are launched on the falling edge
of clk_flash and cross the 10 pF pad (4.6 ns) in the half cycle before the 15 ns budget.
With ideal clocks the forwarded flash_sck has no pad delay of its own, so this figure is
pessimistic until the clock tree is built and propagated. The line decoder path
(``bits`` to ``window_q`` through the field decode) is being reworked with the decoder's
area. The placement was not repeated after these changes.

.. image:: place-8.png
   :width: 320
