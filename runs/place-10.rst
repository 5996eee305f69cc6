place-10
========

The committed flow (``make place``, 2,200 um core, six threads) on commit e74131f, which
restructures the two groups of place-9's paths that the RTL could shorten without adding
cycles: the scanout reader now sizes an arriving read from its registered fill and the
scanout decoder registers the field sum, and the line decoder cuts body fields apart from
the Rice remainder select.

Synthesis gave 78,831 cells and 1.16 mm2, with 8,838 flip-flops. After scan replacement the
cells fill 71.3% of the rows. Synthesis took 108 s, global placement 532 s (overflow
0.0985) and the placement stage 414 s.

.. list-table::
   :header-rows: 1

   * - step
     - slow WNS (ns)
     - slow TNS (ns)
     - hold WNS slow / fast (ns)
     - cells
     - area (um2)
   * - global placement
     - -3.402
     - -322.3
     - -0.651 / -0.399
     - 88,401
     - 1,370,959
   * - repair_design
     - -3.412
     - -424.9
     - -0.661 / -0.397
     - 88,476
     - 1,372,000
   * - repair_timing, setup and hold
     - -3.008
     - -176.1
     - 0.064 / 0.029
     - 89,672
     - 1,394,900

The fast corner has a setup WNS of +0.544 ns and no hold miss. Eight groups of endpoints
fail at the slow corner, against 18 in place-9::

    path -3.008    4 u_core/flash_master_oe[*]_reg/Q -> flash_io[*]
    path -1.754    1 _083144_/Q -> flash_cs_n
    path -1.388   64 u_core/u_tile_decoder/u_line_decoder/bits[*]_reg/Q -> .../bits[*]_reg/D
    path -1.158  128 u_core/u_tile_decoder/u_line_decoder/bits[*]_reg/Q -> .../window_q[*]_reg/D
    path -0.802    5 u_core/u_tile_decoder/u_line_decoder/bits[*]_reg/Q -> .../level_q[*]_reg/D
    path -0.193    2 u_core/u_tile_decoder/u_line_decoder/steps_left_q[*]_reg/Q -> .../item_field_q[*][*]_reg/D
    path -0.070    1 u_core/u_render_engine/capture_data[*]_reg/Q -> u_core/u_tile_encoder/u_line_encoder/width_q[*][*]_reg/D
    path -0.001    1 u_core/u_tile_encoder/u_line_encoder/run_end_q[*]_reg/Q -> u_core/u_tile_encoder/piece_data[*]_reg/D

Every scanout path and the line decoder's path into run_value_q are gone. WNS and TNS are
worse than in place-9 because the flash outputs and the line decoder's window paths came
out 0.3 to 0.5 ns longer. Neither was changed, so this is a different placement of the
same logic rather than an effect of the RTL change. In the line decoder the delay sits in
the Rice quotient step: the zero count of the window, the count of codes that fit and the
6-bit code position settle after about 5.5 ns and then drive the 192-bit window shift. A
shallower zero count (per byte, then a select) is the next change. The flash outputs are
launched on the falling edge of clk_flash, and with ideal clocks the forwarded flash_sck
gets no pad delay, so that figure waits for the clock tree.

.. image:: place-10.png
   :width: 320
