place-9
=======

The committed flow (``make place``, ``CORE_SIDE`` 2,200 um by default, six threads) on the
RTL of commit 4ad4e51, with the second area cuts of the line decoder and the encoder and the
scanout reader fix of place-8. The global placement stage set its own density from the
rows::

    floorplan: rows 1805947 um2, cells 1291787 um2, utilisation 71.5% (target 53%)
    global_place: rows 71.5% full, target density 0.80
    global_place: global placement took 538 s

Synthesis gave 78,930 cells and 1.16 mm2 (85,666 and 1.27 mm2 in place-8), with 8,841
flip-flops and 4,908 tie cells. Global placement ended at an overflow of 0.0995, and the
placement stage took 413 s.

.. list-table::
   :header-rows: 1

   * - step
     - slow WNS (ns)
     - slow TNS (ns)
     - hold WNS slow / fast (ns)
     - cells
     - area (um2)
   * - global placement
     - -2.772
     - -346.2
     - -0.656 / -0.329
     - 89,084
     - 1,379,535
   * - repair_design
     - -3.087
     - -681.9
     - -0.666 / -0.326
     - 89,165
     - 1,380,639
   * - repair_timing, setup and hold
     - -2.678
     - -142.4
     - 0.066 / 0.028
     - 90,362
     - 1,402,843

The cells fill 77.7% of the rows after repair, against the target of 53%. The fast corner
has a setup WNS of +0.651 ns and no hold miss. The failing groups of endpoints, one path
per endpoint::

    path -2.678    4 u_core/flash_master_oe[*]_reg/Q -> flash_io[*]
    path -1.768    1 _083189_/Q -> flash_cs_n
    path -1.033   10 u_core/u_scanout_decoder/u_stream_reader/skip_q[*]_reg/Q -> .../previous_q[*]_reg/D
    path -0.837   64 u_core/u_tile_decoder/u_line_decoder/bits[*]_reg/Q -> .../bits[*]_reg/D
    path -0.826  125 u_core/u_tile_decoder/u_line_decoder/bits[*]_reg/Q -> .../window_q[*]_reg/D
    path -0.373    4 u_core/u_tile_decoder/u_line_decoder/steps_left_q[*]_reg/Q -> .../run_value_q[*]_reg/D
    path -0.132    6 u_core/u_tile_encoder/u_line_encoder/run_end_q[*]_reg/Q -> u_core/u_tile_encoder/piece_data[*]_reg/D
    path -0.107    1 u_core/u_render_engine/stage_address[*][*]_reg/Q -> .../history_data[*][*]_reg/D

The scanout paths of place-8 (-2.6 ns) are gone. What is left in the scanout runs from the
reader's skip count through the store request and grant into the next position
(10.1 ns). The line decoder's window path is 0.8 ns long. The flash outputs are launched
on the falling edge of clk_flash and drive the 10 pF board load through the pad (4.6 ns)::

    u_core/flash_master_oe[0]_reg/CLK (clk_flash')   19.420
    u_pad_flash_io_0/pad                              25.304
    data required (flash_sck, 15 ns output delay)     22.675

With ideal clocks the forwarded flash_sck is given no pad delay of its own, although it
crosses the same kind of pad, so this figure is expected to improve once the clock tree is
built and propagated. That has not been run. The check of the placed database by
``make ci-flow`` (modes, ``signoff --early`` and the floorplan check) passed on the same
global placement, with the utilization miss reported as open.

.. image:: place-9.png
   :width: 320
